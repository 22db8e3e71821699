Bank sign-off run on the routed database of run 006d
====================================================

The whole ``signoff run signoff/pce_bank.toml`` ran on the GDS, database and synthesized netlist of run 006d, in both modes and at SS, TT and FF, in about 20 minutes on six cores. It passed 19 checks and failed nine:

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.50239 ns, key_t5[42]_reg/QN to reply_arg[0]_reg/D; 34 of 3007 endpoints miss, by 9.06 ns in all
                   hold/func/FF: -0.002792 ns, node_read_word_t5[2]_reg/QN to key_t5[109]_reg/SI; 1 of 3007 endpoints miss
   FAIL  electrical slew/func/SS: 260 pins over; worst _14227_/B 1.146 ns (at most 0.32)
   FAIL  clocks    slew/func/TT: 323.45 ps (at most 60), key_t5[25]_reg/CLK; 59 of 734 pins over
   FAIL  ir        drop/VDD: 1.4644 % (at most 0.5), 10.3 mV at g_key_store[0].u_key_store.u_macro
   FAIL  sdc       input_delay/func: scan_in[0], scan_in[1]: [0, 0] ns against the mean clock arrival at SS (max above 0)
   FAIL  equiv     registers: 734 of 734 registers' next states differ from the synthesised netlist
   FAIL  rtl       the same, against the RTL
   FAIL  structure unread_input: visit_arg[14], visit_arg[15], visit_arg[16], visit_arg[17]
   FAIL  record    no runs/signoff.csv

Three of the failures were configuration. The scan chains, stitched after placement, were not declared as inserted, so every register's next state carried its scan input. The bank's spare visit argument bits are unread by design. With an ``[[inserted]]`` entry (scan_en held at 0, scan ports added) and an ``[[allow]]`` entry for the spare bits, a second run of structure, equiv and rtl passed all three (7, 6 and 6 items).

The others are real. The setup and slew misses come from the same nets: the 128 key register bits of t5 fan out to the eight rule channels, and timing repair ran on unrouted estimates of them, so the extracted wires are far longer than it buffered for. Run 008 repairs on global-route parasitics before detailed routing. The clock-pin slew is on the registers behind the three clock gates, whose gated nets get a short tree with too few buffers for 128 sinks. The static drop of 1.5% is three times the bank's share, at the key store in the middle of the pin edge, which is fed from supply pins on M6 only at the bank's edge. The scan ports' functional budget of zero reads as above zero once the clock tree is in, as it did at the top, and takes the top's nominal 100 ps with the next bank rebuild.

Passed: lock, size, design, bench, coverage, mutants, gatesim (every run on both netlists from four starts), placement, macros, grid, routing, lvs, drc, corners, parasitics, crossings, constrained, exceptions and power. The drop figure rests on the macros' estimated power (3 mW and 1.5 mW each, from the specification), so it is an estimate.

The scan flush of tests/scan passes on the final netlist (two chains of 367 flops, output inverted). flow/check_layout.tcl gives 55.12% utilization after routing (a miss against 54 +- 1), 4.3% SLVT, and 275.9 to 395.5 ps of register clock insertion at SS.
