set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
read_db $build/4_pdn.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
# Repair buffers on a wire across a bank can land 90 um from the nearest row at the top (run 016).
set placement_reach [expr {$design eq "pce_top" ? {-max_displacement {100 100}} : {}}]

# CHECKS BEFORE PLACEMENT
set sdc_file sdc/$design.func.sdc
source flow/place_checks.tcl

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# SPINE GROUPS
if {$design eq "pce_top"} {
  source flow/spine_groups.tcl
}

# GLOBAL PLACEMENT
# Buffers from the timing-driven passes are dropped, so that high-fanout nets reach the tree step whole.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -keep_resize_below_overflow 0 \
  -pad_left 1 -pad_right 1
if {$design eq "pce_top"} {
  foreach inst $seeded {
    $inst setPlacementStatus PLACED
  }
}

# RESULT REGISTERS
# The result link leaves 500 ps outside the top, and the placer drew the formatter's output registers toward the
# lanes, 500 um from the east pins (run 012). Each is moved next to its pin, and detailed placement legalizes it.
# A placement region for them crashed the detailed placer (run 013).
if {$design eq "pce_top"} {
  source flow/result_registers.tcl
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# HIGH-FANOUT NETS
# repair_design buffers a net of several hundred loads as a chain, which put 900 ps on scan_en. Such nets get a
# tree by recursive bisection of their placed loads first, with at most 24 loads on a leaf buffer.
proc buffer_tree {net loads} {
  global block tree_count
  if {[llength $loads] <= 24} {
    return
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $axis] $load]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set middle [expr {[llength $sorted] / 2}]
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    set sum_x 0
    set sum_y 0
    foreach load $half {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    incr tree_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] fanout_tree_$tree_count]
    set branch [odb::dbNet_create $block fanout_tree_net_$tree_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $half {
      $load disconnect
      $load connect $branch
    }
    $buffer setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
    $buffer setPlacementStatus PLACED
    buffer_tree $branch $half
  }
}

set tree_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
        set clocked 1
      }
    }
  }
  if {[llength $loads] > 64 && !$clocked} {
    puts "fanout tree for [$net getName], [llength $loads] loads"
    buffer_tree $net $loads
  }
}

# ELECTRICAL REPAIR
# SLVT is kept for timing repair, because the specification caps its share of cells.
estimate_parasitics -placement
set_dont_use {*_ASAP7_75t_SL}
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$placement_reach
set_placement_padding -global -left 0 -right 0
improve_placement
optimize_mirroring

# TIMING REPAIR
# Timing repair resizes drivers, so the electrical repair runs once more before the cells are legalized.
unset_dont_use {*_ASAP7_75t_SL}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_design
detailed_placement {*}$placement_reach
check_placement -verbose

# SUPPLY CHECK
# Repair added cells, so every supply pin is joined again and the grid must reach each of them.
global_connect
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_hold.txt
report_tns > $reports/place_summary.txt
report_wns >> $reports/place_summary.txt
report_worst_slack -max >> $reports/place_summary.txt
report_worst_slack -min >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt
report_cell_usage -verbose -file $reports/place_cells.txt
if {$design eq "pce_top"} {
  source flow/spine_report.tcl
  report_spine $reports/place_spine.txt
}

# WORST PATHS
# One line a path, worst first over all path groups: slack, cells between the registers, how many of them
# are buffers, and the end points.
set lines {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set start_inst [expr {[$start is_top_level_port] ? "" : [get_full_name [$start instance]]}]
  set depth 0
  set buffers 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver] || [get_full_name [$pin instance]] eq $start_inst} {
      continue
    }
    incr depth
    if {[regexp {^(BUF|HB)} [get_name [[$pin instance] cell]]]} {
      incr buffers
    }
  }
  lappend lines [list [sta::time_sta_ui [$path_end slack]] [format "%8.1f %6d %8d  %s -> %s" \
    [sta::time_sta_ui [$path_end slack]] $depth $buffers [get_full_name $start] [get_full_name [$path_end pin]]]]
}
set file [open $reports/place_paths.txt w]
puts $file [format "%8s %6s %8s  %s" slack depth buffers "startpoint -> endpoint"]
foreach line [lrange [lsort -real -index 0 $lines] 0 39] {
  puts $file [lindex $line 1]
}
close $file

# UTILIZATION
set areas [dict create macros 0.0 taps 0.0 cells 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
set file [open $reports/place_summary.txt a]
dict for {kind area} $areas {
  puts $file [format "area %-6s %9.1f um2" $kind $area]
}
puts $file [format "utilization %.2f%% of %.1f um2" [expr {100.0 * ([tcl::mathop::+ {*}[dict values $areas]]) / $core_area}] $core_area]
close $file

# THRESHOLD VOLTAGE MIX
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/place_summary.txt a]
dict for {vt count} $counts {
  puts $file [format "cells %-2s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $file
puts [exec cat $reports/place_summary.txt]

write_db $build/5_place.odb
write_def $build/5_place.def
