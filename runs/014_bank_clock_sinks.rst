Bank clock sinks and the ECO stage
==================================

Run 014 rebuilds the bank from an empty build folder with three changes from run 011: the clock tree step mends
clock nets whose register or macro clock pins are over the slew limit, a new ECO stage repairs on the extracted
route, and flow/final.tcl writes the routed bank's clock insertion for the top (reports/final_clock.txt). Runs a
to d below are its trials; run 014 itself is the last.

Run a: larger drivers
---------------------

In run 011 sign-off's clocks check failed on two register clock pins at TT:

.. code-block:: text

   clock-pin slew at TT 88.3 ps against 60 ps on 2 of 1126 pins (broadcast_data_t1[14], u_split.base_t4[5])

Each of the two registers hangs on a level-2 net of the tree (clknet_2_3_0 and clknet_2_2_0), which otherwise
drives leaf buffers across a quarter of the bank. The first fix gave each net's driver the next larger cell
(BUFx12f to BUFx16f) at the tree step. On the routed and extracted bank the ECO stage still read:

.. code-block:: text

   clock pins at TT: 1140, worst slew 84.9 ps before the ECO; 2 drivers resized, 0 nets left over
   clkbuf_2_3_0_core_clk_regs BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L (84.9 ps on clknet_2_3_0_core_clk_regs)

The wire, not the driver, sets the slew at the far pin. flow/clock_tree.tcl now moves the register clock pins of
such a net (one that also drives tree buffers) behind a new BUFx4 at their centre, and gives a larger driver only
to a net of sinks alone. The tree step of run 014 moved one register from each of the two nets, and the ECO stage
then read 36.0 ps at worst over the 1,140 clock pins at TT, and sign-off's clocks check of run c passed but for the pending row that it no longer needed.

Runs b and c: the ECO stage's routing
-------------------------------------

The ECO stage first extracted the layout in its own session of OpenROAD and then ran the detailed router on the
changed nets. The router reported 232,564 violations after 30% of its first pass and was stopped: extraction
rewrites the wires in memory. Extraction now runs in a session of its own (flow/extract.tcl).

With the guides taken off every net that kept its wires, the router routed only the changed nets (98 wires in
track assignment against 57,560 for the whole bank), but each pass still took about five minutes, as long as a
pass over the whole bank, and 34 markers stayed through two passes. With the passes bounded at three, run c ended
with 33 markers, and sign-off found one of them real:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: clknet_4_15__leaf_g_key_t5[3].key_clock to net3975
   FAIL  routing      4 of 6 items passed

The new net had been routed against a clock net without guides, which the router could not move. Where the ECO
changes a cell, it now routes every signal net again along its guides (about 17 minutes on the bank, like the
route stage). The net that the ECO's slew repair had buffered read as clean on global-route parasitics, so
global-route repair now keeps a 10% slew margin.

Run d: the final bank
---------------------

With the margin, setup at global route read +2.7 ps at SS (-16.3 ps in run c). On the new route repair_design in
the ECO again found one slew violation and inserted two buffers, while the timer, with the same extraction and
SDC, listed no slew, capacitance or fanout violator. The ECO now repairs electrical rules only where the timer
reads a violation, and on run 014 it changed nothing:

.. code-block:: text

   routed: SS worst setup 7.2 ps, worst hold 19.6 ps
   routed: FF worst setup 172.1 ps, worst hold 7.5 ps
   clock pins at TT: 1140, worst slew 36.1 ps before the ECO; 0 drivers resized, 0 nets left over
   electrical violations on the extraction: 0
   cells new, resized or moved: 0; removed: 0; nets routed again: 0
   core_clk registers  1126 pins, insertion 256.4 to 310.6 ps, mean 286.0 ps
   core_clk macros       14 pins, insertion 220.5 to 236.2 ps, mean 228.6 ps

The top balances its registers on the mean of 286.0 ps.

Run c's other figures, from the flow's STA on the extracted route: setup +4.1 ps at SS, hold +9.4 ps at FF, clock
insertion 256.3 to 308.8 ps over the 1,126 register clock pins, mean 286.0 ps.

Sign-off
--------

``signoff run signoff/pce_bank.toml --record`` on run 014 ended in SIGNOFF PASS with 27 checks passed (figures in
runs/signoff.csv): setup +7.17 ps and hold +7.52 ps over every corner and mode, clock-pin slew at TT at most
32.7 ps, clock skew 48.7 ps, static drop 0.446% against 0.5% (an estimate: the memories have only a typical
view), utilization 54.54%, DRC and LVS clean, mutants 100%. The scan flush (tests/scan) passes both chains of 563
flops on sign-off's netlist, and flow/check_layout.tcl reads utilization 54.54%, SLVT 0.5% and, at SS in the
functional mode, register clock pins from 256.4 to 310.6 ps.
