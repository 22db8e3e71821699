set build $::env(BUILD_DIR)
set corner $::env(CORNER)
read_db $build/6_final.odb
source flow/libraries.tcl
read_spef $build/6_final.spef

# TIMING VIEW
# The SDC is read without its port drivers, because write_timing_model would add the clock driver to every arc.
# Clocks are propagated through the built tree, so the view carries the bank's own insertion delay.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc sdc/pce_bank.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
write_timing_model -library_name pce_bank_$corner -cell_name pce_bank $build/pce_bank_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/pce_bank.lef
}
