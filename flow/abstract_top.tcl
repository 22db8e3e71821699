set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)
source flow/libraries.tcl
read_spef $::env(HANDOFF_SPEF)

# TIMING VIEW
# The top's SDC drives every input with a kit buffer, which write_timing_model would add to every arc, so the view
# is written from a copy of the SDC without that line, as the bank's is.
set file [open sdc/pce_top.func.sdc]
set constraints [read $file]
close $file
set removed [regsub -all -line {^set_driving_cell .*$} $constraints "" constraints]
if {$removed != 1} {
  error "expected one set_driving_cell line in sdc/pce_top.func.sdc, found $removed"
}
set view_sdc $out/logs/pce_top.func.view_$corner.sdc
file mkdir [file dirname $view_sdc]
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

# Clocks are propagated through the built trunk and the banks' views, so the view carries the top's own insertion.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name pce_top_$corner -cell_name pce_top $out/pce_top_$corner.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/pce_top.lef
}
