Top trial on the bank views of run 009
======================================

Before the final bank, the top was taken from synthesis through global routing on the views of run 009 (run 012, in a build folder of its own), to find the top's faults early. The trunk of run 010 came out as planned: registers 687.6 to 759.2 ps, mean 717.3 ps, bank pins 359.4 to 391.3 ps, against a bank insertion of 326.2 ps. Three faults showed.

Paths from the west scan pins to the scan pins of the far banks read 1.1 ns of wire delay on one net, driven by a single BUFx24 over 650 um:

.. code-block:: text

     1  127.4   39.8   40.5  149.3 v input8439/Y (BUFx24_ASAP7_75t_SL)
               3347.5 1109.3 1258.6 v u_bank3/scan_in[1] (pce_bank)

The bank's timing view carries no slew limit on its inputs, so repair_design saw nothing to mend. At the top, repair now also buffers every wire longer than 200 um (``-max_wire_length``), after which the same path read -12.5 ps.

The incremental global router stopped in the middle of repair on a negative edge usage (GRT-0228, as in the bank's runs 008 and 011). At the top, repair now works on the first route's parasitics and every net is routed again afterwards; the trial then reached detailed routing with no overflow.

At global route the misses apart from scan_en were the result output and the key counter:

.. code-block:: text

   -139.0 key_valid -> key_count[23]_reg
   -138.0 key_valid -> key_count[15]_reg
    -49.9 result_hit_reg -> result_hit          (after repair)

The key counter counted the combinational key_accepted, so its 32-bit carry chain followed the key pins, which keep 450 ps outside, in the same cycle. It now counts from the intake register one edge later (rtl/pce_intake.sv, ``key_event``), which leaves the snapshot of KEY_COUNT a cycle behind the pins; every testbench run passes with it. The placer drew the result registers toward the lanes, 500 um from the east pins, so the place stage now holds the 31 result registers in a region at the east end of the spine.

The scan_en paths (-402 ps to the far banks' scan_en pins) are timed only because the flow leaves scan_en free for hold repair; sign-off holds it at 0 in the functional mode and gives it 3.0 ns in the shift mode. Run 012 was stopped in detailed routing once these fixes were written.
