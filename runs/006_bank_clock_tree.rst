Bank clock tree: memories on the register tree
===============================================

The bank was taken from its placed database of run 005 through scan stitching, the clock tree and timing repair in trial runs (006a to 006c, on a copy of the database), and then by ``make gds-bank abstract-bank`` (006d). Scan stitching gave two chains of 367 registers, each inverting, about 1,700 um of chain wire each.

In 006a every memory clock pin was taken off the net before the tree was built and hung, through a buffer of its own, on the net that feeds the nearest leaf buffer of the registers. That had two faults. The nearest leaf was sometimes one of the gated key-register trees (``clkbuf_0_key_clock_t5``), which would clock a memory only when the key stage is enabled. And the memories arrived level with the registers or later, so that every memory input would need its full 55 ps of hold in buffers:

.. code-block:: text

   core_clk registers   734 pins, insertion 302.5 to 359.7 ps, mean 338.3 ps
   core_clk macros       14 pins, insertion 307.8 to 386.0 ps, mean 359.5 ps

From 006b on, the memories take their clock from the ungated register tree only, through a trunk buffer at the centre of their clock pins and one buffer beside each pin. The tap is chosen where the clock arrives early enough that the memories see it about 50 ps before the registers' mean. With a fixed allowance for the memory tree (006b) they came out 47 ps late, because the trunk drives about 600 um of wire. The script therefore builds the memory tree once, measures its delay (153 ps) and moves the tap (006c):

.. code-block:: text

   memory clock tapped at delaynet_9_core_clk, 122.8 ps, for a target of 132.0 ps, memory tree 153.1 ps
   core_clk registers   734 pins, insertion 299.3 to 362.5 ps, mean 340.2 ps
   core_clk macros       14 pins, insertion 279.1 to 313.4 ps, mean 292.6 ps

The early memory clock covers most of the memories' hold requirement, and timing repair after the tree needed only 189 hold buffers. In the same run improve_placement after repair pulled one memory clock buffer toward its trunk and put 111 ps of wire on a rule macro's clock (hold -44 ps at FF, 7.2 ns of hold TNS), so repair now ends with detailed placement alone.

================================== ============== ============== ==============
figure, SS unless noted            006a           006c           006c after
                                                                 repair
================================== ============== ============== ==============
register insertion (ps)            302 to 360     299 to 363     as before
memory clock (ps)                  308 to 386     279 to 313     as before
setup WNS (ps)                     not repaired   not repaired   +2.3
hold WNS SS / FF (ps)              not repaired   not repaired   +7.3 / +6.2
hold buffers                                                     189
================================== ============== ============== ==============

The tree builder also balances the three gated key-register trees against the ungated one with chains of up to six BUFx12f delay buffers at the root, which is most of the 340 ps of insertion. The clock gates themselves are clocked at about 100 to 140 ps, so their enable paths carry about 200 ps of skew. This has not cost a violation yet.

Global routing in 006d ended without overflow (0 / 0 / 0, 287,422 um), and repair on its parasitics met setup (+0.8 ps) and hold with 25 more buffers. The report written after the incremental reroute then read -669.5 ps at SS, with slews up to 1.6 ns on the fan-out of the key register bits. It rests on the global route estimate of the reworked nets and was not chased before detailed routing. The extracted figures are in the run table.
