source flow/common.tcl
load_stage 9_placed

# cells and macros only, no grid or wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -width 1600 [file normalize $build/placed.png]
save_image -width 320 [file normalize $build/placed_small.png]
