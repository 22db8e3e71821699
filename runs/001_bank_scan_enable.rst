Bank placement: scan enable against the functional clock
========================================================

The first placement of pce_bank (RULES_PER_LEAF 4, 9,863 cells from synthesis, 734 scan flops after the swap) met every functional path but missed setup on every scan flop:

.. code-block:: text

   tns max -3494.30
   wns max -29.76
   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: _17434_ (rising edge-triggered flip-flop clocked by core_clk)
    650.0  650.0 v input external delay

Two causes stood together. The func SDC gave scan_en the 650 ps outside share of the functional ports, although the specification budgets the scan ports only in the shift mode, and scan_en is timed at 1 GHz in the flow only because the flow leaves it free. And repair_design buffered the 737 SE loads as a chain: with the share set to 0 the path still took 900 ps through 20 buffers (8.7 ps of slack), which would have left the top almost nothing to bring scan_en to eight banks.

The fix gives the scan ports no outside share in the func SDC (the shift SDC keeps the 3.0 ns) and adds a fanout tree step to the place stage. After global placement, every non-clock net of more than 64 loads is split by recursive bisection of its loads, with at most 24 loads a leaf buffer. For the tree to see the whole net, global placement runs with ``-keep_resize_below_overflow 0``, since otherwise its timing-driven passes keep their own chained buffers.

======================== ========== ========== ============
figure                   first run  share 0    share 0 and
                                               tree
======================== ========== ========== ============
WNS (ps)                 -29.8      +4.7       +21.0
TNS (ps)                 -3494      0          0
scan_en to SE (ps)       not kept   900        378
cell area (um2)          not kept   1244.6     1374.4
======================== ========== ========== ============

The first run kept only its slack, not its delays or area, and the scan_en delay with the tree is from the final database. The bank's timing view now gives scan_en a setup of about 445 ps at SS, which leaves the top about 525 ps to reach the farthest bank. This run still had no rows in the rule channels (see 002), and clocks are ideal throughout.
