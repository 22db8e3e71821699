Top second pass
===============

Run 015 is ``make gds-top`` on the signed-off bank of run 014, with the changes that run 013 called for:

- RTL (doc/plan.rst, RTL freeze): the intake register loads at every edge, without the clock gate whose enable
  came from the key pins (-118.3 ps in run 013), and the tag store counts its own read slot instead of reading the
  schedule's counter from the west end (-93.4 ps). Synthesis gives 11,500 cells and 76 clock gates (11,406 and 77
  before).
- The trunk's delay chains balance the top's registers on the routed bank's mean register insertion, 286.0 ps at
  SS (flow/final.tcl of run 014), in place of the tree step's 324.7 ps.
- Clock sinks over 54 ps at the tree step move behind their own buffer or get a larger driver (flow/clock_tree.tcl):
  the four column buffers and two other tree drivers got larger cells, and 25 register clock pins on four nets moved
  behind new buffers.
- Long wires are buffered every 120 um (200 um before), global-route repair keeps a 10% slew margin, and hold is
  repaired there with a 25 ps margin (6 ps before).

The top's synthesis to placement first ran on views written from the bank's route of run 014c, while the bank was
routed again; the bank's final LEF differed in one obstruction rectangle, so make placed the top again on the final
views, and only that second placement is part of run 015.

Flow
----

Global routing repaired 29 slew violations and inserted 1,874 hold buffers for 2,025 endpoints under the 25 ps
margin, and the second global route ended without overflow. Detailed routing ended with no violation (4,094
markers after its first pass, 384 after the second; about 50 minutes on eight threads).

.. code-block:: text

   core_clk registers  2267 pins, insertion 621.7 to 759.2 ps, mean 687.9 ps
   core_clk macros        8 pins, insertion 366.9 to 396.7 ps, mean 384.3 ps
   SS worst setup -230.8 ps, worst hold 32.3 ps
   FF worst setup 146.9 ps, worst hold 9.1 ps

The flow leaves scan_en free, and its worst setup paths are scan_en to the far banks' scan_en pins, which sign-off
holds at 0 in the functional mode. The top's registers arrive 17.6 ps after the bank pins' mean plus the bank's
286.0 ps (37 ps in run 013): the clock-sink repair ran after the chains were balanced, and repair_design buffered
the trunk between the trunk's last repeater and the branch buffers (two buffers on the west branch, one on the
east), which the chains do not see.

Sign-off
--------

``signoff run signoff/pce_top.toml --record`` ended in SIGNOFF FAIL: 25 checks passed (among them hold, drc, lvs,
routing, equiv, crossings, gatesim, coverage with 99.5% of lines and 98.8% of branches, mutants with 93.3% and 95%,
and levels), and slack, electrical, clocks and ir failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.017536 ns (at least 0), spine_data[51]_reg/QN to u_bank7/broadcast_data[51]; 2 of 6962 endpoints miss, by 0.03129 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire11339/A 0.3631 ns (at most 0.32), _15671_/B 0.3549 ns (at most 0.32)
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.053047 ns (at most 0.05), u_intake.intake_data[94]_reg/CLK at 0.5901, mean 0.6432; 20 of 182 port registers over
           fail slew/func/TT: 107.51 ps (at most 60), ring_read_data[0]_reg/CLK; 4 of 2799 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.7671 % (at most 2.5), 40.4 mV at u_bank6 (492.048, 89.457)
           fail drop/VSS: 5.2857 % (at most 2.5), 37 mV at u_bank4 (127.44, 89.073)

Against run 013, setup went from -119.4 ps on 49 endpoints to -17.5 ps on 2, hold at FF from -17.7 ps to no miss,
and slew from 34 pins up to 449.5 ps to 3 pins up to 363.1 ps. The two setup misses are the broadcast's bit 51
to the far banks 3 and 7.

The intake registers, now on the ungated tree, arrive 53 ps before the mean at the key port: the port-skew bound
is 50 ps. The four ring_clk pins over the slew limit sit on a net that the tree step read at 59 ps or less on
placement estimates; the ECO stage, which reads TT on the extraction, is what mends them, and it is not yet in the
top's chain. The drop is an estimate. 591.7 of the 596.8 mW is the eight banks' own sign-off power, 73.96 mW each:
39.2 mW of the memories' typical-only Liberty power, 33.0 mW that power.macro_mw adds for the memories and 1.7 mW
of logic (run 014, power/instances.tsv; corrected from "the memories' power" in the first version of this record).

Own checks on the same views: the scan flush passes the 19 chains (11,807 flops), the four-state simulation passes,
flow/check_layout.tcl passes (SLVT 3.9% at the top and 0.5% in the bank, channels 10.37 um), and flat timing
passes all crossbar reports but misses the whole hierarchy (signoff/pending). flow/check_clock_wires.tcl stopped
openroad with signal 6 twice on this top ("corrupted size vs. prev_size") while it walked the wires with one reused
dbWirePathItr; it now reads them with odb's wire decoder, and agrees with report_wire_length on the trunk's nets
(clock_trunk_root_net: 17.8 um on M5 and 131.7 um on M6 by both). Over the 517 nets of core_clk:

.. code-block:: text

   M2   west-east        5002.6 um
   M3   north-south      4449.1 um
   M4   west-east        2508.3 um
   M5   north-south      1226.6 um
   M6   west-east        3881.8 um
   M7   north-south        45.9 um
   0 misses

It still fails on the damaged top (a 20 um west-to-east piece of core_clk on M7).
