create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift: the chains are enabled and the tile is in test mode for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

# every port at 40% of the test clock
set_input_delay {*}$core_clock -max 16.0 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max 16.0 [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
