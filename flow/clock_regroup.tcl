# Clock clean-up of the second ECO round: port registers that the clock repair left late go back into the port
# registers' balance.
#
# Sourced by flow/eco.tcl after flow/clock_tree.tcl, in a session with the SDC, the extraction and every corner
# loaded. The caller legalizes.

# REGISTERS ON PORT PATHS
# Sign-off holds the registers on port paths to within 50 ps of their mean clock arrival at every corner. These
# are the registers whose data or scan data input an input port reaches, or that reach an output port, through
# logic alone, found by walking the netlist from the ports; this gives sign-off's count of run 018 (183 on
# core_clk, with the first register of a scan chain among them). The clock ports and scan_en, which the functional
# mode holds at 0, start no walk; registers end it, and hardened blocks too, which are not counted, since their
# pins carry no register of this level.
proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}
proc port_path_registers {block clock_ports} {
  set registers [dict create]
  # Forward from the inputs.
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni [concat $clock_ports scan_en]
        && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_register $master]} {
        if {[[$iterm getMTerm] getName] in {D SI}} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # Backward from the outputs.
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_register $master]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# The gating domain of each net of a clock port's tree: the clock gate that it lies behind, or "" for the
# ungated tree. A register may move only to a leaf of its own domain.
proc clock_domains {block port} {
  set domains [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if {[dict exists $domains [$net getName]]} {
      continue
    }
    dict set domains [$net getName] $domain
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        continue
      }
      set next [expr {[regexp {^ICG} $master] ? [$inst getName] : $domain}]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $domains
}

# The latest arrival of the rising clock at an instance pin, over the loaded corners, in ps.
proc rise_arrival {inst_name pin_name} {
  set value [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $inst_name/$pin_name: $value"
  }
  return $value
}

# LATE PORT REGISTERS
# A register that the clock repair moved behind a buffer of its own is clocked that buffer's delay after the
# others: in run 018 u_formatter.format_depth_reg sat 88 um from the buffer that served seven registers of its
# first leaf, and was clocked 61.4 ps after the port registers' mean at SS. A port register that is clocked more
# than $late ps after the mean moves to the nearest net of the tree behind the same clock gate (or none) that has a
# sink pin within $reach um of it where the clock arrives between $late ps before the mean and $late/2 ps after it,
# with less than $slew_room ps of slew at TT: the register then joins the wire where it already passes. In run 018
# every leaf of format_depth_reg's domain lay 82 um or more away, while the net one level up passed 14 um from it
# on its way to another leaf, with 93 ps of slew at TT there. Failing that, a register behind a clock repair buffer
# goes back to the net that feeds the buffer, within $back_reach um, on the same terms: it then loses the buffer's
# delay, and the net, which the repair left with no register on it, takes the wire. A net takes three such
# registers at most, and only nets driven by buffers that were on the extracted layout ($before holds their names)
# count; the hand-built trunk and chains do not. Returns the lines of a report and the names of the nets that lost
# or gained a register.
proc regroup_late_port_registers {block port late reach back_reach slew_room before} {
  set tree [clock_tree $block $port]
  set domains [clock_domains $block $port]
  set trunk {^clock_(trunk|branch|column|chain)_}
  set sink_net [dict create]
  foreach iterm [dict get $tree sinks] {
    dict set sink_net [[$iterm getInst] getName] [[$iterm getNet] getName]
  }
  set port_registers {}
  foreach name [port_path_registers $block {core_clk ring_clk}] {
    if {[dict exists $sink_net $name]} {
      lappend port_registers $name
    }
  }
  if {[llength $port_registers] == 0} {
    error "$port: no port registers found"
  }
  set arrivals [dict create]
  foreach name $port_registers {
    if {[[$block findInst $name] findITerm CLK] eq "NULL"} {
      error "port register $name has no CLK pin"
    }
    dict set arrivals $name [rise_arrival $name CLK]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set lines [list [format "%s: %d port registers, mean clock arrival %.1f ps, from %.1f to %.1f ps" $port \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]]

  # Nets of the tree that may take a register: driven by a buffer that was on the extracted layout, off the
  # trunk and chains.
  set candidates {}
  foreach cell [dict get $tree cells] {
    if {[regexp $trunk [$cell getName]] || ![regexp {^BUF} [[$cell getMaster] getName]]
        || ![dict exists $before [$cell getName]]} {
      continue
    }
    set net [[$cell findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend candidates $net
    }
  }

  set changed_nets {}
  set taken [dict create]
  dict for {name arrival} $arrivals {
    if {$arrival <= $mean + $late} {
      continue
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    set current [$iterm getNet]
    lassign [$inst getLocation] x y
    # The nearest sink pin of each candidate net within reach, nearest first.
    set near {}
    foreach net $candidates {
      if {[$net getName] eq [$current getName] || [dict get $domains [$net getName]] ne [dict get $domains [$current getName]]
          || ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3)} {
        continue
      }
      set nearest ""
      foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT" || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        lassign [[$sink getInst] getLocation] sx sy
        set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
        if {$distance <= $reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
          set nearest [list $sink $distance]
        }
      }
      if {$nearest ne ""} {
        lappend near [list $net {*}$nearest]
      }
    }
    set best ""
    foreach entry [lsort -real -index 2 $near] {
      lassign $entry net sink distance
      set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      set sink_arrival [rise_arrival [[$sink getInst] getName] [[$sink getMTerm] getName]]
      set sink_slew [pin_slew [get_pins $sink_name] TT]
      if {$sink_arrival >= $mean - $late && $sink_arrival <= $mean + $late / 2 && $sink_slew <= $slew_room} {
        set best [list $net $sink_name $distance $sink_arrival $sink_slew]
        break
      }
    }
    # Back to the net that feeds its clock repair buffer, which then no longer carries the buffer's delay.
    set output [$current getFirstOutput]
    set driver [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
    if {$best eq "" && $driver ne "NULL" && [string match clock_slew_buffer_* [$driver getName]]
        && [dict exists $before [$driver getName]]} {
      set input [$driver findITerm A]
      set net [$input getNet]
      lassign [$driver getLocation] sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
      set sink_name "[$driver getName]/A"
      set sink_arrival [rise_arrival [$driver getName] A]
      set sink_slew [pin_slew [get_pins $sink_name] TT]
      if {$distance <= $back_reach && $sink_arrival >= $mean - $late && $sink_arrival <= $mean + $late / 2
          && $sink_slew <= $slew_room} {
        set best [list $net $sink_name $distance $sink_arrival $sink_slew]
      }
    }
    if {$best eq ""} {
      lappend lines [format "  %s at %.1f ps (%.1f over the mean) on %s: no net within %.0f um" $name $arrival \
        [expr {$arrival - $mean}] [$current getName] $reach]
      continue
    }
    lassign $best net sink_name distance sink_arrival sink_slew
    lappend changed_nets [$current getName] [$net getName]
    dict incr taken [$net getName]
    $iterm disconnect
    $iterm connect $net
    lappend lines [format "  %s at %.1f ps (%.1f over the mean) moved from %s to %s, %.1f um from its pin %s (%.1f ps, %.1f ps of slew at TT)" \
      $name $arrival [expr {$arrival - $mean}] [$current getName] [$net getName] $distance $sink_name $sink_arrival \
      $sink_slew]
  }
  return [list $lines $changed_nets]
}
