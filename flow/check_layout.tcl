foreach name {DESIGN CHECK_DB CHECK_SDC CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set design $::env(DESIGN)
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
set mode [lindex [split [file tail $sdc] .] 1]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) :
  "build/checks/check_layout_${design}_${mode}_$corner.txt"}]
if {$stage ni {place cts}} {
  error "CHECK_STAGE is $stage, not place or cts"
}
foreach file [concat [list $::env(CHECK_DB) $sdc] $spef] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

read_db $::env(CHECK_DB)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lines {}
set misses 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name state text} {
  lappend ::lines [format "%-4s %-14s %s" $state $name $text]
  if {$state eq "MISS"} {
    incr ::misses
  }
}

proc pass_miss {ok} {
  return [expr {$ok ? "PASS" : "MISS"}]
}

# UTILIZATION
# Cells, taps and macros over the core, without fill and decap. The bank's target is the specification's 54%,
# with the one point that check_floorplan allows for repair buffers.
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($macro_area + $tap_area + $cell_area) / $core_area}]
set text [format "%.2f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2)" \
  $utilization $cell_area $tap_area $macro_area $core_area]
if {$design eq "pce_bank"} {
  verdict utilization [pass_miss [expr {abs($utilization - 54.0) <= 1.0}]] "$text, target 54 +- 1"
} else {
  verdict utilization INFO "$text, no target at the top"
}

# SLVT SHARE
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * $slvt_cells / $cells}]
verdict slvt [pass_miss [expr {$share <= 32.0}]] [format "%.1f%% (%d of %d cells), limit 32%%" $share $slvt_cells $cells]

# CHANNELS
if {$design eq "pce_top"} {
  set gaps {}
  set ok 1
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set west_inst [$block findInst u_bank$west]
      set east_inst [$block findInst u_bank$east]
      if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
        error "u_bank$west or u_bank$east is missing"
      }
      set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
      lappend gaps [format "%d-%d %.2f" $west $east $gap]
      if {$gap < 0 || $gap > 12.0} {
        set ok 0
      }
    }
  }
  verdict channels [pass_miss $ok] "[join $gaps {, }] um, limit 12"
  set spine {}
  foreach north {0 1 2 3} {
    set south [expr {$north + 4}]
    set width [um [expr {[[[$block findInst u_bank$north] getBBox] yMin] - [[[$block findInst u_bank$south] getBBox] yMax]}]]
    lappend spine [format "%d/%d %.2f" $north $south $width]
  }
  verdict spine INFO "[join $spine {, }] um between the rows"
} else {
  verdict channels N/A "no partitions inside pce_bank"
}

# TIMING SETUP
# The SDC holds scan_en by case analysis only in sign-off's modes, which these figures follow.
set ::env(SIGNOFF_MODE) $mode
if {$stage eq "cts"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimate of the parasitics"
}
set_propagated_clock [all_clocks]

# CLOCK SKEW AND INSERTION DELAY
if {$stage eq "place"} {
  verdict clock N/A "no clock tree before CTS"
} else {
  set tree [clock_tree $block core_clk]
  set buffers [llength [lsearch -all -regexp [lmap inst [dict get $tree cells] {[$inst getMaster] getName}] {^(BUF|INV|CKINV)}]]
  if {$buffers == 0} {
    verdict clock MISS "no buffer in the core_clk tree of a database after CTS"
  } else {
    # In shift mode scan_en holds every clock gate's SE at 1, and OpenSTA passes no edge through such a gate, so
    # the pins behind the gates have no arrival there. They are counted and named as such, not averaged.
    set registers {}
    set blocks {}
    set unclocked 0
    foreach iterm [dict get $tree sinks] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) == Inf} {
        incr unclocked
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend blocks $arrival
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $arrival
      }
    }
    if {[llength $registers] == 0} {
      error "no register clock pin with an arrival on the core_clk tree"
    }
    if {$unclocked} {
      verdict clock INFO "$unclocked clock pins of the core_clk tree have no arrival in mode $mode (behind clock gates whose SE is held at 1); the figures below leave them out"
    }
    set early [tcl::mathfunc::min {*}$registers]
    set late [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    verdict clock INFO [format "core_clk %d buffers, %d register clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %s" \
      $buffers [llength $registers] $early $late $mean [expr {$late - $early}] $source]
    if {[llength $blocks]} {
      verdict clock INFO [format "core_clk at %d macro and block clock pins %.1f to %.1f ps" \
        [llength $blocks] [tcl::mathfunc::min {*}$blocks] [tcl::mathfunc::max {*}$blocks]]
    }
    foreach check {setup hold} {
      with_output_to_variable skew_text [list report_clock_skew -$check -include_internal_latency]
      if {![regexp "Clock core_clk\n.*?\n *(-?\[0-9.\]+) $check skew" $skew_text -> skew]} {
        error "report_clock_skew gave no $check skew for core_clk:\n$skew_text"
      }
      verdict clock INFO "report_clock_skew $check $skew ps"
    }
  }
}

# CLOCK SLEW
# Applies only where the SDC limits the slew on clock paths.
set sdc_text [exec cat $sdc]
set limit ""
if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text line]} {
  if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> limit]} {
    error "unparsed clock slew limit: $line"
  }
}
if {$limit eq ""} {
  verdict "clock slew" N/A "the SDC sets no clock-path slew limit (set_max_transition -clock_path)"
} elseif {$stage eq "place"} {
  verdict "clock slew" N/A "no clock tree before CTS"
} else {
  set over {}
  set worst 0.0
  set count 0
  foreach port {core_clk ring_clk} {
    if {[$block findBTerm $port] eq "NULL"} {
      continue
    }
    foreach net [dict get [clock_tree $block $port] nets] {
      foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        incr count
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} {
          lappend over "$name [format %.1f $slew]"
        }
      }
    }
  }
  verdict "clock slew" [pass_miss [expr {[llength $over] == 0 && $count > 0}]] \
    [format "%d pins, worst %.1f ps, limit %s ps, %d over%s" $count $worst $limit [llength $over] \
      [expr {[llength $over] ? ": [join [lrange $over 0 4] {; }]" : ""}]]
}

# VERDICT
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file "$design layout targets, $::env(CHECK_DB), stage $stage, mode $mode, corner $corner"
puts $file [join $lines \n]
puts $file "$misses misses"
close $file
puts [exec cat $report_file]
if {$misses} {
  exit 1
}
