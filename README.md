# Hardwoodle-PCE

Hardwoodle-PCE is the IPv4 ACL classification engine of a line-card ASIC, in ASAP7 at 1.0 GHz. It takes one 128-bit key and a 16-bit tag per core cycle and returns, 68 cycles later and in order, the tag, the 13-bit slot of the first matching rule and a hit bit. The rule set is compiled off-line into a decision tree held in eight hardened bank partitions (pce_bank, 12 SRAM macros each) under the top level pce_top, and tables are loaded through a register ring on its own 200 MHz clock.

![pce_top routed](runs/pce_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the floorplan note is doc/floorplan.rst, the integration notes are doc/integration.rst and the review of the plan is doc/design_review.rst.

## Status

The design is not signed off. pce_bank is: `signoff run signoff/pce_bank.toml` ends in SIGNOFF PASS (run 014, 29 checks under the current limits, which add the frozen outline as a goal). pce_top is not. Run 016 built the top again with a fix for each miss of run 015 (runs/016_top_closure.rst). Its routed database, judged in full before its ECO stage (run 016r), gives SIGNOFF FAIL on drc, slack, electrical and clocks, and after the ECO (run 016) sign-off's slack, electrical and clocks groups still miss by -42.2 ps, 5.3 ps of slew on one pin and clock-pin slew on 20 pins. Every open item stands in signoff/pending with its figure. The RTL is frozen (doc/plan.rst, RTL freeze); two top-level changes after the freeze, each with its reason from run 013's sign-off, are listed there.

Figures come from the builds of commit `3323939` (runs 014 and 015) and of commit `e7cc0e8` (runs 016r and 016; a later commit changes the top's grid, which is not yet built), and each names its run (runs/runs.rst, runs/signoff.csv). Figures that rest on the memories' typical-only views (power, IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 key per cycle | 1,000 keys per 1,000 cycles | bench, workload |
| key to result | at most 71 cycles, the same for every key | 68 for every key (min 68, max 68) | bench, every run |
| visit round trip | 8 cycles for every bank | 8 cycles for every bank | round-trip testbench |
| setup at SS, 1.0 GHz, extracted, every mode | slack >= 0 | pce_bank +7.17 ps; pce_top -42.2 ps on 4 of 6,962 endpoints (the core reset register into u_bank7's reset pin); the broadcast, crossbar and key-input paths are met | 014, 016 |
| hold at FF, extracted, every mode | slack >= 0 | pce_bank +7.52 ps; pce_top +0.83 ps | 014, 016 |
| clock-pin slew at TT, port skew | at most 60 ps; 50 ps | pce_bank 32.7 ps; pce_top 143.5 ps on 20 of 2,799 pins; port skew met (53.0 ps in run 015) | 014, 016 |
| slew at SS | at most 320 ps | pce_bank met; pce_top 325.3 ps on 1 pin | 014, 016 |
| bank utilization | 54% | 54.54% routed | 014 |
| outline | at most 30,600 um2 a bank, 303,000 um2 top | 30,546 um2; 302,816 um2 | 014, 016r |
| channels between banks | at most 12 um | 10.4 um | 015 |
| SLVT share | at most 32% | pce_bank 0.5%; pce_top 3.9% | 014, 015 |
| static IR drop (estimate) | 0.5% bank, 2.5% top | pce_bank 0.446%; pce_top 1.44% VDD, 1.52% VSS on the 19 x 10 bump array (5.77% in run 015) | 014, 016r |
| DRC, LVS, routing | clean | pce_bank clean; pce_top LVS and routing clean, DRC 492 violations of M7.W.2 (M7 wider than 640 nm) on the grid over the banks | 014, 016r |
| mutants, coverage | 85% and 70% of mutants; 90% of lines and branches | pce_bank mutants 100% (all and control), lines 98.2%, branches 97.6%; pce_top mutants 93.3% (all) and 95% (control), lines 99.5%, branches 98.8% | 014, 016r |
| cells | about 10,000 a bank and 11,500 top (corrected from 19,000 and 16,000) | 10,142 a bank and 11,492 top at synthesis | 014, 016r |
| rule slots | 8,192 at R = 4 | R = 4, 8,192 | |

Closed:

- Specification, interface, review table (R1 to R16), reference model with its generated cases.
- Full-size RTL of both levels, frozen. The top testbench passes, with coverage and mutants in CI at both levels. The round-trip and ring-chain testbenches pass. test=tables writes and reads every macro of every bank in the middle of a full-rate key stream.
- Constraints for both modes at both levels, and the flow from synthesis to GDS at both levels: scan stitching, the bank's own clock tree, the top's hand-built M6 trunk with delay chains balanced against the routed bank's insertion delay after the last clock repair and again in the ECO, the spine's register groups seeded at their planned places (doc/floorplan.rst), setup repair in the functional mode, routing, the ECO stage on the extracted route in both levels' chains, and the hand-off views (`make handoff`).
- pce_bank: SIGNOFF PASS (run 014), the scan flush of both chains on sign-off's netlist, and the layout figures at three corners in both modes.
- pce_top static drop: the top's grid is derived from a current budget (doc/plan.rst, power grid), and run 016r reads 1.44% (VDD) and 1.52% (VSS) against 2.5%, an estimate. 591.7 of the top's 596.8 mW is the eight banks' own sign-off power: per bank 39.2 mW of the memories' Liberty power, 33.0 mW that sign-off adds for the memories and 1.7 mW of logic (run 014).
- pce_top clock: the top's registers arrive within 5 ps of the banks' registers at SS (3.9 ps ahead in run 016r, 4.6 ps after in run 016, from the final stage's report), where run 015 had them 17.6 ps late, and port skew passes.
- Mutant survivors at pce_top (run 015's draw, 93.3% and 95% caught against 85% and 70%): bit 20 of the key counter stuck at 0 is caught by `make long-count` (test=long_count, 2^20 + 3,000 keys, outside sign-off's time limit), which fails on a copy with the bit held at zero. The table control's read-data load enable stuck on is proved equivalent at the ports of the table control and its ring side by tests/formal/read_load (SBY, abc pdr, 580 s), with the ring clock at four to six core periods and resets of at least 20 ns.
- Flat timing (flow/flat_timing.tcl) counts each port budget from the same registers as that level's sign-off, and still fails on a bad input. Hold at FF passes flat in both modes on run 016r's views.
- CI (make ci) passes on a clean clone of commit `a5d34bd`.

Open (signoff/pending):

- pce_top drc: the M7 straps over the banks were drawn 1.0 um wide, and the deck allows at most 640 nm (M7.W.2, 492 violations in run 016r). flow/pdn_top.tcl now draws them 0.6 um, with 12.1 mV (1.73%) of drop on the power-grid database; the top has not been built again with it.
- pce_top setup at SS: -42.2 ps on 4 endpoints after the ECO, the core reset register, which the flow leaves in the west column, into the farthest bank's reset pin, about 650 um away. The next build seeds it with the mid-spine register. Before the ECO the key inputs missed by -44.4 ps through hold delay cells, which the ECO removed.
- pce_top slew: one pin at 325.3 ps against 320 ps after the ECO (4 pins up to 363 ps before it).
- pce_top clock-pin slew at TT: 143.5 ps on 20 pins, on two clock nets whose registers detailed placement spread up to 130 um from a BUFx24 driver that cannot be sized up. The next fix is a buffer beside the far registers of such a net.
- The ECO'd top (run 016) was judged only by sign-off's slack, electrical and clocks groups. Its full sign-off run, the project's own checks on its views and the hand-off views from it were not run, and its grid breaks drc as run 016r's does.
- Flat timing on run 016r's views: -44.8 ps over the whole hierarchy, with the outbound crossbar into banks 0, 4 and 7 at -23.0, -38.7 and -6.2 ps, which the top's sign-off reads as met through the bank's timing view.
- The intake's write-valid register stuck at 1 stays a mutant survivor: its equivalence proof (tests/formal/write_valid) is undecided after an hour of abc pdr, and k-induction finds no counterexample within 80 core cycles but fails its induction step. The earlier draws' key-store write enable on bubble slots and bank 4 table decode are not recorded in enough detail to draw again.
- doc/floorplan.rst, doc/integration.rst and the pin order files still give run 015's figures in places (each names its run), and are to be written again from the final run. `make signoff` from a clean checkout has not been run on this commit, so its hand-off views have not been written from a signed-off database.
- Release 1.0 is not declared: its sign-off run is not clean.

## Using it

Tools on the machine: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with abc, KLayout, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: model check, function checks with coverage and mutants at both levels, the bank through placement, `signoff --early` at both levels, the floorplan check and the checks' failure tests |
| `make place` | both levels through placement |
| `make gds` | both levels to GDS, with the bank's views (stages: synthesis, scan, floorplan, power grid, placement, scan chains, clock tree, repair, global route, detailed route, extraction and ECO, final views, stream) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level, the project's own checks and the hand-off views |
| `make checks` | the project's own checks on the sign-off views: four-state simulation, flat timing, layout figures, clock wires, scan flush, the long key-count run and the mutant proofs |
| `make handoff` | every hand-off view of both levels into build/handoff from the signed-off databases: GDS (the top's with the eight banks merged), LEF abstracts, Liberty at SS, TT and FF, final netlists, sign-off's SPEF for each corner and an SDC for each mode |
| `make pin-order RUN=NNN` | regenerates doc/pin_order_*.rst from the final databases, and fails on a port off its side rule |
| `make pictures` | layout pictures into runs/ |
| `tests/bench/run.sh` | every testbench run in Verilator outside signoff |
| `python3 model/make_cases.py` | regenerates tests/cases |

The build folder is `build/`. A fresh checkout builds every result with make from committed files.
