set build $::env(BUILD_DIR)
set design $::env(DESIGN)
set reports $build/reports
read_db $build/6_4_grt.odb
source flow/libraries.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# The global route is read back from the database, which kept its guides.
if {$design eq "pce_bank"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M5-M7
}
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so there is nothing to repair. The check still runs, so that a
# rule added to the LEF would show here.
check_antennas -report_file $reports/route_antennas.txt

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_drc.rpt]]]
}
set file [open $reports/route_summary.txt w]
puts $file "router violations $violations"
close $file
puts [exec cat $reports/route_summary.txt]

write_db $build/6_5_route.odb
