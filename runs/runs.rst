Runs
====

Every figure is at SS (0.63 V, 100 C) with ideal clocks, 5% derates and the 30 ps setup and 8 ps hold uncertainty. Hold is the worst hold slack at SS before any hold repair. Overflow is the final overflow of global placement. Nothing has been routed yet, so there is no DRC count. Area is the core area, with the standard cells after placement in brackets (taps and macros left out).

====== ========= ================== ========= ========= ========= =========== ====== ======================
run    level     stage reached      WNS (ps)  TNS (ps)  hold (ps) overflow    DRC    area (um2)
====== ========= ================== ========= ========= ========= =========== ====== ======================
001a   pce_bank  placement          -29.8     -3494.3   +16.6     not kept    none   29,164.7
001b   pce_bank  placement          +4.7      0         +16.6     not kept    none   29,164.7 (1,244.6)
001c   pce_bank  placement          +21.0     0         +9.9      not kept    none   29,203.0 (1,374.4)
002    pce_bank  placement          -5.7      -22.2     +9.9      0.099       none   29,340.8 (1,385.6)
003    pce_top   power grid failed
004a   pce_top   stopped in global                                0.42-0.57
                 placement
004b   pce_top   placement          +7.5      0         +12.2     0.099       none   296,216.3 (2,477.0)
005    pce_bank  placement          -5.7      -22.2     +9.9      0.099       none   29,340.8 (1,385.9)
005    pce_top   placement          +7.5      0         +12.2     0.100       none   296,216.3 (2,511.6)
====== ========= ================== ========= ========= ========= =========== ====== ======================

Records: 001 (scan enable, runs a to c), 002 (rule channels), 003 (top power grid), 004 (top density, runs a and b). Run 005 is a rebuild of both levels from a clean build folder with ``make place abstract-bank pictures``, and it gave the bank's figures of run 002 to the last digit. Its worst paths are in ``build/<level>/reports/place_paths.txt``, and the placed layouts are in pce_bank_place.png and pce_top_place.png, which ``make pictures`` writes with flow/picture.tcl.
