set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
# The routed database to finish: the ECO stage's, or the detailed route's where the Makefile says so.
read_db $build/[expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_6_eco.odb"}]
source flow/corners.tcl
set block [ord::get_db_block]

# FILL
# Plain fillers only, of each threshold voltage, since a gap beside an LVT or SLVT cell takes a filler of its
# own implant. Decap cells carry metal that can break spacing to the wires already routed.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# TIMING ON EXTRACTED PARASITICS
set ::clock_tree_built 1
read_sdc sdc/$design.func.sdc
set_propagated_clock [all_clocks]
# The SDC sets port loads after the parasitics, which leaves the port nets mistimed until they are read again.
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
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
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
set file [open $reports/final_summary.txt w]
foreach corner $corners {
  puts $file [format "%s worst setup %.1f ps, worst hold %.1f ps" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
close $file
report_tns -max >> $reports/final_summary.txt
report_tns -min >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_summary.txt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/final_summary.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
puts [exec cat $reports/final_summary.txt]
if {$design eq "pce_top"} {
  source flow/spine_report.tcl
  report_spine $reports/final_spine.txt
}

# CLOCK INSERTION ON THE EXTRACTED LAYOUT
# Insertion delay of every core_clk sink at SS, the slowest corner loaded, registers and memories or banks apart.
# The top balances its registers against the bank's line here, since the tree stage's figure on placement
# parasitics ran 37 ps over the routed bank's (run 013).
source flow/clock_tree.tcl
set arrivals [dict create registers {} macros {}]
foreach iterm [dict get [clock_tree $block core_clk] sinks] {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macros" : "registers"}]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  dict lappend arrivals $kind $arrival
}
if {[llength [dict get $arrivals registers]] == 0} {
  error "no register clock pins on core_clk"
}
set file [open $reports/final_clock.txt w]
dict for {kind values} $arrivals {
  if {[llength $values]} {
    puts $file [format "core_clk %-9s %5d pins, insertion %.1f to %.1f ps, mean %.1f ps" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
close $file
puts [exec cat $reports/final_clock.txt]
