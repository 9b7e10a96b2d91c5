create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift and test mode are off in functional operation. Both have a mode of their own.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# broadcast hit from the channel
set hit_inputs [get_ports {hit_valid hit_end hit_x[*] hit_y[*]}]
set_input_delay {*}$core_clock -max 3.0 $hit_inputs
set_input_delay {*}$core_clock -min 0.0 $hit_inputs

# angle table select, tied off at the top
set_input_delay {*}$core_clock 0.0 [get_ports tile_index[*]]

# tile_index is static: the top ties it to the tile's number. Its paths through the angle
# tables into the multipliers only need a loose bound of two periods, and no hold check.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports tile_index[*]]
# same reason as above
set_false_path -hold -from [get_ports tile_index[*]]

# reset from the top's synchronizer
set_input_delay {*}$core_clock -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports core_rst_n]

# candidate records to the channel
set candidate_outputs [get_ports candidate_*]
set_output_delay {*}$core_clock -max 3.0 $candidate_outputs
set_output_delay {*}$core_clock -min 0.0 $candidate_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max 3.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max 3.0 [get_ports scan_out[*]]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out[*]]
