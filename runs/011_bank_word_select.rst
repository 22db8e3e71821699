Bank: word select copies and the final bank
===========================================

Run 009 left two reply endpoints short by up to 41.3 ps, on the word select of a table read (arg_t5[13:12]), which chose 32 of 128 bits at each of the eight rule macros across the rule row. Run 011 gives each rule channel its own two-bit copy of the word select.

The first attempt gave the copies the same clock and input, and Yosys merged them back into arg_t5: the netlist kept 1,118 registers. A keep attribute on the process held six of the eight. The copies now load only on reads of their own channel's macros (``op_t4 == OP_READ`` and ``arg_t4[11:9] == r + 1``), which is the only case where a channel's word is read out, so they differ in logic and all eight remain (1,126 registers, 10,154 cells). Every testbench run passes with the change, and the bank's unit test passes at R = 3 and R = 4.

The incremental global router stopped once at the end of repair on a negative edge usage, as in run 008:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (263, 38) usage=65535 limit=3300

The stage now routes every net again when that happens. In run 011 itself the incremental route finished.

==================================== ============== ==============
figure (extracted, flow's own STA)   009            011
==================================== ============== ==============
setup WNS at SS (ps)                 -41.3          +3.0
setup TNS at SS (ps)                 -43.5          0
hold WNS at FF (ps)                  +4.9           +6.9
global route wire (um)               234,448        211,291
router violations                    0              0
bank outline (um)                    171.7 x 177.7  171.9 x 177.7
utilization at the floorplan         53.56%         53.51%
==================================== ============== ==============

The worst setup paths now run from the broadcast pins to their input registers (+3.0 ps against the 650 ps outside share), which is the bank's budget working as planned. The sign-off figures of this bank are in runs/runs.rst and the README.
