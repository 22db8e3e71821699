Bank placement: rows in the rule channels
=========================================

The run with the fanout tree met timing (WNS +21 ps), but the layout picture showed no cell at all in the south half. Every comparator sat in the split channel, about 90 um from the rule macros that feed it:

.. code-block:: text

   south 0 north 10611        (cells below and above y = 87 um)

The rule channels are only 7.6 um wide, because the width of the bank follows from the 54% utilization and eight rule macros take 134 um of it. A 2 um halo on both sides left 3.6 um of row, and ``cut_rows -row_min_width 5`` then dropped those pieces, so the channels had no rows at all.

The halo is now 1.0 um on every side (the power grid's macro halo with it), and row pieces are dropped only below 2 um. The channels now keep 5.6 um of rows, which is 100 sites, and the comparators of each rule sit between its two macros.

==================== ============ ============
figure               no channel   channel
                     rows         rows
==================== ============ ============
core area (um2)      29,203.0     29,340.8
taps (um2)           77.9         151.2
utilization, placed  54.67%       54.70%
WNS (ps)             +21.0        -5.7
TNS (ps)             0            -22.2
SLVT cells           0            102 (0.6%)
==================== ============ ============

Slack fell, since the worst path now runs from the rule channels to the reply register at the pin edge. It starts at the word select of a table read (arg_t5[13:12]), fans out to the 32-bit word multiplexers of all eight rule macros and ends at reply_arg, ten cells deep with four of them buffers on the select. It is within the target of -50 ps at placement. Doing the word select next to each rule macro in the RTL would shorten it. Clocks are ideal and nothing was routed.
