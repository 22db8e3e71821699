Top closure pass
================

Run 016 is the top built again from its floorplan on the signed-off bank of run 014, with a fix for each class of
miss that run 015's sign-off left. The RTL is unchanged. Trial stages that were stopped and started again are
named 016a to 016e below. Only the last build is run 016.

Power grid
----------

Run 015 read 5.77% of static drop on VDD and 5.29% on VSS against 2.5%:

.. code-block:: text

   fail drop/VDD: 5.7671 % (at most 2.5), 40.4 mV at u_bank6 (492.048, 89.457)
   fail drop/VSS: 5.2857 % (at most 2.5), 37 mV at u_bank4 (127.44, 89.073)

The worst point is each bank's centre, where the solver lumps the bank's 105.7 mA onto its M6 pin straps. The
static solver was run on the power-grid database with only the banks' sign-off currents and the bump sources of
flow/bumps.tcl, and it gave 40.4 mV, as sign-off did. Setting one layer's resistance to 1% of its value showed
where the drop lay (9.2 mV with the banks' M6 pins ideal, 18.1 mV with M8 ideal, 26.3 mV with M9 ideal, 31.6 mV
with M7 ideal, and 38.8 to 40.1 mV with any one via layer ideal). The grid was then derived from that current budget
(doc/plan.rst, power grid):

- M8 and M9 at their widest strap, 2.0 um, every 6.0 um: 17.5 mV on the same model, exactly the limit.
- M7 over the banks at the bank's own 5.4 um pin pitch, 1.0 um wide: 11.6 mV.
- Each bump feeding every strap of its net under its pad: 10.2 mV (1.46%).

Spine placement
---------------

The placer had put the mid-spine broadcast register in the west third of the spine, so its second stage ran about
600 um to banks 3 and 7 (-17.5 ps at sign-off). The intake, broadcast, lanes and crossbar, and tag store and
formatter registers are now seeded at x = 21, 352, 401 and 640 um and held through global placement
(flow/spine_groups.tcl, doc/floorplan.rst). The first placement with the seeds (016a) stopped in detailed
placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire10958
   [ERROR DPL-0036] Detailed placement failed.

A repair buffer on a wire across a bank lay farther from a row than the legalizer's default reach of 100 rows, so
the top's legalizations may now move a cell up to 100 um. A second placement (016b) left the intake registers to
the placer, which spread them from x = 61 to 371 um toward the broadcast register, so the intake is seeded in the
west column too.

Worst setup at SS through each bank's pins on placement parasitics (flow/spine_report.tcl), before and after:

======== ================== ================== ==================
bank     broadcast          to bank            from bank
======== ================== ================== ==================
u_bank0  412.2 / 373.9      56.8 / 15.8        290.2 / 185.9
u_bank1  397.6 / 452.3      207.0 / 141.7      472.3 / 354.8
u_bank2  113.0 / 130.7      126.3 / 154.6      357.7 / 374.6
u_bank3  4.8 / 20.0         22.8 / 16.7        124.0 / 161.9
u_bank4  415.5 / 369.5      79.6 / 41.6        258.9 / 174.2
u_bank5  416.7 / 423.6      228.5 / 177.2      446.4 / 326.4
u_bank6  108.6 / 135.1      146.3 / 187.5      307.5 / 335.5
u_bank7  0.4 / 25.7         16.4 / 19.1        72.8 / 106.7
======== ================== ================== ==================

Figures are run 015's placement / run 016's placement, in ps, before any wire is buffered by length, so they
show where the groups stand rather than the final slack.

Clock
-----

Run 015 clocked the top's registers 17.6 ps after the banks' registers and the intake registers 53 ps before the
mean. The first trials of the new balance showed three more causes:

- 016c: the tree step's clock repair ran again after the balance, and the balance counted only the ungated
  registers of a column's group, so the registers came out at 707.3 ps against a target of 661.6 ps.
- The spine register's gate (150 registers) could not come earlier with one chain buffer, because it stood with
  the intake, 330 um from its registers.
- A grown chain placed its new buffers beside its first buffer, while the tree builder had drawn the last one
  toward the registers, so two extra buffers cost 118 ps in a trial.

The top's clock repair now runs once, ahead of the balance; every register below a chain counts in its group's
mean; a gate of more than 64 registers moves to its registers' centre; a chain grows beside its last buffer; and
the intake and result registers have groups of their own. At the tree step:

.. code-block:: text

   core_clk registers  2267 pins, insertion 572.6 to 773.4 ps, mean 664.8 ps
   core_clk macros        8 pins, insertion 360.6 to 393.6 ps, mean 376.7 ps

The target is 376.7 + 286.0 = 662.7 ps. The spread of 200.2 ps broke the tree step's own bound of 200 ps, which
is now 240 ps at the top. The ECO stage balances the chains once more on the extracted route.

Repair in the functional mode
-----------------------------

The flow leaves scan_en free so that the shift paths get hold repair. At the repair stage of 016d scan_en read
-450.4 ps into u_bank7 against its 100 ps functional budget, and global routing's setup repair started from
-538.7 ps and a total of -95,486 ps on it. Sign-off holds scan_en at 0 in that mode. Setup repair now holds it at
0 and releases it for hold repair. The repair stage then ended at -19.1 ps (scan_in[14] into u_bank7), with every
crossbar and broadcast path met.

Flow
----

Global routing ended without overflow, and the stage's timing on routed parasitics in the functional mode read
-125.2 ps (scan_in[7] into u_bank3, a 540 ps slew into the bank's pin) and -80.7 ps on the key inputs. The key
inputs carried about 378 ps of hold delay cells each: the intake group was clocked 17.5 ps after the registers'
mean, from which the key pins' zero minimum delay counts, and the global-route repair keeps a 25 ps hold margin.
The intake group is now clocked 20 ps ahead of the mean, and the ECO takes those cells out before it balances.
Detailed routing took 84 minutes on eight threads (6,926 violations after the first pass, 1,671, 1,237, 37, then
none).

The ECO stage first stopped at its supply check (10 supply pins unconnected): the balance's new chain buffers were
dont_touch by the time global_connect ran. They now join the supplies before the trunk is held again.

Sign-off of the routed top before the ECO (016r)
------------------------------------------------

While the ECO ran, the routed database was finished on its own (flow/final.tcl with FINAL_SOURCE=6_5_route.odb, in
a build folder of its own) and judged with a copy of signoff/pce_top.toml that points at it:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst spine_tag[11]_reg/D 0.363 ns (at most 0.32), _16461_/Y 0.3479 ns (at most 0.32)
   FAIL  slack        27 of 30 items passed
           fail setup/func/SS: -0.044409 ns (at least 0), key_data[123] to u_intake.intake_data[123]_reg/D; 4 of 6962 endpoints miss, by 0.1602 ns in all
           fail hold/func/FF: -0.000347 ns (at least 0), g_lane[3].u_lane.reply_arg[1]_reg/QN to g_lane[6].u_lane.issue_arg[2]_reg/SI; 1 of 6810 endpoints miss, by 0.000347 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 143.37 ps (at most 60), u_intake.intake_slot_q[1]_reg/CLK; 25 of 2799 pins over
   PASS  ir           2 of 2 items passed

================================= ============================== ==============================
check                             run 015                        run 016r
================================= ============================== ==============================
static drop VDD / VSS             5.77% / 5.29%                  1.44% / 1.52%
setup at SS, broadcast            -17.5 ps (bit 51, banks 3, 7)  met (u_bank3 and u_bank7 +64.8
                                                                 and +65.3 ps in the final
                                                                 stage's report)
setup at SS, worst                -17.5 ps                       -44.4 ps (key inputs)
hold at FF                        +9.1 ps                        -0.35 ps (1 endpoint)
port skew at SS                   53.0 ps (20 of 182 over)       met
clock-pin slew at TT              107.5 ps (4 pins)              143.4 ps (25 pins)
slew at SS                        363.1 ps (3 pins)              363.0 ps (4 pins)
top registers against the banks   +17.6 ps late                  -3.9 ps (621.6 ps against
                                                                 339.5 + 286.0 ps)
================================= ============================== ==============================

The drop figures are estimates, since the banks' power rests on the memories' typical-only views. The clock-pin
slew misses sit on clock nets whose registers detailed placement's wire-length pass spread up to 130 um from a
BUFx24 that the tree builder's net repair placed, so no larger driver is left and the clock repair, which moves
registers behind a buffer of their own only on nets that also drive tree cells, cannot mend them. The next fix is
a buffer beside the far registers of such a net.

The drc check of 016r then failed on the new grid:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 492 of 'Max. horizontal width of M7 : 640nm' at (420.14, 91.50) in pce_top, (389.03, 91.50) in pce_top, (394.43, 91.50) in pce_top and 489 more; stock blocks have none

pdngen accepted 1.0 um M7 straps over the banks, but the deck allows M7 at most 640 nm wide and no even multiple
of 32 nm. flow/pdn_top.tcl now draws them 0.6 um wide. On the power-grid database with the banks' currents that
grid drops 12.1 mV (1.73%), against 10.2 mV with 1.0 um. M8 and M9 at 2.0 um are within their 2 um maximum. Run
016 and its ECO keep the 1.0 um straps, so neither can pass drc; the next build of the top takes the new grid from
its power-grid stage on.

Flat timing on 016r's views (flow/flat_timing.tcl, port budgets from the top's own registers):

.. code-block:: text

   MISS whole hierarchy          worst -44.8 ps, total -268.9 ps, 10 violating endpoints
   MISS crossbar to bank 0          -23.0 ps  bank_visit[21]_reg/QN -> u_bank0/arg_t1[6]_reg/D
   MISS crossbar to bank 4          -38.7 ps  bank_visit[21]_reg/QN -> u_bank4/arg_t1[0]_reg/D
   MISS crossbar to bank 7           -6.2 ps  bank_visit[48]_reg/QN -> u_bank7/op_t1[0]_reg/D

Hold at FF passes flat in both modes (worst +0.1 ps in the functional mode). The outbound crossbar into banks 0, 4
and 7 misses flat although the top's sign-off reads those paths as met through the bank's timing view: flat timing
times the wire and the bank's own input path to its register, which the view folds into a setup time at the pin.
With the lanes now in the middle of the spine, the first column's banks are as far as the last column's.

runs/pce_top_route.png is run 016r's routed top (flow/picture.tcl on its final database), with the placement
density of the top's cells over it: the spine is full along its length, and the channel between the second and
third bank columns, where the trunk's split point stands, holds cells as well.

ECO stage
---------

The ECO stage then ran on the routed top with the supply fix (reports/eco_summary.txt):

.. code-block:: text

   hold buffers taken off the key inputs: 298
   clock pins at TT: 2807, worst slew 143.4 ps before the ECO; 8 drivers resized, 2 nets left over
   net11670: 143.4 ps, driver BUFx24_ASAP7_75t_SL not resized
   net11674: 109.4 ps, driver BUFx24_ASAP7_75t_SL not resized
   trunk balance on the extraction, bank insertion 286.0 ps:
   bank pins 337.6 to 342.6 ps, target 625.5 ps
   electrical violations on the extraction: 4
   cells new, resized or moved: 213; removed: 298; nets routed again: 545
   router violations 0

The balance lengthened four chains by one buffer each. Its detailed route of the whole top took 84 minutes again.
The final stage reads the top's registers at 541.7 to 681.3 ps, mean 630.2 ps, against 339.6 + 286.0 ps (4.6 ps
late). The two clock nets that the repair could not mend are the ones named under 016r.

Sign-off's slack, electrical and clocks groups on the ECO'd top (``signoff run signoff/pce_top.toml --only
slack,electrical,clocks``; the full run and the project's own checks were not run on it in this pass):

.. code-block:: text

   OPEN  slack        29 of 30 items passed
           fail setup/func/SS: -0.04219 ns (at least 0), core_reset_q_reg/QN to u_bank7/core_reset; 4 of 6962 endpoints miss, by 0.1112 ns in all
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst spine_tag[6]_reg/D 0.3253 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 143.46 ps (at most 60), u_intake.intake_slot_q[1]_reg/CLK; 20 of 2799 pins over
   figures: period_ns=1 setup_slack_ns=-0.04219 hold_slack_ns=0.000833

====================================== ====================== ======================
check                                  run 016r               run 016 (after the ECO)
====================================== ====================== ======================
worst setup at SS                      -44.4 ps, key inputs   -42.2 ps, core reset to u_bank7
endpoints missing setup                4                      4
worst hold at FF                       -0.35 ps               +0.83 ps
slew at SS                             363 ps on 4 pins       325.3 ps on 1 pin
clock-pin slew at TT                   143.4 ps on 25 pins    143.5 ps on 20 pins
top registers against the banks        -3.9 ps                +4.6 ps
====================================== ====================== ======================

The ECO closed the key inputs and hold. The new worst path is the core reset register, which the flow leaves in
the west column, into the farthest bank's reset pin; the next build seeds it with the mid-spine register. The
clock-pin slew stays on the two nets that no driver size can mend. The drc miss of the grid is shared by both.

Not run in this pass: the full sign-off run and the project's own checks on the ECO'd top, the hand-off views and
the pin order from it, and make signoff from a clean checkout. After it, flow/pdn_top.tcl draws the M7 straps over
the banks 0.6 um wide and flow/spine_groups.tcl seeds the core reset register with the mid-spine register; neither
has been built yet.

A build with both changes (017) reached global routing at the end of this pass, without overflow. On global-route
parasitics in the functional mode its worst paths are the scan inputs into the far banks (-101.5 ps, scan_in[14]
into u_bank7) and, despite the new seed, the core reset register into u_bank3 and u_bank7 (-50.4 and -50.0 ps). It
was not routed, and the seed of the core reset register needs another look: it now reaches the banks of both
rows' far ends from the middle of the spine.
