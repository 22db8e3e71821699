# Hardwoodle-PCE

Hardwoodle-PCE is the IPv4 ACL classification engine of a line-card ASIC, in ASAP7 at 1.0 GHz. It takes one 128-bit key and a 16-bit tag per core cycle and returns, 68 cycles later and in order, the tag, the 13-bit slot of the first matching rule and a hit bit. The rule set is compiled off-line into a decision tree held in eight hardened bank partitions (pce_bank, 12 SRAM macros each) under the top level pce_top, and tables are loaded through a register ring on its own 200 MHz clock.

![pce_top placed](runs/pce_top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Status

The design is not signed off. Both levels are built at full size through placement on designed floorplans at 1.0 GHz. The back end (scan chains, clock trees, routing, GDS and the full sign-off run) is open. Figures below come from commit `5cd701d` and name the run that made them (runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 key per cycle | 1,000 keys per 1,000 cycles | bench, workload |
| key to result | at most 71 cycles, the same for every key | 68 for every key (min 68, max 68) | bench, every run |
| visit round trip | 8 cycles for every bank | 8 cycles for every bank | round-trip testbench |
| setup at SS, core_clk 1.0 GHz | slack >= 0 (trial: within 50 ps) | pce_bank -5.7 ps, pce_top +7.5 ps, ideal clocks, at placement | 005 |
| hold at FF | slack >= 0 | not run (no clock tree yet) | |
| bank utilization | 54% | 53.9% floorplan, 54.7% placed | 005 |
| channels between banks | at most 12 um | 10.4 um | 005 |
| SLVT share | at most 32% | pce_bank 0.6%, pce_top 0.8% | 005 |
| static IR drop | 3% (2.5% top, 0.5% bank) | not run | |
| cells | 19,000 a bank, 16,000 top (estimate) | 9,852 a bank, 11,398 top at synthesis | 005 |
| rule slots | 8,192 at R = 4 | R = 4, 8,192 | |

Closed:

- Specification, interface, review table, reference model with its generated cases.
- Full-size RTL of both levels. The top testbench (eleven runs) passes in signoff's Verilator build, with coverage and mutants above their bars at pce_top. The round-trip and ring-chain testbenches pass.
- Constraints for both modes at both levels. `signoff run --early` passes at pce_bank on the placed database.
- Flow through placement at both levels, with the place stage stopping on an unmatched constraint, an unconstrained endpoint, an illegal macro or an unconnected supply.

Open:

- Scan chains are not stitched, so the floorplan check reports its chain item as a miss.
- Clock trees, routing, GDS, hand-off views from a routed bank, the full `signoff run` in both modes, flat timing across the levels, static IR drop with the bump array, and the RTL freeze.
- Mutant survivors (pce_top run): a counter bit above 2^20, an equivalent key-store write enable on bubble slots, a bank 4 table decode that the lanes cannot observe, and the read-data load enable of the table control. Its extra loads during a command are always overwritten by the load at the reply, before the ring side copies the word, so no port shows it.
- The lanes and crossbar are placed between the first two bank columns, so the farthest banks are about 450 um away against the 300 um assumed.

## Using it

Tools on the machine: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: model check, function checks with coverage and mutants at both levels, the bank through placement, `signoff --early` at both levels, the floorplan check and the checks' failure tests |
| `make place` | both levels through placement (bank, its abstract, then the top) |
| `make pictures` | layout pictures into runs/ |
| `tests/bench/run.sh` | every testbench run in Verilator outside signoff |
| `python3 model/make_cases.py` | regenerates tests/cases |

The build folder is `build/`. A fresh checkout builds every result with make from committed files.
