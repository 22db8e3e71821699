set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
read_db $build/6_2_cts.odb
source flow/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
# Repair buffers on a wire across a bank can land 90 um from the nearest row at the top (run 016).
set placement_reach [expr {$design eq "pce_top" ? {-max_displacement {100 100}} : {}}]

# Setup is repaired in the functional mode as sign-off reads it, with scan_en held at 0. Left free, scan_en's
# 100 ps budget into every bank read -450 ps and took the repair's effort (run 016). Hold is repaired with it free.
proc repair_setup {} {
  if {$::design eq "pce_top"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100
  if {$::design eq "pce_top"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# CONSTRAINTS AFTER THE TREE
# With the tree built, the SDC counts the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc sdc/$design.func.sdc
set_propagated_clock [all_clocks]

# SETTINGS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
if {$design eq "pce_bank"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_wire_rc -clock -layer M5
  set wire_limit {}
} else {
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_wire_rc -clock -layer M6
  # A bank's input pin carries no slew limit in its timing view, so a 650 um wire from the west edge to a far
  # bank pin read as clean and gave 1.1 ns of wire delay (run 012). Long wires are buffered by length as well.
  # At 200 um the routed pieces, partly on M2 and M3, still reached 449 ps of slew against 320 ps (run 013).
  set wire_limit {-max_wire_length 120}
  # The hand-built trunk and chains are balanced by flow/trunk_balance.tcl alone. A wire-length buffer that
  # repair put on the trunk's split net left one half of the die 17.6 ps late against the banks (run 015).
  set_dont_touch [get_nets -quiet {clock_trunk_* clock_branch_* clock_column_* clock_chain_*}]
  set_dont_touch [get_cells -quiet {clock_trunk_* clock_branch_* clock_column_* clock_chain_*}]
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design {*}$wire_limit

# SETUP AT SS
repair_setup

# HOLD AT SS AND FF
# The delay cells are freed for hold only, where they take about half as many cells as buffers. The margin keeps
# the 4 to 6 ps by which a bank's hold reads worse in flat timing.
unset_dont_use {HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 6 -allow_setup_violations -max_buffer_percent 40
set_dont_use {HB*xp67_ASAP7_75t_*}

# Hold buffers slow some setup paths, so setup is repaired once more without touching hold.
repair_setup

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement {*}$placement_reach
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# SUPPLY CHECK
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

# REPORTS
# At the top the reports read the functional mode, as sign-off does.
if {$design eq "pce_top"} {
  set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/repair_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/repair_hold.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/repair_hold.txt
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
set file [open $reports/repair_summary.txt w]
foreach corner $corners {
  puts $file [format "%s worst setup %.1f ps, worst hold %.1f ps" $corner [worst_slack $corner max] [worst_slack $corner min]]
}
close $file
report_tns -max >> $reports/repair_summary.txt
report_tns -min >> $reports/repair_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/repair_summary.txt
report_clock_skew -setup -scenes SS -digits 1 >> $reports/repair_summary.txt
report_cell_usage -verbose -file $reports/repair_cells.txt
puts [exec cat $reports/repair_summary.txt]

write_db $build/6_3_repair.odb
