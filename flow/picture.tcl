read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(BUILD_DIR)/5_place.odb"}]

# The supply nets would cover the cells, so they are left out. At the top the cells are too small to see
# beside the banks, so the placement density map shows where they gather.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(DESIGN) eq "pce_top"} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width 720 {*}$options $::env(PICTURE)
