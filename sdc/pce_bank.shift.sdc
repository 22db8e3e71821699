# SHIFT CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their delays and their setup and hold times carry 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# SCAN ENABLE
# Sign-off holds scan_en at 1 for shifting. A flow session leaves it free so that the gated registers stay timed.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY
# The specification gives no port drive or load, so a moderate kit buffer drives each input and outputs see 10 fF.
# The bank's timing views are written without the drivers, because write_timing_model would add the clock
# driver's delay to every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester's share is 3.0 ns on the scan ports. The functional ports carry the same share in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
