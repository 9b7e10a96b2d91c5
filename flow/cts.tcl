source flow/common.tcl
load_stage 9_placed
set_dont_use $dont_use_cells

# The kit's fanout limit of 8 holds on clock nets too, so leaves drive eight sinks at most.
before_clock_tree
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -repair_clock_nets -apply_ndr none
after_clock_tree
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_figures 10_cts_built

# Setup is repaired in functional mode only. Hold and the electrical limits are repaired
# with the scan enable free, for the shift paths.
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
free_scan_enable
repair_timing -hold -hold_margin 0.1 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_figures 10_cts
save_stage 10_cts
