source flow/common.tcl
load_stage 8_stitch

# every output port behind a buffer of its own, apart from the scan chain and other loads of its register
buffer_ports -outputs -buffer_cell sg13g2_buf_2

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
