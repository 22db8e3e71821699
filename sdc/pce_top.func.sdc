# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories inside the banks have only a typical view, so their delays and their setup and hold times carry
# 10% each way when the levels are timed flat.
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# KEY LINK
set key_inputs [get_ports {key_valid key_data* key_tag*}]
set_input_delay {*}$core_outside -max 450 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 450 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key_ready]

# RESULT LINK
set_output_delay {*}$core_outside -max 500 [get_ports result_*]
set_output_delay {*}$core_outside -min 0 [get_ports result_*]

# RING
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# The tester's budget belongs to the shift mode, so the scan ports get only a nominal 100 ps outside here. The
# banks' timing views clock their scan pins later than the top's mean arrival, so a zero share would read as
# negative at sign-off. The ports are timed here only because the flow leaves scan_en free. Chain 18 holds the ring
# registers and counts from ring_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max 100 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 100 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 100 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]

# RESETS
# Both reset pins are asynchronous and reach only the first stage of their own synchroniser. The bound keeps the
# pin-to-synchroniser wire within one core period, and hold is not checked on an asynchronous input.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.first_stage_reg]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.first_stage_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.first_stage_reg]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring_reset_sync.first_stage_reg]

# CROSSINGS FROM RING TO CORE
# The request goes through a two-flop synchroniser. The descriptor is held while the request is up and is
# copied only after the synchronised request, so one core period bounds the skew between them and hold is moot.
set ring_launch [get_cells {request_reg descriptor_op*_reg descriptor_target*_reg descriptor_data*_reg}]
set_max_delay 1000 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
set_false_path -hold -from $ring_launch -to [get_clocks core_clk]

# CROSSINGS FROM CORE TO RING
# The acknowledge and the core reset state go through two-flop synchronisers. The read-data and snapshot holding
# registers are held while the acknowledge is up and are read only after it is synchronised.
set core_launch [get_cells {ack_reg core_reset_q_reg hold_read_data*_reg hold_key_count*_reg hold_hit_count*_reg
  hold_depth_count*_reg}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]
