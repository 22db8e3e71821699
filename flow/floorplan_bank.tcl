set build $::env(BUILD_DIR)
read_db $build/2_scan.odb
source flow/libraries.tcl
suppress_message PPL 70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# MACROS BY ROLE
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend rams $inst }
    fakeregfile_64x64 { lappend regfiles $inst }
  }
}
proc by_name {insts} {
  set names {}
  foreach inst $insts {
    lappend names [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set node_rams {}
set rule_rams {}
foreach inst [by_name $rams] {
  if {[string match -nocase *node* [$inst getName]]} {
    lappend node_rams $inst
  } elseif {[string match -nocase *rule* [$inst getName]]} {
    lappend rule_rams $inst
  }
}
set key_store [by_name $regfiles]
set rules_per_leaf [expr {[llength $rule_rams] / 2}]
if {[llength $node_rams] != 2 || [llength $key_store] != 2 || $rules_per_leaf < 3
    || [llength $rule_rams] != 2 * $rules_per_leaf || [llength $rams] != 2 + 2 * $rules_per_leaf} {
  error "expected 2 node, 2R rule and 2 key store macros, found [llength $node_rams], [llength $rule_rams], [llength $key_store]"
}
set ram_width [um [[[lindex $rams 0] getMaster] getWidth]]
set ram_height [um [[[lindex $rams 0] getMaster] getHeight]]
set regfile_width [um [[[lindex $key_store 0] getMaster] getWidth]]
set regfile_height [um [[[lindex $key_store 0] getMaster] getHeight]]

# AREA BUDGET
# The core is sized so that cells, taps and macros fill 54% of it. The height holds the rule row and the node row
# with a channel between them, and the width follows from the area.
set utilization 0.54
# Clock tree, timing repair and hold buffers add to the cells after this point: 8.9% of the placed cell area in run
# 006d, which then ended 0.4 points over the placed utilization. The budget counts the cells with that growth.
set cell_growth 1.10
set halo 1.0
set margin 1.08
set middle_channel 5.4
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {ceil((2 * $ram_height + 2 * $halo + $middle_channel) / $row_height) * $row_height}]

# FLOORPLAN
# Rule pair r takes one slot of the width: its low macro (MY, pins east) and high macro (R0, pins west) face each
# other across the channel that holds the rule's comparators. Neighbouring pairs stand back to back.
# The node macros face each other across the split logic at the middle of the pin edge, with the key store
# back to back between them, all flush with the pin edge. The upper key half (the second by name) stands on
# the west, under the upper broadcast bits.
proc build_floorplan {tap_area} {
  global block margin core_height utilization macro_area cell_area site_width row_height halo cell_growth
  global rules_per_leaf rule_rams node_rams key_store ram_width ram_height regfile_width regfile_height

  set slot_grid [expr {$site_width * $rules_per_leaf}]
  set core_width [expr {($macro_area + $cell_growth * $cell_area + $tap_area) / ($utilization * $core_height)}]
  set core_width [expr {ceil($core_width / $slot_grid) * $slot_grid}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  foreach inst [concat $rule_rams $node_rams $key_store] {
    $inst setPlacementStatus UNPLACED
  }
  set slot [expr {$core_width / $rules_per_leaf}]
  for {set r 0} {$r < $rules_per_leaf} {incr r} {
    set low [lindex $rule_rams [expr {2 * $r}]]
    set high [lindex $rule_rams [expr {2 * $r + 1}]]
    set x [expr {$margin + $r * $slot}]
    place_macro -macro_name [$low getName] -location [list $x $margin] -orientation MY
    set x [snap [expr {$margin + ($r + 1) * $slot - $ram_width}] 0.001]
    place_macro -macro_name [$high getName] -location [list $x $margin] -orientation R0
  }

  set center [expr {$margin + $core_width / 2}]
  set split_channel [snap [expr {2 * $regfile_width + 24.0}] $site_width]
  set node_y [expr {$margin + floor(($core_height - $ram_height) / $row_height) * $row_height}]
  set x [snap [expr {$center - $split_channel / 2 - $ram_width}] $site_width]
  place_macro -macro_name [[lindex $node_rams 0] getName] -location [list $x $node_y] -orientation MY
  set x [snap [expr {$center + $split_channel / 2}] $site_width]
  place_macro -macro_name [[lindex $node_rams 1] getName] -location [list $x $node_y] -orientation R0

  set key_y [expr {$margin + floor(($core_height - $regfile_height) / $row_height) * $row_height}]
  set x [snap [expr {$center - $regfile_width}] 0.001]
  place_macro -macro_name [[lindex $key_store 1] getName] -location [list $x $key_y] -orientation R0
  place_macro -macro_name [[lindex $key_store 0] getName] -location [list $center $key_y] -orientation MY

  foreach inst [concat $rule_rams $node_rams $key_store] {
    $inst setPlacementStatus FIRM
  }

  # Rows inside a macro's halo are cut, and row pieces too short to take a tap are dropped.
  cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 2
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
}

proc tap_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# The first pass counts the taps, and the second sizes the core with them.
build_floorplan 0.0
set taps [tap_area]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    odb::dbInst_destroy $inst
  }
}
build_floorplan $taps

# PINS
# Every pin is on the north edge on M5. Visit and reply pins take the middle with the clock between them,
# reset and scan beside the clock, and the broadcast bus on either side, upper half west.
set pin_pitch 0.576
set pin_layer M5
proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set pins [concat [bus broadcast_data 127 64] [bus broadcast_slot 5 0] broadcast_valid \
  [bus visit_op 2 0] [bus visit_slot 5 0] [bus visit_arg 17 0] \
  core_reset core_clk scan_en [bus scan_in 1 0] [bus scan_out 1 0] \
  [bus reply_op 1 0] [bus reply_arg 31 0] [bus broadcast_data 63 0]]
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "pin list has [llength $pins] names, the design [llength [$block getBTerms]] ports"
}
set die [$block getDieArea]
set pin_center [expr {$margin + [um [[$block getCoreArea] dx]] / 2}]
set clock_index [lsearch $pins core_clk]
set track_offset 0.012
set track_pitch 0.048
set x [expr {$pin_center - $clock_index * $pin_pitch}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
set top [um [$die yMax]]
foreach pin $pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $top] -pin_size {0.024 0.384} -force_to_die_boundary
  set x [expr {$x + $pin_pitch}]
}

# REPORT
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set taps [tap_area]
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $report [format "core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
puts $report [format "macros %.1f um2, cells %.1f um2, taps %.1f um2" $macro_area $cell_area $taps]
puts $report [format "utilization %.2f%%" [expr {100.0 * ($macro_area + $cell_area + $taps) / $core_area}]]
puts $report "rules per leaf $rules_per_leaf"
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/3_floorplan.odb
