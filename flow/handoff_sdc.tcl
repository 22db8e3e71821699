set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
read_db $::env(HANDOFF_DB)
source flow/libraries.tcl
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS OF ONE MODE
# The SDC places its port budgets at the register nearest the mean clock arrival with procedures from the sign-off
# installation, which chip integration does not have. write_sdc writes the constraints as they stand after that.
# Read with scan_en already held, the shift mode's budgets took other reference registers than sign-off's (run 015),
# so the budgets are placed with scan_en free and the mode's own case analysis lines are applied after them.
set file [open sdc/$design.$mode.sdc]
set cases [regexp -all -inline -line {^\s*set_case_analysis .*$} [read $file]]
close $file
if {[llength $cases] == 0} {
  error "sdc/$design.$mode.sdc holds no case analysis for its sign-off mode"
}
set ::clock_tree_built 1
read_sdc sdc/$design.$mode.sdc
foreach case $cases {
  eval [string trim $case]
}
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(HANDOFF_DIR)/$design.$mode.sdc
