# Hardwoodle-PCE

Hardwoodle-PCE is the IPv4 ACL classification engine of a line-card ASIC, in ASAP7 at 1.0 GHz. It takes one 128-bit key and a 16-bit tag per core cycle and returns, 68 cycles later and in order, the tag, the 13-bit slot of the first matching rule and a hit bit. The rule set is compiled off-line into a decision tree held in eight hardened bank partitions (pce_bank, 12 SRAM macros each) under the top level pce_top, and tables are loaded through a register ring on its own 200 MHz clock.

![pce_top placed](runs/pce_top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

## Status

The design is not signed off. pce_bank has reached GDS and a whole `signoff run` in both modes, with misses. pce_top is placed but has no clock tree yet, so its routing, GDS and sign-off run are open. Figures below come from commit `c51ba26` and name the run that made them (runs/runs.rst). Every miss stands in signoff/pending with its figure.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 key per cycle | 1,000 keys per 1,000 cycles | bench, workload |
| key to result | at most 71 cycles, the same for every key | 68 for every key (min 68, max 68) | bench, every run |
| visit round trip | 8 cycles for every bank | 8 cycles for every bank | round-trip testbench |
| setup at SS, 1.0 GHz, extracted | slack >= 0 | pce_bank -502.4 ps (34 endpoints); pce_top +7.5 ps placed with ideal clocks | 006d, 005 |
| hold at FF, extracted | slack >= 0 | pce_bank -2.8 ps (1 endpoint); pce_top not run | 006d |
| bank utilization | 54% | 54.7% placed, 55.1% routed | 005, 006d |
| channels between banks | at most 12 um | 10.4 um | 005 |
| SLVT share | at most 32% | pce_bank 4.3% routed, pce_top 0.8% placed | 006d, 005 |
| static IR drop | 0.5% bank, 2.5% top | pce_bank 1.46% VDD, 1.52% VSS (estimate: typical-only SRAM power); top not run | 006d |
| DRC, LVS, routing | clean | pce_bank clean | 006d |
| cells | 19,000 a bank, 16,000 top (estimate) | 9,852 a bank, 11,398 top at synthesis (R = 4) | 005 |
| rule slots | 8,192 at R = 4 | R = 4, 8,192 | |

Closed:

- Specification, interface, review table (R1 to R16), reference model with its generated cases.
- Full-size RTL of both levels. The top testbench (eleven runs) passes, with coverage and mutants above their bars at both levels. The round-trip and ring-chain testbenches pass.
- Constraints for both modes at both levels, and the flow through placement at both levels with its stops on unmatched constraints, unconstrained endpoints, illegal macros and unconnected supplies. `signoff run --early` passes at both levels.
- pce_bank through scan stitching (two chains of 367 flops, flushed by tests/scan), clock tree, routing (no router violations), GDS and its hand-off views. Its sign-off run passes 22 checks, among them drc, lvs, routing, grid, gatesim, crossings, equiv and rtl.

Open:

- pce_bank setup after extraction, slew, clock-pin slew behind the clock gates, static drop and the scan ports' functional budget (signoff/pending).
- pce_top clock tree (the stock builder does not converge, runs/007_top_clock_tree.rst), then its routing, GDS and sign-off, flat timing across the levels with the eight crossbar reports, the top's static drop on the planned bump array, and the clock wire check.
- RTL freeze, which waits for these runs.
- Mutant survivors at pce_top, each read as invisible at the ports: a counter bit above 2^20, a key-store write enable on bubble slots, a bank 4 table decode that the lanes treat as idle, and the read-data load enable of the table control, whose extra loads are always overwritten before the ring side copies the word.
- The lanes and crossbar are placed between the first two bank columns, so the farthest banks are about 450 um away against the 300 um assumed.

## Using it

Tools on the machine: `signoff` (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: model check, function checks with coverage and mutants at both levels, the bank through placement, `signoff --early` at both levels, the floorplan check and the checks' failure tests |
| `make place` | both levels through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make pictures` | layout pictures into runs/ |
| `tests/bench/run.sh` | every testbench run in Verilator outside signoff |
| `python3 model/make_cases.py` | regenerates tests/cases |

The build folder is `build/`. A fresh checkout builds every result with make from committed files.
