Top clock tree: the stock tree builder does not converge
=========================================================

The top was taken through scan stitching and tried at the tree step on its placed database of run 005, which still carries the trial bank views (bank insertion delay 379 ps in pce_bank_SS.lib). With the settings that served the bank (LVT buffers, sink clustering, clock wires estimated on M6), the tree builder balanced the bank pins and about 70 gated subtrees against the register tree and ran away:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 1042 delay buffers
   core_clk registers  2262 pins, insertion 3394.4 to 4380.6 ps, mean 4234.8 ps
   core_clk macros        8 pins, insertion 2132.0 to 3904.7 ps, mean 3133.3 ps

Five settings were tried, each judged on the tree's own report. None is usable:

============================================== ================= ================== =============
setting                                        registers (ps)    bank pins (ps)     delay buffers
============================================== ================= ================== =============
stock, as in the bank (007a)                   3,394 to 4,381    2,132 to 3,905     1,052
-distance_between_buffers 60, clusters 100 um  3,377 to 4,365    2,116 to 3,889     not kept
-no_obstruction_aware                          3,410 to 4,477    2,213 to 3,995     876
-no_insertion_delay                            431 to 2,224      586 to 2,212       not kept
-no_insertion_delay, no clustering or repair   612 to 2,502      917 to 3,902       not kept
bank pins off the tree, registers only (007b)  532 to 692        1,143 to 1,204     38
============================================== ================= ================== =============

Two faults show in the paths. The root buffer sits at the middle of the die, so the 420 um wire from the west clock pin is driven by the pad's BUFx2 (518 ps of slew) until repair_clock_nets buffers it. And several leaf buffers end up far from their sinks: in the run without insertion delay one leaf net carries 553 fF and gives 1,706 ps of wire delay to the result registers at the east edge. Only with the bank pins taken off the net does the register tree come out sane (160 ps of skew), but the eight bank pins then need a tree of their own that arrives about 340 ps before the registers, and the trunk-and-leaf tree that serves the bank's memories gave 1,021 ps across 800 um.

The fix that follows is a tree designed by hand, as the specification describes it: a buffered M6 trunk along the spine with the same number of repeaters to every bank pin, the bank pins tapped where the clock arrives one bank insertion before the top's registers, and the tree builder run only on the registers' tap nets. It has not been written. The top therefore stops at placement, its timing, routing and GDS are not run, and nothing in this record used the routed bank's views.
