source flow/common.tcl
load_stage 8_stitch

# Every output port behind a buffer of its own, apart from the scan chain and other loads of its
# register. The tile's candidates cross the top's plain channel, up to 1.5 mm to the decision
# logic with no repeater, and left the tile through a sg13g2_buf_2 at 3.1 ns of slew: the tile's
# outputs get a sg13g2_buf_8.
set output_buffer [dict get {hough_tile sg13g2_buf_8 pasni_cvt sg13g2_buf_2} $level]
buffer_ports -outputs -buffer_cell $output_buffer

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
global_connect

# Cells that global placement left in a plain channel move out to its mouths.
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

# every placed cell on the grid
file mkdir $build/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

save_stage 9_placed
write_db $build/placed.odb
