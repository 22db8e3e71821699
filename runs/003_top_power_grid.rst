Top power grid: channels between the banks
==========================================

The first top grid stepped from the cells' M5 and M6 straps straight to M8, with M7 straps only over the banks. pdngen could not join the spine, the west column and the channels between banks to the upper layers, and the stage stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 174.6330) - (748.6020, 223.1370) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (569.2240, 223.1370) - (579.2720, 396.6390) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Removing M8 and M9 cleared the error but left the bank straps on M7 floating, and a zero halo on the bank grid did not help. With M7 straps in the core grid as well, at the bank grid's width and pitch (0.544 um every 10.8 um), each layer connects to the next, and both nets pass check_power_grid:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The M7 straps take about 5% of the M7 tracks in the spine, which is the top's only vertical signal layer above M5. The cut pitches on V6 (0.078 um) and V8 (0.114 um) follow the known deck spacing limits and have not been checked by DRC yet. Static drop has not been run.
