Bank rule channels: a key copy for each channel
===============================================

Runs 006d and 008 missed setup by 502 ps and more on paths from the t5 key register to the reply, because each key bit fed the comparators of all four rule channels across the 167 um rule row over the macros (runs/008_bank_key_fanout.rst). In run 009 the RTL gives each rule channel its own copy of the t5 key, behind its own clock gate, so that the placer puts each copy between the channel's two macros (rtl/pce_bank.sv, ``g_key_t5``). The bank grows from 734 to 1,118 registers, three to six clock gates and 9,852 to 10,147 cells at synthesis.

Three other changes went into the same run:

- The core's M5 straps stand 2.7 um apart instead of 5.4, and the key store register files get M5 straps of their own every 1.08 um, joined to the M6 pins, for the static drop of 1.5% in run 006d (10 mV at the register files, 3 to 4.6 mV in the split logic).
- The floorplan counts the cells with 10% for the tree and repair buffers (8.9% in run 006d), so that the routed bank lands at 54% rather than 55.1%. The bank is 171.7 x 177.7 um, 53.56% at the floorplan.
- The memory clock buffers are BUFx8 (a BUFx4 left the register files' clock pins at 82 ps of slew).

The key fan-out is gone. The worst path is now the word select of a table read, arg_t5[13:12], which picks 32 of 128 bits at each of the eight rule macros and so spans the rule row in the same way:

.. code-block:: text

   SS worst setup -41.3 ps, worst hold 22.3 ps
   FF worst setup 181.4 ps, worst hold 4.9 ps
   tns max -43.50
       10   41.2  185.3  110.8  708.7 ^ _10327_/Y (BUFx3_ASAP7_75t_L)
       10   15.9  105.2  103.9  812.6 ^ _10328_/Y (BUFx2_ASAP7_75t_L)

Two endpoints miss (reply_arg[9] by 41.3 ps and reply_arg[12] by 2.2 ps). The next run gives each rule channel its own copy of the word select too (``g_word_t5``, eight registers).

==================================== ============== ==============
figure (extracted, flow's own STA)   006d           009
==================================== ============== ==============
setup WNS at SS (ps)                 -502.4         -41.3
setup TNS at SS (ps)                 -9,059.6       -43.5
hold WNS at FF (ps)                  -2.8           +4.9
slew violations                      260            0
global route wire (um)               287,422        234,448
router violations                    0              0
core (um2)                           29,340.8       29,757.8
==================================== ============== ==============

Run 009's views (one corner a session) served the trial of the top in run 012. Its static drop and clock-pin slew were not measured, since signoff did not run on it.
