source flow/common.tcl
load_stage 1_floorplan

place_level_pins

save_stage 2_pins
