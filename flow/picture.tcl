source flow/common.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placed"}]

if {$picture eq "routed"} {
  # cells, macros and signal wires, no grid or fill
  load_stage final
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
} else {
  # cells and macros only, no grid or wires
  load_stage 9_placed
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
}
# offscreen, the gui draws nothing without an area
set die [[block] getDieArea]
set units [expr {double([[block] getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
save_image -area $area -width 1600 [file normalize $build/$picture.png]
save_image -area $area -width 320 [file normalize $build/${picture}_small.png]
