create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift: the chains are enabled and the block is in test mode, which bypasses the reset
# synchronizers and holds the SRAMs off, for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# ring chain and ring ports on the ring clock, every other port on the core clock, at 40% of the test clock
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[11]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[11]}]
set core_inputs [get_ports {core_rst_n hit0_valid hit0_data[*] hit1_valid hit1_data[*] cluster_valid cluster_data[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {hit0_ready hit1_ready cluster_ready decision_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Each raw reset also reaches the other domain's assertion synchronizer in the bridge. Those paths
# are bounded to a quarter of the test period beyond the port's own budget, and have no hold check.
set_max_delay 26.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ring_clk]
# same reason as above
set_max_delay 26.0 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
# same reason as above
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks ring_clk]
# same reason as above
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks core_clk]

# The two test clocks come from separate pins with no fixed phase, and no chain spans both.
# Capture paths between them are bounded to a quarter of the test period and have no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same reason as above
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# same reason as above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same reason as above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
