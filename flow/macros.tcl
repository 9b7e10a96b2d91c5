source flow/common.tcl
load_stage 2_pins

place_level_macros

save_stage 3_macros
