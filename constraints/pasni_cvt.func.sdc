create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift and test mode are off in functional operation. Both have a mode of their own.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# hit links
set hit_inputs [get_ports {hit0_valid hit0_data[*] hit1_valid hit1_data[*]}]
set_input_delay {*}$core_clock -max 3.4 $hit_inputs
set_input_delay {*}$core_clock -min 0.0 $hit_inputs
set_output_delay {*}$core_clock -max 3.4 [get_ports {hit0_ready hit1_ready}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {hit0_ready hit1_ready}]

# cluster link
set cluster_inputs [get_ports {cluster_valid cluster_data[*]}]
set_input_delay {*}$core_clock -max 4.1 $cluster_inputs
set_input_delay {*}$core_clock -min 0.0 $cluster_inputs
set_output_delay {*}$core_clock -max 4.1 [get_ports cluster_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cluster_ready]

# decisions
set_output_delay {*}$core_clock -max 3.0 [get_ports decision_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports decision_*]

# register ring, 40% of its period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 20.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, 40% of the clock of their chain
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 3.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 20.0 [get_ports scan_in[11]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[11]]
set_output_delay {*}$ring_clock -max 20.0 [get_ports scan_out[11]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[11]]

# raw resets
set_input_delay {*}$core_clock 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]

# Both resets are asserted asynchronously and enter their own reset synchronizer and the other
# domain's assertion synchronizer. The path is bounded to one core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# same reason as above
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The bridge toggles pass two-flop synchronizers, and its address and data registers are stable
# while a toggle is in flight. Each crossing is bounded to one core period and has no hold check.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same reason as above
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same reason as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same reason as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
