set build $::env(BUILD_DIR)
read_db $build/3_floorplan.odb
source flow/libraries.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Cells in the spine and the west column get the bank's own grid up to M6, and M7 straps at the bank pitch
# carry it up. M8 and M9 carry power only, at the layer's widest strap and a third of the layer for each net,
# and the M9 straps are the supply pins under the bumps (doc/plan.rst, power grid). A grid that stepped from
# M6 straight to M8 left pdngen unable to join the channels between the banks (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.5 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays on V6 and V8 break the deck's via spacing, hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# M7 straps over each bank land on its M6 supply pins and rise to M8. They stand at the bank's own M6 pitch,
# because each bank's current enters its pins near the bank's centre and the nearest straps carry most of it.
# The deck allows M7 at most 640 nm wide and no even multiple of 32 nm (M7.W.2 and M7.W.3), so 0.6 um.
define_pdn_grid -name banks -macro -cells pce_bank -voltage_domains CORE -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M7 -width 0.6 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
