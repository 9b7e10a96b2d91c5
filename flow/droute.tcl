source flow/common.tcl
load_stage 12_fill

set route_options [list -output_drc $build/reports/droute_drc.rpt -output_maze $build/reports/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options

# Antenna breaks left after routing: fill makes way for the diodes, and the touched nets are routed again.
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/antenna_$round.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -iterations 1
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/antenna.rpt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
save_stage 13_droute
