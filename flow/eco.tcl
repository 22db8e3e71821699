# ECO on the routed database: the last repairs on extracted parasitics, and the layout routed again where cells changed.
#
# Repair before routing works on estimated wires. On the routed layout of run 011 two bank clock pins read 88 ps of
# slew at TT against the 60 ps limit, and on the routed top of run 013 hold at FF missed by 17.7 ps and long spine
# wires had up to 449 ps of slew against 320 ps. This stage reads the routed layout's extraction (flow/extract.tcl)
# and the SDC at SS, TT and FF, and then
#   - mends each clock net whose register or macro clock pins see more than 54 ps of slew at TT (flow/clock_tree.tcl);
#   - repairs slew, capacitance and fanout with the routed wires;
#   - repairs hold at every corner with the flow's 6 ps margin, and setup at SS;
#   - legalizes the new and resized cells and, if any cell changed, routes every signal net again along its
#     guides, which global routing has updated for the changed nets. Routing only the changed nets was tried
#     first (run 014): each pass of the detailed router still took as long as over the whole bank, and three
#     passes left a short against a net that had lost its guides.
# Inputs: BUILD_DIR/6_5_route.odb and its extraction 6_5_route.spef. Outputs: BUILD_DIR/6_6_eco.odb and reports/eco_*.txt.
# ECO_ROUND=2 runs a second round on 6_6_eco.odb and its extraction into 6_7_eco.odb and reports/eco2_*.txt.
#
# The second round begins with a clock pass (flow/clock_regroup.tcl): the clock-pin slew repair, and the port
# registers that are clocked over 40 ps after their mean moved to a nearer leaf of the tree. Its cells are legalized
# with every other cell held in place, and the clock nets that it changed are routed globally in an incremental
# session whose signal layers are the clock layers; the incremental router otherwise puts a changed clock net on
# the signal layers (run 018: 109 um of M2 on a copy-clock leaf, 98.7 ps of slew at TT). The repairs follow in a
# session of their own, with the registers' sizes and every earlier cell's place held, so that no clock net
# changes there.

set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
# ROUNDS
# Routing every net again moves wires that the first round had timed: run 018 came out of it with -26.6 ps on a
# formatter path that the round read as met. The second round keeps the balance and the key inputs as they are,
# repairs setup with a margin for that movement, and routes again only the nets that it changed.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set source 6_5_route
  set target 6_6_eco
  set prefix eco
  set setup_margin 0
} else {
  set source 6_6_eco
  set target 6_7_eco
  set prefix eco2
  set setup_margin 10
}
read_db $build/$source.odb
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/clock_tree.tcl
if {$round > 1} {
  source flow/clock_regroup.tcl
}
set block [ord::get_db_block]
# Repair buffers on a wire across a bank can land 90 um from the nearest row at the top (run 016).
set placement_reach [expr {$design eq "pce_top" ? {-max_displacement {100 100}} : {}}]

# Setup is repaired in the functional mode as sign-off reads it, with scan_en held at 0. Left free, scan_en's
# 100 ps budget into every bank read -450 ps and took the repair's effort (run 016). Hold is repaired with it free.
proc repair_setup {} {
  if {$::design eq "pce_top"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100
  if {$::design eq "pce_top"} {
    unset_case_analysis [get_ports scan_en]
  }
}
if {"TT" ni $corners} {
  error "the ECO needs the TT corner for the clock slew limit, and has only $corners"
}

# SETTINGS AS IN THE REPAIR STAGES
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
if {$design eq "pce_bank"} {
  set signal_layers M2-M6
  set clock_layers M4-M6
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M5
  set wire_limit {}
} else {
  set signal_layers M2-M7
  set clock_layers M5-M7
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_wire_rc -clock -layer M6
  set wire_limit {-max_wire_length 120}
  # The incremental global route of the changed nets uses the layer shares of flow/global_route.tcl.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.7
  set_global_routing_layer_adjustment M3 0.6
  # The repair stages hold the hand-built trunk and chains; they are released here for the clock repair and
  # the balance, and held again before the repairs below.
  set trunk_patterns {clock_trunk_* clock_branch_* clock_column_* clock_chain_*}
  unset_dont_touch [get_nets -quiet $trunk_patterns]
  unset_dont_touch [get_cells -quiet $trunk_patterns]
}

# EXTRACTED PARASITICS AND CONSTRAINTS
# flow/extract.tcl extracts the routed layout in a session of its own.
foreach corner $corners {
  read_spef -corner $corner $build/$source.spef
}
set ::clock_tree_built 1
read_sdc sdc/$design.func.sdc
set_propagated_clock [all_clocks]
# The SDC sets port loads after the parasitics, which leaves the port nets mistimed until they are read again.
foreach corner $corners {
  read_spef -corner $corner $build/$source.spef
}

proc worst_slack {corner side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc slack_lines {label} {
  set lines {}
  foreach corner $::corners {
    lappend lines [format "%s: %s worst setup %.1f ps, worst hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  return $lines
}

# Signal nets with two pins or more and no wire.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets]
set summary [slack_lines "routed"]

# CELLS BEFORE THE ECO
# Cells and their places before any change, so that the nets to route again can be found afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# KEY INPUT HOLD BUFFERS
# The hold buffers on the key inputs were sized while the intake registers were clocked after the registers'
# mean. The balance below clocks them ahead of it, so the buffers come out and the hold repair puts back what is
# still needed. They come out before incremental routing starts, which stops on a removed buffer (GRT-0703), and
# the nets that they joined are touched inside it, so that global routing gives them new guides.
set key_holds {}
set key_nets {}
if {$design eq "pce_top" && $round == 1} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^key_(data|tag)} [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            continue
          }
          set output [$inst findITerm Y]
          if {[regexp {^HB} [$master getName]]} {
            lappend key_holds [$inst getName]
            lappend key_nets [$net getName] [[$output getNet] getName]
          }
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set nets $next
    }
  }
  set key_holds [lsort -unique $key_holds]
  if {[llength $key_holds]} {
    remove_buffers {*}$key_holds
  }
  lappend summary "hold buffers taken off the key inputs: [llength $key_holds]"
}

# Cells that changed since the ECO began, and the nets on their pins.
proc changed_cells {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
        continue
      }
    }
    lappend changed $inst
  }
  return $changed
}
proc cell_nets {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Legalizes the new and resized cells with every other cell held where it stands, so that no other cell moves and
# no other net changes.
proc legalize_new_cells {block before reach} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$reach
  set_placement_padding -global -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The clock pass's incremental session routes on the clock layers alone; the other nets' use of the lower layers
# then reads as congestion, which this session allows.
if {$round > 1} {
  set_routing_layers -signal $clock_layers -clock $clock_layers
  grt::set_allow_congestion 1
}
global_route -start_incremental
foreach name [lsort -unique $key_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# CLOCK SLEW AT TT
# Sign-off reads the clock pins of registers and macros at TT against 60 ps. A driver whose sinks see more than
# 54 ps (the limit less 10%) gets the next larger cell of its kind, in place.
set clock_result [upsize_slow_clock_drivers $block {core_clk ring_clk} 54.0 TT]
lappend summary [format "clock pins at TT: %d, worst slew %.1f ps before the ECO; %d drivers resized, %d nets left over" \
  [dict get $clock_result pins] [dict get $clock_result worst] [llength [dict get $clock_result resized]] \
  [llength [dict get $clock_result left]]]
lappend summary {*}[dict get $clock_result resized] {*}[dict get $clock_result left]

# CLOCK PASS OF THE SECOND ROUND
set regrouped_nets {}
if {$round > 1} {
  lassign [regroup_late_port_registers $block core_clk 40.0 40.0 100.0 45.0 $before] regroup_lines regrouped_nets
  lappend summary "port registers of core_clk at SS, before the clock pass:" {*}$regroup_lines
  legalize_new_cells $block $before $placement_reach
  set clock_pass_nets [lsort -unique [concat [cell_nets [changed_cells $block $before]] $regrouped_nets]]
  set clock_pass_clock 0
  foreach name $clock_pass_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_pass_clock
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${prefix}_clock_congestion.rpt
  grt::set_allow_congestion 0
  set_routing_layers -signal $signal_layers -clock $clock_layers
  lappend summary "clock pass: [llength $clock_pass_nets] nets routed again on $clock_layers, $clock_pass_clock of them clock nets"
  # The repairs keep the registers' sizes, so that no register's clock net changes after this pass.
  set held_registers {}
  foreach port {core_clk ring_clk} {
    if {[$block findBTerm $port] eq "NULL"} {
      continue
    }
    foreach iterm [dict get [clock_tree $block $port] sinks] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend held_registers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $held_registers]
  global_route -start_incremental
}

# TRUNK BALANCE
# The last clock step at the top: each register group's chain is set once more on the extracted route, after the
# clock repair above, against the bank pins' arrival plus the bank's insertion.
if {$design eq "pce_top" && $round == 1} {
  source flow/trunk_balance.tcl
  set bank_insertion [read_bank_insertion $::env(BANK_DIR)/reports/final_clock.txt]
  lassign [balance_round $block [bank_clock_pins $block] $bank_insertion] lines changed
  lappend summary "trunk balance on the extraction, bank insertion $bank_insertion ps:" {*}$lines
  # New chain buffers join the supplies before the trunk is held again, since a held cell takes no connection.
  global_connect
  set_dont_touch [get_nets -quiet $trunk_patterns]
  set_dont_touch [get_cells -quiet $trunk_patterns]

}

# ELECTRICAL, HOLD AND SETUP REPAIR
# repair_design runs only where the timer reads a slew, capacitance or fanout violation on the extraction: run on
# the bank's clean route of run 014, it found a slew violation of its own on a net that the timer passed, and its
# two buffers would have cost a full detailed route.
with_output_to_variable electrical_report {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set electrical [regexp -all {VIOLATED} $electrical_report]
lappend summary "electrical violations on the extraction: $electrical"
if {$electrical} {
  repair_design {*}$wire_limit
}
repair_setup
unset_dont_use {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -allow_setup_violations -max_buffer_percent 10
set_dont_use {HB*xp67_ASAP7_75t_*}
if {$round > 1} {
  unset_dont_touch [get_cells $held_registers]
  legalize_new_cells $block $before $placement_reach
} else {
  set_placement_padding -global -left 1 -right 1
  detailed_placement {*}$placement_reach
  set_placement_padding -global -left 0 -right 0
  check_placement -verbose
}

# NETS TO ROUTE AGAIN
# A net is routed again if a cell on it is new, resized, moved or removed; clock drivers resized above count too.
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set removed_cells 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
    foreach net [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
foreach net $regrouped_nets {
  dict set touched $net 1
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
lappend summary "cells new, resized or moved: $changed_cells; removed: $removed_cells; nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt

# Where anything changed, every signal net is routed again in detail along its guides. Routing only the changed
# nets, with the guides of the others taken off, left a short between a new net and a clock net that the router
# could not move (run 014), and each of its passes took as long as a pass over the whole bank.
if {$rerouted && $round == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# SUPPLY CHECK
global_connect
set unconnected 0
set unconnected_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      lappend unconnected_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins unconnected: [lrange $unconnected_pins 0 9]"
}

# DETAILED ROUTE
# Nothing is routed when no cell changed.
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  return [llength [regexp -all -inline -line {^violation type} [exec cat $file]]]
}
file delete -force $reports/${prefix}_drc.rpt
if {$rerouted} {
  # In the second round the other nets keep their wires. Where the router stops on a pin that it cannot reach or
  # leaves violations, every signal net is routed again along its guides, as in the first round.
  set failed [catch {detailed_route -output_drc $reports/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set violations [expr {$failed ? -1 : [router_violations $reports/${prefix}_drc.rpt]}]
  if {$round > 1 && $violations != 0} {
    lappend summary [expr {$failed ? "incremental route stopped: $message" : "incremental route left $violations violations"}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set failed [catch {detailed_route -output_drc $reports/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set violations [expr {$failed ? -1 : [router_violations $reports/${prefix}_drc.rpt]}]
  }
  if {$failed} {
    error "detailed route stopped: $message"
  }
  lappend summary "router violations $violations"
} else {
  lappend summary "no net to route again"
}
set unrouted [unrouted_nets]
lappend summary "signal nets without wires: $unrouted after the ECO, $unrouted_before before it"

set file [open $reports/${prefix}_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
if {$unrouted > $unrouted_before} {
  error "[expr {$unrouted - $unrouted_before}] more signal nets without wires than before the ECO"
}

write_db $build/$target.odb
