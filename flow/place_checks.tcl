# CONSTRAINTS
# Any warning while the SDC is read means a name that matches nothing or a command that was dropped.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
set sdc_problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_messages]
if {[llength $sdc_problems]} {
  error "SDC read with [llength $sdc_problems] problems:\n[join $sdc_problems \n]"
}

# check_setup also lists the asynchronous reset inputs, which only a set_max_delay bounds, so an endpoint
# with a timed path is accepted. An output fed straight from a bank's scan output has no arc in the bank's
# view until the bank's chains are stitched, and is waived in the report for that reason alone.
check_setup -verbose -unconstrained_endpoints > $reports/place_unconstrained.txt
set file [open $reports/place_unconstrained.txt]
set listed [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set unconstrained {}
set waived {}
foreach name $listed {
  set name [string trim $name]
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    continue
  }
  set bterm [$block findBTerm $name]
  set from_bank 0
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_out* [[$iterm getMTerm] getName]]} {
        set from_bank 1
      }
    }
  }
  if {$from_bank} {
    lappend waived $name
  } else {
    lappend unconstrained $name
  }
}
set file [open $reports/place_unconstrained.txt a]
puts $file "accepted with a bounded path: [expr {[llength $listed] - [llength $unconstrained] - [llength $waived]}]"
puts $file "waived, bank scan outputs not yet stitched: [llength $waived]"
puts $file "unconstrained: [llength $unconstrained]"
close $file
if {[llength $unconstrained]} {
  error "unconstrained endpoints: [join $unconstrained {, }]"
}

# MACRO LEGALITY
# Every macro must be fixed, inside the core and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  error "illegal macros:\n[join $illegal \n]"
}

# SUPPLY PINS
proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins unconnected: [join [lrange $unconnected 0 9] {, }]"
  }
}
check_supply_pins
