# Hardwoodle-PCE

Hardwoodle-PCE is the IPv4 ACL classification engine of a line-card ASIC, in ASAP7 at 1.0 GHz. It takes one 128-bit key and a 16-bit tag per core cycle and returns, 68 cycles later and in order, the tag, the 13-bit slot of the first matching rule and a hit bit. The rule set is compiled off-line into a decision tree held in eight hardened bank partitions (pce_bank, 12 SRAM macros each) under the top level pce_top, and tables are loaded through a register ring on its own 200 MHz clock.

![pce_top routed](runs/pce_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Status

pce_bank is signed off: `signoff run signoff/pce_bank.toml` ends in SIGNOFF PASS (run 014, 29 checks under the current limits, which add the frozen outline as a goal). pce_top is not signed off. Run 016 builds the top again with a fix for each miss of run 015 (runs/016_top_closure.rst): a power grid derived from a current budget, the spine's register groups seeded at their planned places, the clock balance after the last clock repair and again in the ECO, setup repair in the functional mode, and the ECO stage in the top's chain. Its routed database, judged before the ECO (016r), passes static drop (1.44% VDD, 1.52% VSS, estimates), port skew and the broadcast and crossbar paths, and misses setup on the key inputs (-44.4 ps), hold by 0.35 ps, slew on 4 pins and clock-pin slew at TT on 25 pins (signoff/pending). The ECO stage, which mends the first three, is routing at the time of this commit. The RTL is frozen (doc/plan.rst, RTL freeze); two top-level changes after the freeze, each with its reason from run 013's sign-off, are listed there.

Figures below come from the builds of commit `3323939` (runs 014 and 015) unless they name run 016r, which comes from commit `e7cc0e8`, and each names the run that made it (runs/runs.rst, runs/signoff.csv). Figures that rest on the memories' typical-only views (power, IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 key per cycle | 1,000 keys per 1,000 cycles | bench, workload |
| key to result | at most 71 cycles, the same for every key | 68 for every key (min 68, max 68) | bench, every run |
| visit round trip | 8 cycles for every bank | 8 cycles for every bank | round-trip testbench |
| setup at SS, 1.0 GHz, extracted, every mode | slack >= 0 | pce_bank +7.17 ps; pce_top -17.5 ps on 2 of 6,962 endpoints (broadcast bit 51 to banks 3 and 7) | 014, 015 |
| hold at FF, extracted, every mode | slack >= 0 | pce_bank +7.52 ps; pce_top +9.1 ps | 014, 015 |
| clock-pin slew at TT | at most 60 ps | pce_bank 32.7 ps; pce_top 107.5 ps on 4 of 2,799 pins (ring_clk tree); port skew 53.0 ps against 50 ps on 20 of 182 port registers | 014, 015 |
| bank utilization | 54% | 54.54% routed | 014 |
| channels between banks | at most 12 um | 10.4 um | 015 |
| SLVT share | at most 32% | pce_bank 0.5%; pce_top 3.9% | 014, 015 |
| static IR drop (estimate) | 0.5% bank, 2.5% top | pce_bank 0.446%; pce_top 1.44% VDD, 1.52% VSS on the 19 x 10 bump array (5.77% in run 015) | 014, 016r |
| DRC, LVS, routing | clean | pce_bank clean; pce_top clean | 014, 015 |
| mutants, coverage | 85% and 70% of mutants; 90% of lines and branches | pce_bank mutants 100% (all and control), lines 98.2%, branches 97.6%; pce_top mutants 93.3% (all) and 95% (control), lines 99.5%, branches 98.8% | 014, 015 |
| cells | about 10,000 a bank and 11,500 top (corrected from 19,000 and 16,000) | 10,142 a bank and 11,492 top at synthesis | 014, 015 |
| rule slots | 8,192 at R = 4 | R = 4, 8,192 | |

Closed:

- Specification, interface, review table (R1 to R16), reference model with its generated cases.
- Full-size RTL of both levels, frozen. The top testbench passes, with coverage and mutants in CI at both levels. The round-trip and ring-chain testbenches pass.
- Constraints for both modes at both levels, and the flow from synthesis to GDS at both levels: scan stitching, the bank's own clock tree with its memories on the register tree and its far clock sinks moved behind their own buffers, the top's hand-built M6 trunk with delay chains balanced against the routed bank's insertion delay (286.0 ps at SS), repair at SS and FF, routing, an ECO stage on the extracted route, and the bank's hand-off views written one corner a session.
- pce_bank: SIGNOFF PASS (run 014), the scan flush of both chains on sign-off's netlist, and the layout figures (flow/check_layout.tcl) at three corners in both modes.
- pce_top: GDS and a full sign-off run on the signed-off bank (run 015): 25 checks pass, among them hold at every corner and mode, drc, lvs, routing, equiv, crossings, gatesim, coverage, mutants and levels. The scan flush passes all 19 chains (11,807 flops) of sign-off's netlist, the four-state simulation passes, the layout figures pass at three corners in both modes (SLVT 3.9%, channels 10.37 um), flat timing passes all 32 crossbar reports (to and from each bank, at SS and FF in the functional mode), and the core_clk wires (flow/check_clock_wires.tcl, R12) run 3,881.8 um west to east on M6, 1,226.6 um on M5, 45.9 um on M7 (north to south only), and 5,002.6, 4,449.1 and 2,508.3 um on M2 to M4 near the sinks.

Open:

- pce_top sign-off (run 015, SIGNOFF FAIL on four checks, each in signoff/pending): setup -17.5 ps at SS on broadcast bit 51 to the far banks 3 and 7; slew on 3 long spine nets up to 363.1 ps against 320 ps; clock-pin slew at TT up to 107.5 ps on 4 ring_clk pins and port skew 53.0 ps against 50 ps at the intake registers; static drop 5.77% against 2.5% (an estimate: 591.7 of the 596.8 mW is the eight banks' own sign-off power, which rests on the memories' typical-only views and the 3.0 and 1.5 mW that sign-off adds for each memory).
- The top's ECO stage (make eco-top, flow/eco.tcl) is written and runs on the bank, but is not in the top's chain: a pass of the detailed router over the whole top takes about half an hour. The electrical and clock-slew misses above are what it repairs.
- Flat timing across both levels (run 015): whole hierarchy -33.2 ps at SS (broadcast into banks 3 and 7, scan_out[14]), and hold -11.6 ps at FF (26 endpoints, functional mode) and -11.3 ps (25, shift), all from the key pins into the intake registers. Flat, the key pins' budget counts from the mean arrival of every register, the banks' included; sign-off's top run reads +9.1 ps of hold.
- The top's registers arrive 17.6 ps after the banks' registers at SS (mean 687.9 ps against 384.3 + 286.0 ps): the clock-sink repair and repair_design's buffers on the trunk came after the delay chains were balanced.
- Mutant survivors at pce_top in run 015's draw (93.3% and 95% caught, against 85% and 70%), each read as invisible at the ports, not proven so: the intake's write-valid register stuck at 1, which writes the broadcast into the key store of slots that no visit reads before the slot's next key overwrites it; bit 20 of the key counter stuck at 0, which a run of 2^20 keys would show; and the table control's read-data load enable, whose extra loads are overwritten before the ring side copies the word. Earlier draws also left a key-store write enable on bubble slots and a bank 4 table decode that the lanes treat as idle.
- The lanes and crossbar are placed between the first two bank columns, so the farthest banks are about 450 um away against the 300 um assumed.

## Using it

Tools on the machine: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: model check, function checks with coverage and mutants at both levels, the bank through placement, `signoff --early` at both levels, the floorplan check and the checks' failure tests |
| `make place` | both levels through placement |
| `make gds` | both levels to GDS, with the bank's views (stages: synthesis, scan, floorplan, power grid, placement, scan chains, clock tree, repair, global route, detailed route, extraction and ECO, final views, stream) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make checks` | the project's own checks on the sign-off views: four-state simulation, flat timing, layout figures, clock wires, scan flush |
| `make pictures` | layout pictures into runs/ |
| `tests/bench/run.sh` | every testbench run in Verilator outside signoff |
| `python3 model/make_cases.py` | regenerates tests/cases |

The build folder is `build/`. A fresh checkout builds every result with make from committed files.
