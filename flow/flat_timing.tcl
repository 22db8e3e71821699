foreach name {FLAT_CORNER FLAT_MODE TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root [file normalize [file dirname [info script]]/..]
set sdc $root/sdc/pce_top.$mode.sdc
set report_file [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "build/checks/flat_timing_${mode}_$corner.txt"}]
switch -- $corner {
  SS { set side max }
  FF { set side min }
  default { error "corner $corner is neither SS nor FF" }
}
foreach file [list $::env(TOP_NETLIST) $::env(BANK_NETLIST) $::env(TOP_SPEF) $::env(BANK_SPEF) $sdc] {
  if {![file readable $file]} {
    error "missing $file"
  }
}

# LIBERTY OF THE CORNER
# The kit's libraries carry timing groups on output pins, which the timer ignores.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The clock gates' falling arc from CLK carries the condition ENA+!ENA*SE. Once scan_en is held at 1 the condition
# is true, so the timer drops the unconditioned arcs beside it, rising edge included, and every gated register loses
# its clock in the shift mode. The condition is taken out of a copy of each sequential library, as in sign-off's.
set liberty_copies [file dirname $report_file]/flat_liberty_${mode}_$corner
file mkdir $liberty_copies
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set library $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    if {[string match SEQ_* $group]} {
      set stream [open $library]
      set text [read $stream]
      close $stream
      set gate_arcs [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      if {$gate_arcs == 0} {
        error "$library has no clock gate arc with the condition ENA+!ENA*SE"
      }
      set library $liberty_copies/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# NETLISTS
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pce_top

# PARASITICS
# Every bank instance takes the one extracted layout of pce_bank.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach bank {0 1 2 3 4 5 6 7} {
    read_spef -path u_bank$bank $::env(BANK_SPEF)
  }
}
read_parasitics

# PORT BUDGETS OF THE TOP
# Sign-off times the top with each bank as a macro, so the top's port budgets count from the mean clock arrival of
# the top's own registers. Flat, the arrival helper would also count every register inside the banks and move the
# reference pin. The SDC sources the helper itself, so its register list is narrowed each time that source returns.
set arrival_helper /opt/signoff/sdc.tcl
set helper_narrowed 0
proc in_bank {pin} {
  for {set instance [$pin instance]} {$instance ne [sta::top_instance]} {set instance [$instance parent]} {
    if {[[$instance cell] name] eq "pce_bank"} {
      return 1
    }
  }
  return 0
}
proc leave_out_banks {command code result op} {
  if {[lindex $command 0] ne "source" || [file normalize [lindex $command end]] ne $::arrival_helper} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {![::in_bank $pin]} {
          dict set found $clock $pin $corners
        }
      }
      set ::budget_registers($clock) [expr {[dict exists $found $clock] ? [dict size [dict get $found $clock]] : 0}]
    }
    return $found
  }
  incr ::helper_narrowed
}

# CONSTRAINTS
# The SDC applies the case analysis on scan_en only in sign-off's modes, which this run reproduces. Clocks are
# propagated and the port budgets count from the built tree.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
trace add execution source leave leave_out_banks
read_sdc $sdc
trace remove execution source leave leave_out_banks
set_propagated_clock [all_clocks]

# Budget reference pins
if {!$helper_narrowed} {
  error "$sdc did not source $arrival_helper"
}
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  if {[in_bank $pin]} {
    error "the port budgets of $clock count from [get_full_name $pin] inside a bank"
  }
  lappend references "$clock at [get_full_name $pin] (mean of $::budget_registers($clock) registers)"
}
if {[llength $references] == 0} {
  error "$sdc set no port budget against a register"
}

# The SDC sets port loads after the parasitics, which leaves the port nets mistimed until they are read again.
read_parasitics

# ANNOTATION
with_output_to_variable annotation {
  report_parasitic_annotation
}
with_output_to_variable unannotated_list {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts:\n$annotation"
}
# A driver with no load has no wire to annotate: the tree builder's dummy clock loads (clkload*) leave their
# outputs open. Those are counted apart; any other unannotated driver is a miss.
set open_drivers 0
set loaded_drivers {}
# The list names the unannotated drivers first, and then, after a second count, the partially unannotated ones.
set section ""
foreach line [split $unannotated_list "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    lappend loaded_drivers $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend loaded_drivers $name
  } else {
    incr open_drivers
  }
}
if {$open_drivers + [llength $loaded_drivers] != $unannotated} {
  error "read [expr {$open_drivers + [llength $loaded_drivers]}] unannotated drivers from the list, against $unannotated counted"
}
puts "unannotated drivers with a load: [lrange $loaded_drivers 0 40]"

# WHOLE HIERARCHY
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set violators [sta::endpoint_violation_count $side]

set lines {}
set misses 0
set check [expr {$side eq "max" ? "setup" : "hold"}]
lappend lines "flat $check timing, mode $mode, corner $corner"
lappend lines "netlists $::env(TOP_NETLIST) $::env(BANK_NETLIST)"
lappend lines "parasitics $::env(TOP_SPEF), $::env(BANK_SPEF) on u_bank0 to u_bank7"
lappend lines "port budgets from [join $references {, }]"
set ok [expr {[llength $loaded_drivers] == 0 && $partial == 0}]
lappend lines [format "%-4s %-24s %d unannotated drivers with a load, %d partially unannotated, %d without a load (open outputs)" \
  [expr {$ok ? "PASS" : "MISS"}] annotation [llength $loaded_drivers] $partial $open_drivers]
incr misses [expr {!$ok}]
set ok [expr {$worst >= 0}]
lappend lines [format "%-4s %-24s worst %s ps, total %s ps, %d violating endpoints" \
  [expr {$ok ? "PASS" : "MISS"}] "whole hierarchy" [ps $worst] [ps $total] $violators]
incr misses [expr {!$ok}]

with_output_to_variable worst_text \
  [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1]
set details "WORST ENDPOINTS OF THE WHOLE HIERARCHY\n$worst_text\n"

# CROSSBAR BY BANK
# Outbound paths end at the bank's visit input registers and return paths start at its reply registers, so
# the bank's own ports pick out exactly the crossbar paths of that bank.
foreach bank {0 1 2 3 4 5 6 7} {
  foreach direction {to from} ports {visit_* reply_*} {
    set through [get_pins u_bank$bank/$ports]
    if {[llength $through] == 0} {
      error "u_bank$bank has no pins $ports"
    }
    set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set label "crossbar $direction bank $bank"
    if {[llength $ends] == 0} {
      lappend lines [format "%-4s %-24s no path found" MISS $label]
      incr misses
      continue
    }
    set slack ""
    foreach end $ends {
      if {$slack eq "" || [$end slack] < $slack} {
        set slack [$end slack]
        set start [get_full_name [[[$end path] start_path] pin]]
        set stop [get_full_name [$end pin]]
      }
    }
    set ok [expr {$slack >= 0}]
    lappend lines [format "%-4s %-24s %8s ps  %s -> %s" [expr {$ok ? "PASS" : "MISS"}] $label [ps $slack] $start $stop]
    incr misses [expr {!$ok}]
    with_output_to_variable path_text \
      [list report_checks -through $through -path_delay $side -format full_clock_expanded -digits 1]
    append details $path_text
  }
}

# VERDICT
lappend lines "$misses misses"
file mkdir [file dirname $report_file]
set file [open $report_file w]
puts $file [join $lines \n]
puts $file ""
puts $file $details
close $file
puts [join $lines \n]
if {$misses} {
  exit 1
}
