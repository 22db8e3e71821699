set build $::env(BUILD_DIR)
read_db $build/4_pdn.odb
set block [ord::get_db_block]

# Take one standard cell off the VDD net, then put it back.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    set supply [$inst findITerm VDD]
    set net [$supply getNet]
    $supply disconnect
    write_db $build/damaged_supply.odb
    $supply connect $net
    break
  }
}

# Move the second rule macro onto the first.
set rules {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match -nocase *rule* [$inst getName]]} {
    lappend rules [list [$inst getName] $inst]
  }
}
set rules [lsort -dictionary -index 0 $rules]
set first [lindex $rules 0 1]
set second [lindex $rules 1 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
write_db $build/damaged_macro.odb
