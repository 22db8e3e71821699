# Clock trunk of the top, sourced by flow/cts.tcl in place of the stock tree builder's own root.
#
# core_clk enters on the west edge and runs east on M6 along the middle of the spine to a split point between the
# second and third bank columns. From there a balanced tree of buffers in the spine reaches one column buffer
# above each bank column, two levels down and equally long on every branch. A column buffer drives the clock pins
# of the two banks of its column directly, so that every bank pin sees the same trunk. The top's registers are
# split into four groups by their distance east, one for each column buffer; each group hangs behind a delay chain
# of buffers beside its column buffer, and the tree builder builds a tree only below the ends of those chains and
# below the clock gates. The chains are then set so that each group's mean clock arrival matches the bank pins'
# arrival plus the bank's own register insertion delay, so that top and bank registers are clocked together
# (flow/trunk_balance.tcl). The ECO sets them once more on the extracted route, after the last clock repair.
#
# Inputs: $block, $db and the loaded SS corner from flow/cts.tcl; BANK_DIR/reports/final_clock.txt for the bank's
# insertion. Outputs: the trunk and chains, the tree below them, and reports/trunk.txt.

set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# BANK INSERTION
# The bank's mean register insertion at SS on its routed and extracted layout (flow/final.tcl). The tree stage's
# own figure, on placement parasitics, ran 37 ps over it, and a top balanced on that clocked its registers late.
set bank_report $::env(BANK_DIR)/reports/final_clock.txt
if {![file readable $bank_report]} {
  error "no bank tree report $bank_report"
}
set bank_insertion ""
foreach line [split [exec cat $bank_report] "\n"] {
  if {[regexp {^core_clk registers +\d+ pins, insertion [0-9.]+ to [0-9.]+ ps, mean ([0-9.]+) ps} $line -> mean]} {
    set bank_insertion $mean
  }
}
if {$bank_insertion eq ""} {
  error "no register insertion line in $bank_report"
}

# SINKS
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set banks {}
set registers {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend banks $iterm
  } else {
    lappend registers $iterm
  }
}
if {[llength $banks] != 8} {
  error "core_clk reaches [llength $banks] bank pins, not 8"
}
foreach iterm [concat $banks $registers] {
  $iterm disconnect
}

# GEOMETRY
# The bank pins lie on the spine's two edges, above the middle of each bank column.
set columns {}
set pin_y {}
foreach iterm $banks {
  set box [$iterm getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set columns [lsort -integer -unique $columns]
if {[llength $columns] != 4} {
  error "bank clock pins stand in [llength $columns] columns, not 4"
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set split_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_cells {}

proc new_buffer {name master x y input} {
  global block trunk_cells
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $net
}

# TRUNK
# A root buffer at the pin, three repeaters along the spine to the split point, two branch buffers and four column
# buffers. Every column buffer is 270 um of trunk from the split point.
set root_x [to_dbu 2.0]
set net [new_buffer clock_trunk_root $trunk_master $root_x $port_y $root_net]
set steps 3
for {set i 1} {$i <= $steps} {incr i} {
  set x [expr {$root_x + ($split_x - $root_x) * $i / $steps}]
  set net [new_buffer clock_trunk_$i $trunk_master $x $spine_y $net]
}
set split_net $net
set west_net [new_buffer clock_branch_west $trunk_master $west_x $spine_y $split_net]
set east_net [new_buffer clock_branch_east $trunk_master $east_x $spine_y $split_net]
set column_nets {}
foreach x $columns number {0 1 2 3} {
  set branch [expr {$number < 2 ? $west_net : $east_net}]
  lappend column_nets [new_buffer clock_column_$number $trunk_master $x $spine_y $branch]
}

# Each bank pin hangs on its column's buffer.
foreach iterm $banks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  $iterm connect [lindex $column_nets [lsearch $columns $x]]
}

# GATE PLACES
# A clock gate of 64 registers or more moves to the centre of its registers, so that its tree starts among them.
# The spine register's gate stood with the intake in the west column, 330 um from its registers (run 016).
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL" || [llength [$gclk getITerms]] <= 64} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# REGISTER GROUPS
# A register belongs to the column nearest to it west to east; the west column's registers go with the first.
# A clock gate with 64 registers or more forms a group of its own, with a chain beside the gate, because the tree
# builder does not balance the trees behind the gates against the ungated ones (up to 150 ps late otherwise).
# The intake and result registers, which sign-off holds within 50 ps of the mean at the ports, each form a group
# with its chain at their centre. In the west column's group the intake registers stood next to the root and
# came 53 ps early (run 015).
set bounds [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] $split_x \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set groups [dict create 0 {} 1 {} 2 {} 3 {}]
set group_column [dict create 0 0 1 1 2 2 3 3]
set group_place [dict create]
set group_through [dict create 0 0 1 0 2 0 3 0]
foreach column {0 1 2 3} {
  dict set group_place $column [list [expr {[lindex $columns $column] + [to_dbu 3.0]}] $spine_y]
}
set next_group 4
set port_groups [dict create]
foreach iterm $registers {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  set inst [$iterm getInst]
  set group $column
  set port_group [expr {[string match u_intake.* [$inst getName]] ? "intake" : \
    ([string match result_* [$inst getName]] ? "result" : "")}]
  if {$port_group ne "" && ![regexp {^ICG} [[$inst getMaster] getName]]} {
    if {![dict exists $port_groups $port_group]} {
      dict set port_groups $port_group $next_group
      dict set group_column $next_group [expr {$port_group eq "intake" ? 0 : 3}]
      dict set group_through $next_group 0
      incr next_group
    }
    set group [dict get $port_groups $port_group]
  } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk ne "NULL" && [llength [$gclk getITerms]] > 64} {
      set group $next_group
      incr next_group
      dict set group_column $group $column
      dict set group_place $group [$inst getLocation]
      dict set group_through $group 1
    }
  }
  dict lappend groups $group $iterm
}
dict for {port_group group} $port_groups {
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $groups $group] {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $groups $group]]
  dict set group_place $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# DELAY CHAINS
# A chain runs from the group's column buffer to the group's tap net, beside the column buffer or the gate.
# build_chain replaces a group's chain by one of the given length, its buffers in neighbouring rows.
set chain_length [dict create]
set tap_nets [dict create]
proc build_chain {group length} {
  global block chain_master column_nets group_column group_place
  set index 0
  while {[set old [$block findInst clock_chain_${group}_$index]] ne "NULL"} {
    set old_net [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    if {$old_net ne "NULL"} {
      odb::dbNet_destroy $old_net
    }
    incr index
  }
  set net [lindex $column_nets [dict get $group_column $group]]
  lassign [dict get $group_place $group] x y0
  for {set i 0} {$i < $length} {incr i} {
    set y [expr {$y0 + [::to_dbu [expr {0.27 * (($i % 2) ? -($i / 2 + 1) : ($i / 2 + 1))}]]}]
    set net [new_buffer clock_chain_${group}_$i $chain_master $x $y $net]
  }
  return $net
}

set register_tap_nets {}
dict for {group sinks} $groups {
  if {[llength $sinks] == 0} {
    continue
  }
  set length 6
  set chain_end [build_chain $group $length]
  dict set chain_length $group $length
  set tap [odb::dbNet_create $block clock_tap_$group]
  $tap setSigType CLOCK
  set last [$block findInst clock_chain_${group}_[expr {$length - 1}]]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $chain_end
  [$last findITerm Y] connect $tap
  foreach iterm $sinks {
    $iterm connect $tap
  }
  dict set tap_nets $group $tap
  if {![dict get $group_through $group]} {
    lappend register_tap_nets [$tap getName]
  }
}

# Nets behind the clock gates, and the ring clock, get trees of their own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]

# TREE BELOW THE TAPS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join [concat $register_tap_nets $gated_nets [list [$ring_net getName]]] " "] \
  -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets

# BALANCE
# The slow clock drivers get their larger cells first, so that the balance sees the tree as it stays.
source flow/trunk_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $build/reports/trunk.txt w]
puts $report [format "bank register insertion at SS %.1f ps (from %s)" $bank_insertion $bank_report]
set clock_result [upsize_slow_clock_drivers $block {core_clk ring_clk} 54.0 ""]
puts $report [format "clock repair: worst slew %.1f ps at SS, %d drivers resized, %d nets left over" \
  [dict get $clock_result worst] [llength [dict get $clock_result resized]] [llength [dict get $clock_result left]]]
puts $report [join [concat [dict get $clock_result resized] [dict get $clock_result left]] \n]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  lassign [balance_round $block $banks $bank_insertion] lines changed
  puts $report "round $round: [join $lines \n]"
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
puts $report [join [balance_summary $block] \n]
close $report
puts [exec cat $build/reports/trunk.txt]
