Top placement: target density and slew
======================================

The top's 11,398 cells take 2,289 um2, about 5% of the 47,000 um2 left between the banks. With the bank's target density of 0.6, global placement packed them into a few patches of the spine, the congestion estimate stayed high, and routability-driven placement oscillated instead of converging. The run was stopped after 1,770 iterations:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 723.9750
   [INFO GPL-0042] Number of overflowed tiles: 321516 (35.03%)
        1760 |   0.4810 |  3.754403e+05 |   -4.88% |  1.51e-08 |
        1770 |   0.4176 |  3.758373e+05 |   +0.11% |  2.22e-08 |

At a density of 0.3 the placement converged after 1,086 iterations with a final weighted congestion of 1.03. Timing repair then took the worst slack from -701 ps (broadcast data into u_bank7) to +7.5 ps, with ideal clocks:

.. code-block:: text

       0* | ... |  -700.695 |   -47021.7 |  -163189.2 |    562 | u_bank7/broadcast_data[44]
    final | ... |     7.652 |        0.0 |        0.0 |      0 | u_bank3/scan_en

That run still ended with 96 slew violations. Most were the SE leaves of the scan_en tree, which timing repair had resized after the electrical repair, so the electrical repair now runs once more after timing repair. In run 005 two remain, on wire buffers and 2 ps over the 320 ps limit. The worst ones in run 004b, up to 1.5 ns, were on the wires from the banks' scan outputs to the west edge. The bank's view gives a pin that is still tied low no drive, so repair can only buffer the wire behind it. This goes away once the chains are stitched and the pins are driven by a register.

The density map shows the lanes and the crossbar between the first and second bank columns rather than at the middle of the spine, pulled west by the intake. The farthest banks are therefore about 450 um from the crossbar, more than the 300 um the specification assumes, and those paths are the top's worst.
