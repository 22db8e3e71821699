Top clock tree: a trunk built by hand, registers balanced by delay chains
=========================================================================

Run 007 showed that the stock tree builder cannot balance the eight bank clock pins against the top's registers. Run 010 tried the trunk that the specification describes, written as flow/top_trunk.tcl and sourced by flow/cts.tcl in place of the stock root. It ran at the tree step on a copy of the top's placed database of run 005, with the bank views of run 006d (bank register insertion 340.2 ps at SS), in five trial sessions (010a to 010e). The figures are on placement parasitics with the clock wires estimated on M6.

The trunk: a root buffer at the clock pin, three repeaters along the middle of the spine to a split point between the second and third bank columns, two branch buffers and four column buffers, every column buffer 270 um of trunk from the split (all BUFx12f). A column buffer drives the clock pins of its column's two banks directly. The top's registers are grouped by the nearest column, each group behind a delay chain of BUFx4 beside its column buffer, and the tree builder is given only the ends of the chains, the nets behind the clock gates and ring_clk (``clock_tree_synthesis -clk_nets``). The chains are then set so that each group's mean register arrival equals the bank pins' mean arrival plus the bank's register insertion.

In 010a the chains balanced the four groups' means within 18 ps of the target, but the registers behind the clock gates came out up to 150 ps late, since the tree builder balances the gated trees only coarsely:

.. code-block:: text

   round 1: bank pins 357.4 to 382.4 ps, target 710.1 ps
   group 0: 706 registers, mean 811.3 ps, chain 6 x 36.2 ps, wanted 3
   ...
   core_clk tree out of bounds: registers spread 221.5 ps, macros up to 0.0 ps from their mean

Moving each late clock gate to an earlier buffer of the ungated tree (010b to 010d) did not serve. No buffer near a gate in the west column arrives early enough, 64 gates on one early tap slowed it, and gates moved onto the chains loaded them with 100 um of wire each, which made the ungated registers of that group 120 ps late. In 010e each clock gate with more than 64 registers (five of 77: the intake, spine, table copy, count and read gates) forms a group of its own, with its own chain beside the gate, and the chains are balanced on the registers behind it; the other groups are balanced on their ungated registers:

.. code-block:: text

   group 0 final: chain 6, 131 registers, mean 699.7 ps
   group 1 final: chain 6, 426 registers, mean 699.8 ps
   group 2 final: chain 10, 76 registers, mean 718.4 ps
   group 3 final: chain 10, 30 registers, mean 704.1 ps
   group 4 final: chain 7, 96 registers, mean 711.3 ps
   group 5 final: chain 6, 147 registers, mean 712.4 ps
   group 6 final: chain 3, 150 registers, mean 723.0 ps
   group 7 final: chain 6, 150 registers, mean 731.2 ps
   core_clk registers  2262 pins, insertion 693.4 to 788.8 ps, mean 720.6 ps
   core_clk macros        8 pins, insertion 357.3 to 388.9 ps, mean 371.5 ps

================================== ============== ============== ==============
figure, SS, placement parasitics   007a (stock)   010a           010e
================================== ============== ============== ==============
register insertion (ps)            3,394 to 4,381 623 to 845      693 to 789
register spread (ps)               986            222            95
bank pins (ps)                     2,132 to 3,905 357 to 382      357 to 389
bank pins + bank insertion (ps)    not balanced   697 to 722      697 to 729
delay buffers of the tree builder  1,052          4              4
================================== ============== ============== ==============

The trunk itself takes 370 ps to the column buffers, about 55 ps for each 130 um stage of M6 at the platform's clock wire estimate. The six spine_slot registers at 786 ps sit behind a long wire that the tree builder's net repair buffered. A scan flush of the top's netlist after this tree step (tests/scan/scan_flush.sh on a netlist written from the 010e database, with the bank netlist of run 006d) passed: 19 chains, 8,666 scan flops. The tree step of ``make`` now builds this trunk; the top's timing after repair and routing is in the runs that follow.
