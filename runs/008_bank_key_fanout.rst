Bank routing: the key fan-out across the rule row
=================================================

Run 006d routed the bank without a router violation, but timing on the extracted parasitics missed setup by 502 ps at SS:

.. code-block:: text

   SS worst setup -502.4 ps, worst hold 11.1 ps
   FF worst setup -82.0 ps, worst hold -2.8 ps
   tns max -9059.59
       10   77.2   27.8   87.2  601.2 ^ _11039_/Y (BUFx12f_ASAP7_75t_L)
        2   15.1  321.5  547.7 1148.9 v _12920_/Y (INVx2_ASAP7_75t_L)

Every failing path starts at a key_t5 register and ends at reply_arg. Each key bit feeds the comparators of all four rule channels, which lie 40 um apart along the 167 um of the rule row, so each bit's net spans the width of the bank. Over the rule macros only M5 and M6 are free, and the routed picture (pce_bank_route.png) shows those nets as a dense band of M6 running west to east over the whole rule row. Timing repair after global routing reported +0.8 ps on the routes it had, but the nets that it rebuffered were timed on a placement estimate until they were routed again, and after the incremental reroute the same report read -669.5 ps. The 260 slew violations left at the end (up to 1.6 ns on the global route estimate, 8 to 12 ps over the 320 ps limit after extraction) are on the same nets.

In run 008 the stage repaired a second time on the routes of the first round. A second incremental session stopped on a negative edge usage in the global router:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (45, 32) usage=65535 limit=3300

Taking the tree's double-spacing rule off the clock nets did not change that. With the second round followed by a full global route instead, the router needed 50 extra iterations to clear overflow, the wire grew from 290,492 to 307,237 um, and the key nets came out longer again:

==================================== ============== ==============
figure                               006d           008
==================================== ============== ==============
global route wire (um)               287,422        307,237
setup WNS at global route, SS (ps)   -669.5         -1,550.5
hold WNS at global route, FF (ps)    +6.4           -55.9
setup WNS extracted, SS (ps)         -502.4         not routed
==================================== ============== ==============

Run 008 was stopped before detailed routing and the stage returned to its single round, so the scripts rebuild run 006d. Repair alone does not fix this, because each round moves the problem to other long nets. The fix is in the structure: a separate copy of the key stage register for each rule channel, or a buffer tree for each key bit that runs along the rule row below M5, placed before repair. The first copy is an RTL change. The wire band is not a congestion fault, since global routing had no overflow in run 006d.
