# The spine's register groups are seeded at the places derived in doc/floorplan.rst (spine groups) and held
# there through global placement, so that the placer builds their logic around them. Each group's registers
# and clock gates fill a box across the spine, in name order, and are released for legalization afterwards.
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set bank_height [expr {[[[ord::get_db] findMaster pce_bank] getHeight] / double($dbu)}]
set spine_low [expr {1.08 + $bank_height}]
set spine_high [expr {$spine_low + 40.23}]

# Centre x in um and the patterns of each group
set spine_groups {
  intake     21.0 {u_intake.*}
  broadcast 352.0 {spine_data* spine_tag* spine_slot* spine_write_valid* core_reset_q*}
  lanes     401.0 {g_lane* u_crossbar_* bank_visit*}
  formatter 640.0 {u_tag_store.* u_formatter.*}
}
set column_step 1.62
set seeded {}
set report_lines {}

foreach {group centre patterns} $spine_groups {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members [list $name $inst]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "spine group $group matched no instance"
  }
  set rows [expr {int(($spine_high - $spine_low - 4.0) / (4 * $row_height))}]
  set columns [expr {int(ceil([llength $members] / double($rows)))}]
  set left [expr {$centre - $columns * $column_step / 2.0}]
  set index 0
  foreach member [lsort -dictionary -index 0 $members] {
    set inst [lindex $member 1]
    set x [expr {$left + ($index / $rows) * $column_step}]
    set y [expr {$spine_low + 2.0 + ($index % $rows) * 4 * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend seeded $inst
    incr index
  }
  lappend report_lines [format "%-10s %5d instances, x %.1f to %.1f um" $group [llength $members] $left \
    [expr {$left + $columns * $column_step}]]
}
puts [join $report_lines \n]
