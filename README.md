# Hardwoodle-PCE

Hardwoodle-PCE is the IPv4 ACL classification engine of a line-card ASIC, in ASAP7 at 1.0 GHz. It takes one 128-bit key and a 16-bit tag per core cycle and returns, 68 cycles later and in order, the tag, the 13-bit slot of the first matching rule and a hit bit. The rule set is compiled off-line into a decision tree held in eight hardened bank partitions (pce_bank, 12 SRAM macros each) under the top level pce_top, and tables are loaded through a register ring on its own 200 MHz clock.

![pce_top routed](runs/pce_top_route.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Status

The design is not signed off. The RTL is frozen (doc/plan.rst, RTL freeze): after this point an RTL change needs a reason from a report, a review or a failing test, named in its commit. pce_bank has passed every sign-off check but the clock-pin slew of two registers. pce_top has reached GDS through its own trunk and routing (run 013) and misses setup and hold on the paths listed below.

Figures below come from commit `07d8296` and name the run that made them (runs/runs.rst). Every miss stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 key per cycle | 1,000 keys per 1,000 cycles | bench, workload |
| key to result | at most 71 cycles, the same for every key | 68 for every key (min 68, max 68) | bench, every run |
| visit round trip | 8 cycles for every bank | 8 cycles for every bank | round-trip testbench |
| setup at SS, 1.0 GHz, extracted | slack >= 0 | pce_bank +5.4 ps; pce_top -264.4 ps on scan_en (held at 0 by sign-off's functional mode), -118.3 ps key_valid to the intake clock gate, -93.4 ps lanes to formatter (flow's STA) | 011, 013 |
| hold at FF, extracted | slack >= 0 | pce_bank +6.9 ps; pce_top -17.7 ps, spine_tag to the tag store (flow's STA) | 011, 013 |
| bank utilization | 54% | 54.5% routed | 011 |
| channels between banks | at most 12 um | 10.4 um | 011 |
| SLVT share | at most 32% | pce_bank 0.6% | 011, 013 |
| static IR drop (estimate: typical-only SRAM power) | 0.5% bank, 2.5% top | pce_bank 0.44%; pce_top on the 40 um bump array, see below | 011, 013 |
| clock-pin slew at TT | at most 60 ps | pce_bank 88.3 ps on 2 of 1,126 pins; pce_top, see below | 011, 013 |
| DRC, LVS, routing | clean | pce_bank clean; pce_top 0 router violations | 011, 013 |
| cells | about 10,000 a bank and 11,500 top (corrected from 19,000 and 16,000) | 10,142 a bank and 11,406 top at synthesis | 011, 013 |
| rule slots | 8,192 at R = 4 | R = 4, 8,192 | |

Closed:

- Specification, interface, review table (R1 to R16), reference model with its generated cases.
- Full-size RTL of both levels, frozen. The top testbench (eleven runs) passes, with coverage (98% of lines, 97.6% of branches at the bank) and mutants (30 of 30 at the bank) in CI at both levels. The round-trip and ring-chain testbenches pass.
- Constraints for both modes at both levels, and the flow from synthesis to GDS at both levels: scan stitching, the bank's own clock tree with its memories on the register tree, the top's hand-built M6 trunk with delay chains balanced against the bank's insertion delay, repair at SS and FF, routing and the bank's hand-off views written one corner a session.
- pce_bank sign-off run (run 011): 24 checks pass, among them slack, electrical, sdc, ir, drc, lvs, routing, gatesim, equiv, crossings, coverage and mutants.
- pce_top through scan stitching (19 chains, flushed by tests/scan on the tree-step netlist of run 010e), its hand-built clock trunk (registers 687.8 to 841.8 ps, bank pins 359.3 to 391.8 ps, run 013), repair, routing with no router violation, and GDS.

Open:

- pce_bank clock-pin slew: 2 of 1,126 register clock pins at 88.3 ps against 60 ps, on a level-2 tree net of 16 loads that the tree builder gave two registers. An ECO on the routed bank (moving them to a leaf buffer) is the next step.
- pce_top timing (run 013, flow's STA on extracted parasitics): key_valid to the intake clock gate's enable (-118.3 ps), lane issue counters to the formatter's tag registers (-93.4 ps), hold from the spine tag registers to the tag store (-17.7 ps at FF), and slew on long spine wires (up to 449 ps against 320). The top's trunk was balanced on the bank's tree-stage insertion (324.7 ps), while the routed bank's registers arrive at 287.2 ps at SS, so the top's registers run about 37 ps late against the banks.
- Mutant survivors at pce_top, each read as invisible at the ports: a counter bit above 2^20, a key-store write enable on bubble slots, a bank 4 table decode that the lanes treat as idle, and the read-data load enable of the table control, whose extra loads are always overwritten before the ring side copies the word.
- The lanes and crossbar are placed between the first two bank columns, so the farthest banks are about 450 um away against the 300 um assumed.

## Using it

Tools on the machine: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: model check, function checks with coverage and mutants at both levels, the bank through placement, `signoff --early` at both levels, the floorplan check and the checks' failure tests |
| `make place` | both levels through placement |
| `make gds` | both levels to GDS, with the bank's views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make checks` | the project's own checks on the sign-off views: four-state simulation, flat timing, layout figures, clock wires, scan flush |
| `make pictures` | layout pictures into runs/ |
| `tests/bench/run.sh` | every testbench run in Verilator outside signoff |
| `python3 model/make_cases.py` | regenerates tests/cases |

The build folder is `build/`. A fresh checkout builds every result with make from committed files.
