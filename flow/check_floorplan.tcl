set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_place.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/reports/check_floorplan.txt"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}
set misses 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name ok text} {
  lappend ::lines [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "MISS"}] $name $text]
  if {!$ok} {
    incr ::misses
  }
}

# TARGETS
# Utilization is the specification's 54% for the bank, set from the scan netlist at the floorplan. Repair
# buffers may add up to one point by placement.
if {$design eq "pce_bank"} {
  set utilization_target 54.0
  set utilization_tolerance 1.0
  set top_layer M6
  set chains_expected 2
  set halo 1.0
} else {
  set utilization_target ""
  set top_layer M7
  set chains_expected 3
  set halo 1.0
}

# UTILIZATION
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($macro_area + $tap_area + $cell_area) / $core_area}]
set text [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2)" $utilization $cell_area $tap_area $macro_area $core_area]
if {$utilization_target eq ""} {
  verdict utilization 1 "$text, no target"
} else {
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "$text, target $utilization_target +- $utilization_tolerance"
}

# KEEP-OUTS
# No row and no standard cell may lie within the halo of a macro.
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      lappend intruders "row [$row getName] in the halo of [$inst getName]"
    }
  }
}
verdict keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $macros] macros, halo $halo um, [llength $intruders] rows inside[expr {[llength $intruders] ? ": [lindex $intruders 0]" : ""}]"

# MACRO ORIENTATION
proc by_name {insts} {
  set pairs {}
  foreach inst $insts {
    lappend pairs [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $pairs] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set wrong {}
if {$design eq "pce_bank"} {
  set node {}
  set rule {}
  set key {}
  foreach inst [by_name $macros] {
    switch -glob -nocase -- [$inst getName] {
      *node* { lappend node $inst }
      *rule* { lappend rule $inst }
      default { lappend key $inst }
    }
  }
  set planned {}
  foreach inst $node orient {MY R0} {
    lappend planned $inst $orient
  }
  foreach inst $key orient {MY R0} {
    lappend planned $inst $orient
  }
  set index 0
  foreach inst $rule {
    lappend planned $inst [expr {$index % 2 ? "R0" : "MY"}]
    incr index
  }
  foreach {inst orient} $planned {
    if {$inst eq "" || [$inst getOrient] ne $orient} {
      lappend wrong "[expr {$inst eq "" ? "missing macro" : [$inst getName]}] [expr {$inst eq "" ? "" : [$inst getOrient]}] (planned $orient)"
    }
  }
  # Rule macros stand along the far edge, node macros along the pin edge.
  foreach inst $rule {
    if {[[$inst getBBox] yMin] - [$core yMin] >= 270} {
      lappend wrong "[$inst getName] is not flush with the south core edge"
    }
  }
  foreach inst $node {
    if {[[$inst getBBox] yMin] <= [$core yMin] + ([$core dy] / 2)} {
      lappend wrong "[$inst getName] is not in the north half"
    }
  }
} else {
  set spine_y [expr {[$core yMin] + [$core dy] / 2}]
  set previous ""
  foreach number {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_bank$number]
    if {$inst eq "NULL"} {
      lappend wrong "u_bank$number missing"
      continue
    }
    set north [expr {$number < 4}]
    set orient [expr {$north ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orient} {
      lappend wrong "u_bank$number [$inst getOrient] (planned $orient)"
    }
    set box [$inst getBBox]
    if {$north != ([$box yMin] > $spine_y)} {
      lappend wrong "u_bank$number is in the wrong row"
    }
    if {$number % 4 && $previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
      lappend wrong "u_bank$number is not east of u_bank[expr {$number - 1}]"
    }
    set previous $inst
  }
}
verdict orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros[expr {[llength $wrong] ? ": [join $wrong {; }]" : " as planned"}]"

# PIN SIDES
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set found [side $bterm]
  if {$design eq "pce_bank"} {
    set planned north
    set inside 1
  } else {
    # Keys and results at the spine, the ring within the west column, clocks, resets and scan on the west edge.
    set spine_low [expr {[$core yMin] + ([$core dy] - 40000) / 2}]
    set spine_high [expr {$spine_low + 40000}]
    set column_east [expr {[$core xMin] + 40000}]
    switch -glob -- $name {
      key_* { set planned west; set inside [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}] }
      result_* { set planned east; set inside [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}] }
      ring_in_* - ring_out_* { set planned north; set inside [expr {[$box xMax] <= $column_east}] }
      default { set planned west; set inside 1 }
    }
  }
  if {$found ne $planned || !$inside} {
    lappend misplaced "$name on $found (planned $planned[expr {$inside ? "" : ", outside its range"}])"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "$pins pins[expr {[llength $misplaced] ? ", [llength $misplaced] misplaced: [join [lrange $misplaced 0 4] {; }]" : " on their planned sides"}]"

# ROUTING LAYERS
# The flow records its highest routing layer in the database, and no pin may lie above it.
set highest [$block getMaxRoutingLayer]
set planned_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $planned_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
set highest_name [expr {$highest > 0 ? [[$tech findRoutingLayer $highest] getName] : "unset"}]
verdict layers [expr {$highest == $planned_level && [llength $above] == 0}] \
  "signal routing M1-$highest_name (planned M1-$top_layer), [llength $above] pins above it"

# SCAN CHAINS
# A chain starts at a scan input and reaches a scan flop's SI through buffers only. At the top, the inputs
# wired to a bank's scan inputs are counted apart, since the bank's own check judges its chains.
proc scan_reach {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return flop
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return bank
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [scan_reach [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set chains 0
set bank_ports 0
set scan_inputs 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_inputs
    switch [scan_reach [$bterm getNet] 0] {
      flop { incr chains }
      bank { incr bank_ports }
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$design eq "pce_top"} {
  verdict bank-scan [expr {$bank_ports == 16}] "$bank_ports scan inputs wired to bank scan inputs (planned 16)"
}
if {$chains == 0} {
  verdict chains 0 "not yet stitched: $scan_flops scan flops, no scan input reaches a scan flop (planned $chains_expected)"
} else {
  verdict chains [expr {$chains == $chains_expected}] "$chains chains over $scan_flops scan flops (planned $chains_expected)"
}

# VERDICT
set file [open $report_file w]
puts $file "$design floorplan and scan targets, $database"
puts $file [join $lines \n]
puts $file "$misses misses"
close $file
puts [exec cat $report_file]
if {$misses} {
  error "$misses floorplan or scan targets missed"
}
