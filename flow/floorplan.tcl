source flow/common.tcl

read_physical
read_libraries
read_verilog $build/synth.v
link_design $top
read_constraints

# synthesis buffers are rebuilt by repair after placement
remove_buffers

# Size the core for the scan flops that replace the plain ones in the scan stage.
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / pow([[block] getDbUnitsPerMicron], 2)}]
  if {[is_register $inst] && ![is_scan_register $inst]} {
    set area [expr {$area * $scan_area_ratio}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "standard-cell area with scan flops: [format %.0f $cell_area] um2"
set_outline $cell_area

make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 1_floorplan
