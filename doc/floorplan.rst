Hardwoodle-PCE floorplan
========================

The top, pce_top, is 761.4 x 397.7 um (1.91:1). Eight copies of the hardened bank, pce_bank, stand in two rows of four on either side of a spine that runs west to east through the middle, and a column along the west edge holds the key intake, the ring node and the table control. Keys enter on the west edge and results leave on the east edge, both at the spine. The ring enters and leaves at the west end of the north edge.

.. image:: ../runs/pce_top_route.png
   :width: 720

The picture is the routed top of run 019 (``make pictures``), with the placement density of the top's cells over it. The figures below come from run 015 of the top on the bank of run 014 unless they name a later run (018, or 019, the signed-off top), and from run 014 for the bank alone. Runs 018 and 019 share every stage up to the first ECO round.

Outline
-------

The bank's outline comes from its macros and the 54% utilization, counted as cells, taps and macros over the core (flow/floorplan_bank.tcl).

- The height holds the rule row and the node row, each one 256 x 128 macro tall (84.0 um), with a 1.0 um halo on each side and a 5.4 um channel between the rows. Snapped to the 0.27 um row height, that gives a core 175.5 um tall.
- The macros take 14,513.0 um2 (ten 256 x 128 at 1,404.5 um2 and two 64 x 64 at 234.1 um2), the cells 1,280.5 um2 after the scan swap, counted with 10% more for the clock tree and repair buffers, and the taps 151.2 um2. That is 16,072.8 um2, and 54% utilization asks for 29,764 um2 of core.
- The width is that area over the height, snapped up to a multiple of the four rule slots, 169.776 um.
- The core is 169.776 x 175.5 um (29,795.7 um2), and with the 1.08 um margin the bank is 171.936 x 177.66 um. Utilization is 53.51% at the floorplan and 54.54% routed (run 014), against 54% +- 1.

The top follows from the bank (flow/floorplan_top.tcl):

- The width is the 40.392 um west column and four banks on a 182.304 um pitch (the bank and a 10.368 um channel, snapped to 0.432 um so that mirrored and plain copies keep their pins on the M5 tracks), which gives a 759.24 um core.
- The height is two banks and the 40.23 um spine, a 395.55 um core.
- With the 1.08 um margin the die is 761.4 x 397.71 um. The banks take 244,369 um2 of the 300,317 um2 core and the top's own cells 3,250.9 um2 (runs 018 and 019).

Banks
-----

The north row is mirrored about the x axis (MX), so every bank faces the spine with its pin edge. Positions are the lower-left corner of each instance's outline.

======= ====== ======== ======== ==========
bank    orient x (um)   y (um)   pin edge
======= ====== ======== ======== ==========
u_bank0 MX     41.472   218.970  south
u_bank1 MX     223.776  218.970  south
u_bank2 MX     406.080  218.970  south
u_bank3 MX     588.384  218.970  south
u_bank4 R0     41.472   1.080    north
u_bank5 R0     223.776  1.080    north
u_bank6 R0     406.080  1.080    north
u_bank7 R0     588.384  1.080    north
======= ====== ======== ======== ==========

Lookups visit bank 0 to bank 7 in turn, so the column of a bank sets its wire length to the lanes, but the visit round trip is eight cycles for every bank because both crossbar wires are registered at both ends.

Inside a bank (runs/pce_bank_route.png), the four rule pairs stand along the far edge. Each rule's low macro (MY) and high macro (R0) face each other across a channel that holds that rule's comparators and its own copy of the key. The two node macros stand flush with the pin edge and face each other across the split logic, with the two key store register files back to back between them. The visit and reply pins take the middle of the pin edge with the clock between them, and the broadcast bus sits on either side, upper half west.

West column and spine
---------------------

The spine runs from y = 178.74 to 218.97 um and the west column ends at x = 41.47 um. The registers of each timing-critical group are seeded at a planned x before global placement and held there through it (flow/spine_groups.tcl), so that the placer builds the group's logic around them. Each group fills a box across the spine in name order and is legalized with the rest.

The places follow from the three long links of the spine. Every bank's visit, reply and broadcast pins sit at the middle of its pin edge, at x = 127.4, 309.7, 492.0 and 674.4 um for the four columns.

- Intake, x = 21 um, in the west column right behind the key pins. The key pins leave 450 ps outside the top, so the input wire must stay short.
- Broadcast, mid-spine register, x = 352 um. The broadcast runs from the intake to every bank in two registered stages, so the mid-spine register stands halfway between the intake (x = 21 um) and the farthest broadcast pins (x = 674 um). Each stage then runs about 330 um, against about 600 um for the second stage where the placer had put it (run 015). The core reset register stands with it, because it drives every bank's reset pin, and from the west column it missed setup into u_bank7 by 42.2 ps (run 016).
- Lanes and crossbar, x = 401 um, halfway between the first and last bank columns (127.4 and 674.4 um). The farthest bank's visit and reply pins are then 273 um away, inside the 300 um that the bank's 650 ps outside budget allows for (doc/plan.rst, port budgets).
- Tag store and formatter, x = 640 um, at the east end of the spine. The formatter reads the lanes' reply registers (240 um west) and drives the result port registers, which stand next to their pins on the east edge (flow/result_registers.tcl), and the tag store is written from the mid-spine register's tag, 290 um west.

The rest of the west column holds the ring node and ring registers at its north end, and the table control's core side and the counters at the spine. These are placed freely.

Channels
--------

The channels between the banks of a row are 10.368 um wide by construction and measure 10.37 um (flow/check_layout.tcl, runs 018 and 019), against at most 12 um. Rows are cut inside each bank's 1.0 um halo, and the rest of a channel keeps its rows, so the placer may use it. In run 015 it put 15 of the top's buffers outside the spine and the west column, in the channels. The spine between the rows is 40.23 um.

Pins
----

The pin order of each level, with every port's side, layer, order and position, is generated from the final database by flow/pin_order.tcl (``make pin-order RUN=<run>``) into pin_order_pce_top.rst and pin_order_pce_bank.rst. The script also checks each rule below and fails on a port that breaks one. On run 019 (the top) and run 014 (the bank) every port keeps its rule.

- Keys enter on the west edge within the spine, because the parser sits west of the engine on the chip. The intake register, the broadcast's first stage, stands right behind the pins. The 146 key pins (key_valid, key_ready, key_tag and key_data) are on M4 at a 0.24 um pitch centred on the spine, with core_clk and core_rst_n.
- Results leave on the east edge within the spine, because the action engine sits east. The result port registers stand at the east end of the spine. The 31 result pins are on M4 at the same pitch.
- The ring enters and leaves at the west end of the north edge, right above the ring node at the north end of the west column, so the ring's wires stay inside the column. The 102 ring pins are on M5 over the west column, from x = 3.1 um, 0.336 um apart.
- Clocks, resets and scan are on the west edge, with ring_clk and ring_rst_n near the north end beside the ring node and the 39 scan pins south of the key pins.
- Each bank's pin edge faces the spine. Every bank pin is on the bank's north edge on M5, 0.576 um apart, and the north row is mirrored, so every bank's pins lie on the spine's edge.

Power grid
----------

Bank (flow/pdn_bank.tcl):

- M1 and M2 rails on every row, M5 straps (0.12 um) every 2.7 um and M6 straps (0.288 um) every 5.4 um across the whole core. The M6 straps are the bank's supply pins.
- The 256 x 128 macros take the M5 straps on their M4 rails. The 8.4 um wide key store register files get M5 straps of their own every 1.08 um, joined to the M6 straps, because only one or two core straps crossed them.

Top (flow/pdn_top.tcl), derived from a current budget in doc/plan.rst (power grid):

- In the spine and the west column, the bank's own M1, M2, M5 and M6 grid, with M7 straps of 0.544 um every 10.8 um.
- Over each bank, M7 straps of 0.6 um every 5.4 um, at the bank's own M6 pin pitch, landing on its pins with full cut arrays. The deck allows M7 at most 640 nm wide, and run 016's 1.0 um straps broke that rule.
- M8 and M9 across the die, power only, with 2.0 um straps every 6.0 um (a third of each layer for each net). The M9 straps are the supply pins under the bumps.

The static drop limit of 3% is shared as 2.5% in the top's grid and 0.5% in a bank's, since the drops add. The top's grid is sized on sign-off's power of 596.8 mW, of which 591.7 mW is the eight banks' own sign-off power. On the power-grid database with the banks' currents alone the worst VDD drop is 12.1 mV (1.73%) with the 0.6 um M7 straps, sign-off read 1.44% (VDD) and 1.52% (VSS) on run 016r with 1.0 um straps, and 1.70% (VDD) and 1.72% (VSS) on runs 018 and 019 with 0.6 um straps. Most of it lies in the banks' pin straps next to where the solver puts each bank's current. Sign-off's figures for the routed top are in the README. All of these are estimates, since the memories have only typical views. The assumed bump array is in integration.rst.

Clock
-----

core_clk enters on the west edge and runs east on an M6 trunk along the middle of the spine (flow/top_trunk.tcl).

- A root buffer stands at the pin, and trunk buffers (BUFx12f) at x = 134.5, 267.5 and 400.5 um. The last one is the split point between the second and third bank columns.
- A branch buffer goes each way (x = 218.1 and 582.7 um), and each branch feeds two column buffers (BUFx16f) over the middle of the bank columns (x = 127.0, 309.3, 491.6 and 673.9 um), each about 270 um of trunk from the split.
- Each column buffer drives the clock pins of its column's two banks directly, so the eight bank pins hang on the same trunk. They are clocked at 389.3 to 452.5 ps at SS in run 019, mean 421.9 ps (366.9 to 396.7 ps in run 015). The three trunk buffers after the root took 58 to 82 ps each at SS in runs 018 and 019, against 43 to 56 ps in run 016r. The trunk's M6 now carries the long spine wires that global routing moved off M2 beside it, the likely cause; it is not separated from other causes.
- The top's registers hang behind chains of BUFx4 beside the column buffers, grouped by the nearest column, and each clock gate with more than 64 registers has its own chain beside it. In runs 018 and 019 (their common first ECO round) the nine groups took chains of 4, 5, 8, 4, 4, 9, 5, 2 and 4 buffers (groups 0 to 8 in reports/eco_summary.txt). The tree builder works only below the chains and the gates.

The chains balance each group's mean arrival on the bank pins' mean plus the bank's own register insertion, 286.0 ps at SS from the routed and extracted bank (reports/final_clock.txt of run 014), so that the top's registers and the banks' registers are clocked together. On the routed top of run 019 (the final stage's report at SS) the top's 2,267 registers arrive at 608.1 to 806.5 ps, mean 708.8 ps, and the bank pins at 389.3 to 452.5 ps, mean 421.9 ps, so the top's registers are 0.9 ps later than the banks' registers (421.9 + 286.0 = 707.9 ps). In run 015 they were 17.6 ps later, because the clock repair and repair_design's trunk buffers came after the balance. The balance now runs after the last clock repair and again in the first ECO round. The second ECO round (run 019) keeps it, and brings back into the port registers' balance the registers that a clock repair buffer had left late: sign-off reads the port registers of core_clk within 29.7 ps of their mean at SS, against 50 ps (runs/019_top_clock_pass.rst).

The clock wires of run 019 (flow/check_clock_wires.tcl) run 6,012.1 um west to east on M6 and 1,113.0 um north to south on M7 (5,897.1 and 1,140.4 um in run 018, before the second ECO round's clock pass). ring_clk serves only the west column.

Routing layers
--------------

============ ============ =========================================================
level        signal       use
============ ============ =========================================================
pce_bank     M1 to M6     pins on M5 (north edge), supply pins on M6
pce_top      M1 to M7     M7 north to south only, so every west to east wire stays in the spine on M2, M4 and M6. Global routing assigns layers by resistance and may use only 30% of the M2 and 40% of the M3 tracks, so long spine wires go to M4 and M6. Pins on M4 (west and east edges) and M5 (north edge)
pce_top      M8, M9       power only
============ ============ =========================================================

Routed wire length by layer, from sign-off (um):

======== ======== ======== ======== ======== ======== ======
level    M2       M3       M4       M5       M6       M7
======== ======== ======== ======== ======== ======== ======
pce_bank 22,045   67,603   28,335   40,949   28,062   0
pce_top  96,254   67,661   206,642  27,642   71,978   3,536
======== ======== ======== ======== ======== ======== ======

The bank's figures are run 014 and the top's run 019, the top's without the banks' own wires. In run 015, before the top's global routing assigned layers by resistance, M2 carried 182,793 um and M6 10,834 um.
