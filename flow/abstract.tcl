set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/5_place.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# TIMING VIEW
# The SDC is read without its port drivers, because write_timing_model would add the clock driver to every arc.
set ::timing_view 1
read_sdc sdc/pce_bank.func.sdc
estimate_parasitics -placement
write_timing_model -library_name pce_bank_$corner -cell_name pce_bank $build/pce_bank_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/pce_bank.lef
}
