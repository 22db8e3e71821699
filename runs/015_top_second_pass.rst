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

``signoff run signoff/pce_top.toml --record``; its items are listed below as they were read from that run.

.. code-block:: text

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.017536 ns (at least 0), spine_data[51]_reg/QN to u_bank7/broadcast_data[51]; 2 of 6962 endpoints miss, by 0.03129 ns in all
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 3 pins over; worst wire11339/A 0.3631 ns (at most 0.32), _15671_/B 0.3549 ns (at most 0.32)

Against run 013, setup went from -119.4 ps on 49 endpoints to -17.5 ps on 2, hold at FF from -17.7 ps to no miss,
and slew from 34 pins up to 449.5 ps to 3 pins up to 363.1 ps. The two setup misses are the broadcast's bit 51
to the far banks 3 and 7.
