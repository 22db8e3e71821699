# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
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
# Sign-off holds scan_en at 0 here. The flow leaves it free, because OpenSTA passes no edge through a clock gate
# whose SE is held at 1, and the shift paths behind the gates would get no hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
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
# Every bank port is registered inside the bank.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set functional_inputs [get_ports {core_reset broadcast_* visit_*}]
set_input_delay {*}$outside -max 650 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 650 [get_ports reply_*]
set_output_delay {*}$outside -min 0 [get_ports reply_*]

# The tester's budget belongs to the shift mode, so the scan ports get only a nominal 100 ps outside here, as at
# the top. A zero share would read as above zero against the mean clock arrival once the tree is built. They are
# timed here only because the flow leaves scan_en free.
set_input_delay {*}$outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
