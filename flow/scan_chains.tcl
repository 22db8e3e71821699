set build $::env(BUILD_DIR)
set design $::env(DESIGN)
read_db $build/5_place.odb
source flow/libraries.tcl
source flow/clock_tree.tcl
set db [ord::get_db]
set block [ord::get_db_block]
# Repair buffers on a wire across a bank can land 90 um from the nearest row at the top (run 016).
set placement_reach [expr {$design eq "pce_top" ? {-max_displacement {100 100}} : {}}]
set dbu [$block getDbUnitsPerMicron]

# CHAINS BY CLOCK
# The bank has two chains of core_clk registers. The top's chains 0 to 15 run through the banks already, 16 and
# 17 take its own core_clk registers and 18 its ring_clk registers.
if {$design eq "pce_bank"} {
  set chain_clocks {0 core_clk 1 core_clk}
} else {
  set chain_clocks {16 core_clk 17 core_clk 18 ring_clk}
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

set domain [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  foreach sink [dict get [clock_tree $block $clock] sinks] {
    set inst [$sink getInst]
    if {[is_scan_flop $inst] && [[$sink getMTerm] getName] eq "CLK"} {
      dict set domain [$inst getName] $clock
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {![dict exists $domain [$inst getName]]} {
      error "scan flop [$inst getName] is on no clock tree of [lsort -unique [dict values $chain_clocks]]"
    }
    lappend flops $inst
  }
}

# SYNCHRONISER PAIRS
# A chain must not end on a synchroniser's first stage, so each first stage is followed in its chain by the
# register that its output feeds, its own second stage.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$output getNet]]
      }
    } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

set second_stage [dict create]
foreach inst $flops {
  if {[string match *first_stage* [$inst getName]]} {
    set next [lsort -unique [loads_through_buffers [[$inst findITerm QN] getNet]]]
    if {[llength $next] != 1} {
      error "synchroniser stage [$inst getName] feeds [llength $next] registers"
    }
    dict set second_stage [$inst getName] [lindex $next 0]
  }
}

# ORDER BY LOCATION
# A chain leaves its scan input, runs away from it along the longer side of its registers' box in one half, and
# comes back along the other half, so that it ends near its scan output. Within each half the registers are
# taken in bands 5 um wide, alternating direction.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts along across reverse band} {
  set keyed {}
  foreach inst $insts {
    set point [center $inst]
    set a [lindex $point $along]
    if {$reverse} {
      set a [expr {-$a}]
    }
    lappend keyed [list [expr {int(floor($a / double($band)))}] [lindex $point $across] $inst]
  }
  set ordered {}
  set forward 1
  set bands [dict create]
  foreach entry $keyed {
    dict lappend bands [lindex $entry 0] $entry
  }
  foreach index [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $index]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 2]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc order_chain {insts pin_point} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set along [expr {$width >= $height ? 0 : 1}]
  set across [expr {1 - $along}]
  set values [expr {$along == 0 ? $xs : $ys}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set pin_along [lindex $pin_point $along]
  set pin_near_high [expr {abs($pin_along - $low) > abs($pin_along - $high)}]

  # The half nearer the pins across the long side goes out, the other comes back.
  set sorted [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] $across] $inst}]]
  set middle [expr {[llength $sorted] / 2}]
  set near [lmap entry [lrange $sorted 0 [expr {$middle - 1}]] {lindex $entry 1}]
  set far [lmap entry [lrange $sorted $middle end] {lindex $entry 1}]
  if {[lindex $pin_point $across] >= [lindex [lindex $sorted $middle] 0]} {
    lassign [list $far $near] near far
  }
  set band [expr {5 * $::dbu}]
  set out [serpentine $near $along $across $pin_near_high $band]
  set back [serpentine $far $along $across [expr {!$pin_near_high}] $band]
  return [concat $out $back]
}

proc pin_point {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of one clock that fill two chains are split at the median x, and the western half goes to the chain
# whose scan input lies further west.
set second_stages [dict values $second_stage]
set chains [dict create]
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set numbers {}
  dict for {chain chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend numbers [list [lindex [pin_point "scan_in\[$chain\]"] 0] $chain]
    }
  }
  set numbers [lmap entry [lsort -integer -index 0 $numbers] {lindex $entry 1}]
  set members {}
  foreach inst $flops {
    if {[dict get $domain [$inst getName]] eq $clock && $inst ni $second_stages} {
      lappend members $inst
    }
  }
  set keyed [lsort -integer -index 0 [lmap inst $members {list [lindex [center $inst] 0] $inst}]]
  set count [llength $numbers]
  set size [expr {int(ceil([llength $keyed] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    set part [lmap entry [lrange $keyed [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] {lindex $entry 1}]
    set chain [lindex $numbers $i]
    set with_pairs {}
    foreach inst [order_chain $part [pin_point "scan_in\[$chain\]"]] {
      lappend with_pairs $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend with_pairs [dict get $second_stage [$inst getName]]
      }
    }
    dict set chains $chain $with_pairs
  }
}

set chained 0
dict for {chain members} $chains {
  incr chained [llength $members]
  if {[string match *first_stage* [[lindex $members end] getName]]} {
    error "chain $chain ends on the synchroniser stage [[lindex $members end] getName]"
  }
}
if {$chained != [llength $flops]} {
  error "chains hold $chained of [llength $flops] scan flops"
}

# STITCHING
# The scan inputs drive nothing yet and the scan outputs are tied low, so each gets a port buffer of its own. The
# ties that drove the outputs are removed.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc new_buffer {name input output point} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

proc clamp_into_core {point} {
  set core [$::block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

set ties_removed 0
dict for {chain members} $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    error "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }

  # Scan input
  set first_net [odb::dbNet_create $block scan_in_chain_$chain]
  new_buffer scan_in_buffer_$chain $in_net $first_net [clamp_into_core [pin_point "scan_in\[$chain\]"]]
  set previous $first_net
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
  }

  # Scan output
  set old_net [$out_port getNet]
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match TIE* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a single tie cell"
  }
  if {[llength [$old_net getITerms]] != 1} {
    error "the tie on scan_out\[$chain\] drives other pins"
  }
  odb::dbInst_destroy [lindex $drivers 0]
  incr ties_removed
  new_buffer scan_out_buffer_$chain $previous $old_net [clamp_into_core [pin_point "scan_out\[$chain\]"]]
}

# LEGALIZATION
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$placement_reach
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# CHAIN DESCRIPTION
# Each SDFH passes its state on from QN, so a chain of n registers delivers its input inverted n times. The top's
# chains 0 to 15 are the banks' own, two a bank.
set lines {}
if {$design eq "pce_top"} {
  set file [open $::env(BANK_DIR)/scan_chains.txt]
  set bank_chains {}
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
      dict set bank_chains $chain $length
    }
  }
  close $file
  if {[dict size $bank_chains] != 2} {
    error "the bank's chain description lists [dict size $bank_chains] chains"
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set length [dict get $bank_chains [expr {$chain % 2}]]
    lappend lines [format "%-5d %6d  %-8s u_bank%d" $chain $length [expr {$length % 2 ? "inverted" : "true"}] [expr {$chain / 2}]]
  }
}
set spans {}
dict for {chain members} $chains {
  set length [llength $members]
  lappend lines [format "%-5d %6d  %-8s %-9s %s -> %s" $chain $length [expr {$length % 2 ? "inverted" : "true"}] \
    [dict get $chain_clocks $chain] [[lindex $members 0] getName] [[lindex $members end] getName]]
  set span 0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    incr span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  lappend spans [format "chain %d: %.0f um between its registers" $chain [expr {$span / double($dbu)}]]
}
set file [open $build/scan_chains.txt w]
puts $file [join $lines \n]
close $file

set file [open $build/reports/scan_chains.txt w]
puts $file "scan flops [llength $flops], synchroniser pairs [dict size $second_stage], ties removed $ties_removed"
puts $file [join $lines \n]
puts $file [join $spans \n]
close $file
puts [exec cat $build/reports/scan_chains.txt]

write_db $build/6_1_scan_chains.odb
