# Balance of the top's register groups against the banks, run by flow/top_trunk.tcl after the tree and again by
# flow/eco.tcl on the extracted route. Each group of top registers hangs behind a delay chain of buffers named
# clock_chain_GROUP_INDEX, whose last buffer drives the group's tree. A chain is lengthened or shortened so that
# the group's mean clock arrival meets the bank pins' mean arrival plus the bank's own register insertion.

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Register clock pins below a net, through buffers and, unless told otherwise, clock gates.
proc clock_tree_below {net {through_gates 1}} {
  set queue [list $net]
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        if {$through_gates && [[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Chain lengths by group, read from the cell names.
proc chain_lengths {block} {
  set lengths [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_chain_(\d+)_(\d+)$} [$inst getName] -> group index]} {
      if {![dict exists $lengths $group] || [dict get $lengths $group] < $index + 1} {
        dict set lengths $group [expr {$index + 1}]
      }
    }
  }
  return $lengths
}

proc chain_cell {block group index} {
  set inst [$block findInst clock_chain_${group}_$index]
  if {$inst eq "NULL"} {
    error "clock_chain_${group}_$index not found"
  }
  return $inst
}

# A group behind a gate reaches no register before the gate.
proc group_through {net} {
  return [expr {[llength [clock_tree_below $net 0]] == 0}]
}

# The key pins' budget has no minimum delay and counts from the registers' mean, so the intake registers are
# clocked 20 ps ahead of the mean. Clocked 17.5 ps after it, they took 378 ps of hold buffers on each key input
# at the global route of run 016. Sign-off holds them within 50 ps of the mean.
proc group_offset {net} {
  foreach iterm [clock_tree_below $net] {
    if {![string match u_intake.* [[$iterm getInst] getName]]} {
      return 0.0
    }
  }
  return -20.0
}

# A group's mean counts every register below its chain, behind the small gates too, since the port budgets count
# from the mean of every register.
proc group_mean {net} {
  set values {}
  foreach iterm [clock_tree_below $net] {
    lappend values [pin_arrival $iterm]
  }
  if {[llength $values] == 0} {
    error "no registers below [$net getName]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A chain is cut back from its end, or grows beside its last buffer in neighbouring rows, since the tree builder
# may have drawn that buffer toward the group's registers. The last buffer, which the clock repair may have sized
# up for the group's tree, keeps its cell at the new end of the chain. A gate's chain can go altogether, which
# hangs the gate on its column buffer.
proc resize_chain {block group length wanted} {
  set first [chain_cell $block $group 0]
  set last [chain_cell $block $group [expr {$length - 1}]]
  set tap [[$last findITerm Y] getNet]
  set last_master [$last getMaster]
  if {[$last_master getName] ne [[$first getMaster] getName]} {
    $last swapMaster [$first getMaster]
  }
  if {$wanted == 0} {
    set input [[$first findITerm A] getNet]
    foreach iterm [$tap getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
      set inst [chain_cell $block $group $index]
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    return
  }
  if {$wanted < $length} {
    for {set index [expr {$length - 1}]} {$index >= $wanted} {incr index -1} {
      set inst [chain_cell $block $group $index]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$index > $wanted} {
        odb::dbNet_destroy $input
      } else {
        set end $input
      }
    }
    set new_last [chain_cell $block $group [expr {$wanted - 1}]]
    [$new_last findITerm Y] disconnect
    odb::dbNet_destroy $end
    [$new_last findITerm Y] connect $tap
    $new_last swapMaster $last_master
    return
  }
  lassign [$last getLocation] x y
  set master [$first getMaster]
  [$last findITerm Y] disconnect
  set net [odb::dbNet_create $block clock_chain_${group}_[expr {$length - 1}]_net]
  $net setSigType CLOCK
  [$last findITerm Y] connect $net
  for {set index $length} {$index < $wanted} {incr index} {
    set inst [odb::dbInst_create $block $master clock_chain_${group}_$index]
    [$inst findITerm A] connect $net
    set offset [expr {round(270 * (($index % 2) ? -($index / 2 + 1) : ($index / 2 + 1)))}]
    $inst setLocation $x [expr {$y + $offset}]
    $inst setPlacementStatus PLACED
    if {$index < $wanted - 1} {
      set net [odb::dbNet_create $block clock_chain_${group}_${index}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
    } else {
      [$inst findITerm Y] connect $tap
      $inst swapMaster $last_master
    }
  }
}

# One round: every group's chain is set from its measured mean and its measured delay a buffer. Returns the lines
# of the report and whether any chain changed.
proc balance_round {block bank_pins bank_insertion} {
  set bank_arrivals {}
  foreach iterm $bank_pins {
    lappend bank_arrivals [pin_arrival $iterm]
  }
  set bank_mean [expr {[tcl::mathop::+ {*}$bank_arrivals] / [llength $bank_arrivals]}]
  set target [expr {$bank_mean + $bank_insertion}]
  set lines [list [format "bank pins %.1f to %.1f ps, target %.1f ps" \
    [tcl::mathfunc::min {*}$bank_arrivals] [tcl::mathfunc::max {*}$bank_arrivals] $target]]
  set changed 0
  dict for {group length} [chain_lengths $block] {
    set first [chain_cell $block $group 0]
    set last [chain_cell $block $group [expr {$length - 1}]]
    set tap [[$last findITerm Y] getNet]
    set mean [group_mean $tap]
    set step [expr {([pin_arrival [$last findITerm Y]] - [pin_arrival [$first findITerm A]]) / $length}]
    set shortest [group_through $tap]
    set offset [group_offset $tap]
    set wanted [expr {max(1 - $shortest, $length + round(($target + $offset - $mean) / $step))}]
    lappend lines [format "  group %d: %d registers, mean %.1f ps, offset %.1f ps, chain %d x %.1f ps, wanted %d" \
      $group [llength [clock_tree_below $tap]] $mean $offset $length $step $wanted]
    if {$wanted != $length} {
      resize_chain $block $group $length $wanted
      set changed 1
    }
  }
  return [list $lines $changed $target]
}

# Bank clock pins: the pins of the hardened blocks on the column nets.
proc bank_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match clock_column_* [$net getName]]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] != 8} {
    error "found [llength $pins] bank clock pins on the column nets, not 8"
  }
  return $pins
}

proc read_bank_insertion {report} {
  if {![file readable $report]} {
    error "no bank tree report $report"
  }
  foreach line [split [exec cat $report] "\n"] {
    if {[regexp {^core_clk registers +\d+ pins, insertion [0-9.]+ to [0-9.]+ ps, mean ([0-9.]+) ps} $line -> mean]} {
      return $mean
    }
  }
  error "no register insertion line in $report"
}

proc balance_summary {block} {
  set lines {}
  set means {}
  dict for {group length} [chain_lengths $block] {
    set tap [[[chain_cell $block $group [expr {$length - 1}]] findITerm Y] getNet]
    set mean [group_mean $tap]
    lappend lines [format "group %d final: chain %d, %d registers, mean %.1f ps" $group $length \
      [llength [clock_tree_below $tap]] $mean]
  }
  return $lines
}
