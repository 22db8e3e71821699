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
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [dict get $tree nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set dx [$shape getDX]
      set dy [$shape getDY]
      set direction [expr {$dx > $dy ? "west-east" : "north-south"}]
      set run [expr {abs($dx - $dy)}]
      dict incr lengths $layer,$direction $run
      if {$layer eq "M7" && $direction eq "west-east" && $run > $landing_um * $dbu} {
        lappend wrong_way [format "%s %.2f um at (%.1f, %.1f)" [$net getName] [expr {$run / double($dbu)}] \
          [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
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
