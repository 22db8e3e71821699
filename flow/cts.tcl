set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
read_db $build/6_1_scan_chains.odb
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_tree.tcl
set db [ord::get_db]
set block [ord::get_db_block]
# Repair buffers on a wire across a bank can land 90 um from the nearest row at the top (run 016).
set placement_reach [expr {$design eq "pce_top" ? {-max_displacement {100 100}} : {}}]
read_sdc sdc/$design.func.sdc

# SETTINGS
# The bank routes its tree on M4 to M6. The top's clock stays off M4, so that its west to east trunk and
# branches in the spine run on M6, with M5 and M7 for the north to south pieces.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
if {$design eq "pce_bank"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_wire_rc -clock -layer M5
} else {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_wire_rc -clock -layer M6
}

# MEMORY CLOCK PINS
# The tree builder would put the memories on a macro tree of their own and clock them well before the
# registers, which costs hold buffers on every memory input. Their clock pins are taken off the net here and
# hung on the register tree after it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_64x64}} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    error "[$inst getName] has no connected clock pin"
  }
  set net [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend memory_clocks [list $inst $net $pins]
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {$design eq "pce_top"} {
  # The top's trunk, bank taps and register chains are built by hand, and the tree builder works below them.
  source flow/top_trunk.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    -repair_clock_nets
}

# MEMORIES ON THE REGISTER TREE
# The memories get a small tree of their own, a trunk buffer at the centre of their clock pins and one BUFx8
# beside each pin (a BUFx4 left the register files' two clock pins at 82 ps of slew in run 006d), tapped from the
# ungated register tree where the clock arrives about 110 ps before the registers' mean, less the delay of the
# memory tree itself, which is measured once it is built. The memories are then clocked about 50 ps early, which
# covers most of their 55 ps hold requirement and gives the memory read paths the same time in setup.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set ungated {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set register_arrivals {}
set taps {}
foreach net $ungated {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend register_arrivals [arrival [$inst getName]/CLK]
    } elseif {[$iterm isOutputSignal]} {
      lappend taps [list $net [arrival [$inst getName]/Y]]
    }
  }
}
set hung 0
if {[llength $memory_clocks]} {
  if {[llength $register_arrivals] == 0 || [llength $taps] == 0} {
    error "no ungated register tree on core_clk"
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  proc nearest_tap {taps target} {
    set tap ""
    foreach entry $taps {
      if {$tap eq "" || abs([lindex $entry 1] - $target) < abs([lindex $tap 1] - $target)} {
        set tap $entry
      }
    }
    return $tap
  }
  set target [expr {$register_mean - 110.0}]
  set tap [nearest_tap $taps $target]
  set sum_x 0
  set sum_y 0
  set points {}
  foreach entry $memory_clocks {
    set box [[lindex $entry 2 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend points $point
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
  set trunk [odb::dbInst_create $block $trunk_master memory_clock_trunk]
  set trunk_net [odb::dbNet_create $block memory_clock_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect [lindex $tap 0]
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $trunk setPlacementStatus PLACED
  foreach entry $memory_clocks point $points {
    incr hung
    set buffer [odb::dbInst_create $block $leaf_master memory_clock_buffer_$hung]
    set branch [odb::dbNet_create $block memory_clock_net_$hung]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $branch
    foreach iterm [lindex $entry 2] {
      $iterm connect $branch
    }
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
  }

  # Move the tap by the measured delay of the memory tree.
  estimate_parasitics -placement
  set memory_arrivals {}
  foreach entry $memory_clocks {
    foreach iterm [lindex $entry 2] {
      lappend memory_arrivals [arrival "[[lindex $entry 0] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set memory_delay [expr {[tcl::mathop::+ {*}$memory_arrivals] / [llength $memory_arrivals] - [lindex $tap 1]}]
  set target [expr {$register_mean - 50.0 - $memory_delay}]
  set tap [nearest_tap $taps $target]
  [$trunk findITerm A] disconnect
  [$trunk findITerm A] connect [lindex $tap 0]
  puts [format "memory clock tapped at %s, %.1f ps, for a target of %.1f ps, memory tree %.1f ps" \
    [[lindex $tap 0] getName] [lindex $tap 1] $target $memory_delay]
}

# CLOCK SLEW AT THE SINKS
# Sign-off holds register and macro clock pins to 60 ps at TT. The tree builder hung 16 bank registers on a
# level-2 net, whose two far pins read 88 ps at TT on the routed bank of run 011. Here, on placement estimates at
# SS (slower than TT), a net with a sink over 54 ps gets the next larger driver. The routed layout is read again
# at TT in flow/eco.tcl. The top does this ahead of its balance (flow/top_trunk.tcl).
if {$design eq "pce_bank"} {
  estimate_parasitics -placement
  set clock_result [upsize_slow_clock_drivers $block {core_clk ring_clk} 54.0 ""]
  puts [format "clock sinks %d, worst slew %.1f ps at SS on placement estimates; %d drivers resized, %d nets left over" \
    [dict get $clock_result pins] [dict get $clock_result worst] [llength [dict get $clock_result resized]] \
    [llength [dict get $clock_result left]]]
  puts [join [concat [dict get $clock_result resized] [dict get $clock_result left]] \n]
}

# LEGALIZATION
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$placement_reach
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_clock_min_period >> $reports/cts_skew.txt

# Insertion delay of every clock pin on the core_clk tree, registers and memories or banks apart.
set tree [clock_tree $block core_clk]
set arrivals [dict create registers {} macros {}]
foreach iterm [dict get $tree sinks] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "registers"}]
  dict lappend arrivals $kind [get_property $pin arrival_max_rise]
}
set file [open $reports/cts_skew.txt a]
puts $file "memory clock buffers $hung"
dict for {kind values} $arrivals {
  if {[llength $values]} {
    puts $file [format "core_clk %-9s %5d pins, insertion %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
close $file

# TREE BOUNDS
# A tree whose register clock pins spread by more than 150 ps (240 ps at the top), or whose memories stand more
# than 200 ps from the registers' mean, is not repaired further: the stage stops here. At the top a few registers
# behind the tree builder's own net repair in the gated intake trees reach 154 ps (run 013), against 986 ps for
# the stock tree of run 007. With the gated groups balanced on their mean, their extremes spread 200.2 ps (run 016). A hardened block's pin is meant to lead the registers by the block's own insertion
# delay, so blocks are left out of the second bound.
set registers [dict get $arrivals registers]
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
set macro_offset 0.0
foreach value [expr {$design eq "pce_bank" ? [dict get $arrivals macros] : {}}] {
  set macro_offset [expr {max($macro_offset, abs($value - $register_mean))}]
}
set spread_limit [expr {$design eq "pce_top" ? 240.0 : 150.0}]
if {$spread > $spread_limit || $macro_offset > 200.0} {
  error [format "core_clk tree out of bounds: registers spread %.1f ps, macros up to %.1f ps from their mean" \
    $spread $macro_offset]
}

report_tns > $reports/cts_summary.txt
report_wns >> $reports/cts_summary.txt
report_worst_slack -max >> $reports/cts_summary.txt
report_worst_slack -min >> $reports/cts_summary.txt
puts [exec cat $reports/cts_skew.txt $reports/cts_summary.txt]

write_db $build/6_2_cts.odb
