set build $::env(BUILD_DIR)
read_db $build/3_floorplan.odb
source flow/libraries.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 straps cross the whole core, and the M6 straps are the supply pins. The M5
# straps stand 2.7 um apart: at 5.4 um the rails of the split logic and the node macros dropped 3 to 4.6 mV, against
# the bank's share of 3.5 mV (run 006d).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRIDS
# The M5 straps of the core grid run over the rule and node macros and drop onto their M4 rails. The key store
# register files are 8.4 um wide, so that only one or two core straps of each net crossed them and they dropped
# 10 mV (run 006d): they get M5 straps of their own, one pair every 1.08 um, joined to the M6 pins above.
define_pdn_grid -name memories -macro -cells {fakeram_256x128} -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name register_files -macro -cells {fakeregfile_64x64} -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
