if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  error "no readable CHECK_DB"
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "build/checks/check_clock_wires.txt"}]

read_db $::env(CHECK_DB)
source [file dirname [info script]]/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree [clock_tree $block core_clk]

# A west to east piece on M7 longer than this is a clock wire run the wrong way, not a via landing.
set landing_um 0.25

# ROUTED LENGTH BY LAYER
set lengths {}
set unrouted {}
set wrong_way {}
# The wires are read with odb's wire decoder, point by point: a segment joins two successive points of one path
# on one layer. Walking them with a reused dbWirePathItr stopped openroad with signal 6 on the routed top of run 015.
# Decoder operations: 0 to 3 start a path, junction, short or virtual wire; 4 and 5 are points; 12 ends the wire.
proc add_run {layer x0 y0 x1 y1 net} {
  global lengths wrong_way landing_um dbu
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  if {$dx == 0 && $dy == 0} {
    return
  }
  set direction [expr {$dx > $dy ? "west-east" : "north-south"}]
  set run [expr {max($dx, $dy)}]
  dict incr lengths $layer,$direction $run
  if {$layer eq "M7" && $direction eq "west-east" && $run > $landing_um * $dbu} {
    lappend wrong_way [format "%s %.2f um at (%.1f, %.1f)" $net [expr {$run / double($dbu)}] \
      [expr {min($x0, $x1) / double($dbu)}] [expr {$y0 / double($dbu)}]]
  }
}
foreach net [dict get $tree nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op == 1} {
      set previous [$decoder getPoint]
    } elseif {$op in {0 2 3}} {
      set previous ""
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [[$decoder getLayer] getName]
      if {$previous ne "" && [lindex $previous 2] eq $layer} {
        add_run $layer {*}[lrange $previous 0 1] {*}$point [$net getName]
      }
      set previous [concat $point [list $layer]]
    } elseif {$op in {6 7} && $previous ne ""} {
      set previous [concat [lrange $previous 0 1] [list [[$decoder getLayer] getName]]]
    }
  }
}

# VERDICT
set lines {}
lappend lines "core_clk tree in $::env(CHECK_DB): [llength [dict get $tree nets]] nets, [llength [dict get $tree cells]] cells, [llength [dict get $tree sinks]] sinks"
foreach key [lsort -dictionary [dict keys $lengths]] {
  lassign [split $key ,] layer direction
  lappend lines [format "%-4s %-12s %10.1f um" $layer $direction [expr {[dict get $lengths $key] / double($dbu)}]]
}
set misses 0
if {[llength $unrouted]} {
  lappend lines "MISS [llength $unrouted] clock nets not routed: [join [lrange $unrouted 0 4] {, }]"
  incr misses
}
if {[llength $wrong_way]} {
  lappend lines "MISS [llength $wrong_way] west-east pieces on M7 over $landing_um um: [join [lrange $wrong_way 0 4] {; }]"
  incr misses
}
if {[dict size $lengths] == 0} {
  lappend lines "MISS no routed clock wire"
  incr misses
}
lappend lines "$misses misses"
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$misses} {
  exit 1
}
