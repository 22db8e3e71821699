Top clock pass in the second ECO round
======================================

Run 019 is run 018's top with its second ECO round run again (``make build/pce_top/6_final.gds`` from
6_6_eco.odb and its extraction, which are run 018's), after the change of commit fbb20bf. The bank is run 014's.

What run 018 left open
----------------------

Sign-off of run 018 passed every group but clocks:

.. code-block:: text

   slew/func/TT                 fail  98.68 ps (at most 60), u_table_core.copy_word[1]_reg/CLK; 6 of 2799 pins over
   port_skew/func/SS/core_clk   fail  0.0614 ns (at most 0.05), u_formatter.format_depth_reg/CLK at 0.726,
                                      mean 0.6646; 1 of 183 port registers over
   port_skew/func/TT/core_clk   pass  0.044404 ns, u_formatter.format_depth_reg/CLK
   port_skew/func/FF/core_clk   pass  0.034991 ns, u_formatter.format_depth_reg/CLK

Clock-pin slew
--------------

The six pins sit on clknet_4_11__leaf_u_table_core.copy_clk, a copy-clock leaf driven by a BUFx24 at x = 98.9 um
whose registers run out to x = 216 um. Before the second round its worst pin read 55.6 ps at TT, over the round's
own 54 ps threshold, so the round moved the three farthest registers behind a new BUFx12f at their centre and
routed the changed nets again. Run 018's final DEF shows where the router put the leaf:

.. code-block:: text

   clknet_4_11__leaf_u_table_core.copy_clk   M2 109.3 um   M3 11.9 um   M4 4.4 um
   before the round (6_6_eco.odb guides)     M5 12, M6 13, M7 3 guides, and M1 to M4 at the pins

The kit's RC table gives M2 46 ohm/um against 12 on M6. The incremental global router had given the changed
clock nets guides on the signal layers, and not on the clock layers M5 to M7 that set_routing_layers names. Of
run 018's 609 clock nets, three carry more than 20 um on M2 and M3: this leaf (121 um), and net19854 (140 um) and
clock_slew_net_9 (32 um), which the first round changed the same way; those two stay within the slew limit.

The incremental route was repeated on 6_6_eco.odb with only its layer settings changed, and the guides of the
changed leaf counted (each row a session of about two minutes on two threads):

=========================================================== ==============================================
incremental global route of the round's changed nets        guides of clknet_4_11__leaf_u_table_core.copy_clk
=========================================================== ==============================================
as in run 018 (signal M2 to M7, clock M5 to M7)             M2 13, M3 4, M1 7
the same with -resistance_aware                             M2 13, M3 4, M1 7
signal layers set to M5 to M7 between start and end         M4 170, M5 8, M6 2, M1 to M3 7 each
signal layers set to M6 to M7 between start and end         M4 170, M5 19, M6 2, M1 to M3 7 each
signal layers set to the clock layers before the start,     M5 19, M6 8, M1 to M4 7 each
congestion allowed
=========================================================== ==============================================

Only the last gives the leaf the clock layers, with pin access below as in the first global route. With the
signal layers held to M5 to M7 from the start, the other nets' wires on M2 to M4 read as congestion, which the
session allows. A second session with the stock layers, for the repairs, kept those guides.

Port skew
---------

u_formatter.format_depth_reg is a port register (the first register of a scan chain) at x = 531 um. The clock tree
put it on a leaf with seven lane registers at x = 417 to 435 um, and the clock repair of the tree stage moved all
eight behind clock_slew_buffer_0 at their centre, 88 um from it. It was then clocked that buffer's delay after the
other port registers: 71.1 ps over their mean at SS before the second round, and 61.4 ps in sign-off after it.

Every leaf of its domain (the ungated core_clk tree) lies 82 um or more from it, with the clock at 703 to 717 ps
on their outputs. The nearest wire of the tree is the net one level up, which passes 14 um from it on its way to
clkbuf_leaf_16_clock_tap_2, but reads 93.3 ps of slew at TT there. The net that feeds clock_slew_buffer_0, which
the repair had left with no register on it, has the clock at 708.5 ps and 10.5 ps of slew at the buffer's input.

The fix
-------

The second ECO round now opens with a clock pass (flow/eco.tcl, flow/clock_regroup.tcl):

- the clock-pin slew repair of flow/clock_tree.tcl, as before;
- each port register of core_clk clocked more than 40 ps after the port registers' mean at SS moves to the nearest
  net of its own gating domain with a sink pin within 40 um where the clock arrives between 40 ps before and 20 ps
  after the mean, with at most 45 ps of slew at TT; failing that, a register behind a clock repair buffer goes back
  to the net that feeds the buffer, within 100 um, on the same terms. The port registers are found by walking the
  netlist from the ports, to data and scan data pins; the walk finds sign-off's 183 on core_clk;
- the new and resized cells are legalized with every other cell held in place, and the changed nets are routed
  globally in an incremental session whose signal layers are the clock layers, with congestion allowed;
- the repairs follow in a second incremental session with the stock layers, the registers' sizes held (so that
  no register's clock net changes there) and every earlier cell held in place during legalization.

The first round is unchanged, so 6_6_eco.odb and its extraction stand.

On 6_6_eco.odb the pass moved two registers:

.. code-block:: text

   core_clk: 183 port registers, mean clock arrival 700.5 ps, from 692.6 to 771.6 ps
   u_formatter.format_depth_reg at 771.6 ps (71.1 over the mean) moved from clock_slew_net_0 to
     clknet_leaf_17_clock_tap_2, 89.2 um from its pin clock_slew_buffer_0/A (708.5 ps, 10.5 ps of slew at TT)
   u_intake.intake_write_valid_reg at 749.3 ps (48.8 over the mean) moved from clock_slew_net_2 to
     clknet_4_4_0_clock_tap_0_regs, 4.0 um from its pin key_event_reg/CLK (717.3 ps, 11.0 ps of slew at TT)
   clock pass: 10 nets routed again on M5-M7, 10 of them clock nets

A register on a different gating domain is never a candidate: a first version of the walk, which took every
leaf of core_clk's tree, offered leaves behind other clock gates and counted 2,267 port registers by following
scan_en into every scan enable pin. Both were corrected before any routing.

Results
-------

The round took 59 minutes on eight threads, 57 of them in detailed routing (404 violations after the first
pass, none after the sixth), beside another build of eight threads. It changed 15 cells and routed 38 nets
again, against 16 and 40 in run 018. The final stage and the stream took 11 minutes.

``signoff run signoff/pce_top.toml -j 12 --record`` on run 019 (59 minutes):

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PASS pce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================================== ===================================== =====================================
sign-off figure                        run 018                               run 019
====================================== ===================================== =====================================
clock-pin slew at TT                   98.7 ps, 6 of 2,799 pins over 60      52.3 ps, none over
                                       (u_table_core.copy_word[1]_reg)       (g_lane[7].u_lane.reply_arg[10]_reg)
port skew, core_clk, SS                61.4 ps (format_depth_reg)            29.7 ps (u_intake.intake_tag[1]_reg)
port skew, core_clk, TT                44.4 ps                               28.4 ps
port skew, core_clk, FF                35.0 ps                               27.7 ps
port skew, ring_clk, SS                29.0 ps                               29.0 ps
worst setup, SS, functional            +9.33 ps                              +10.57 ps
worst hold, FF                         +9.35 ps                              +8.61 ps
                                                                             (command_arg[5]_reg to
                                                                             command_arg[6]_reg/SI)
power                                  598.89 mW                             598.88 mW
static IR drop (estimate)              1.72%                                 1.72%
routed wire                            473,723 um                            473,714 um
verdict                                clocks open                           SIGNOFF PASS
====================================== ===================================== =====================================

What stays
----------

- The first ECO round still routes the clock nets that it changes on the signal layers: net19854 and
  clock_slew_net_9 carry 140 um and 32 um of M2 and M3 in run 019 as in run 018. Both are within the slew limit.
  The clock pass is in the second round only, so that the first round and its database stand.
- The clock-pin slew limit is now met with 7.7 ps to spare, on a lane register behind clock_slew_buffer_1, which
  the second round did not change.
