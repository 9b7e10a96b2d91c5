source flow/common.tcl
load_stage $before_global

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

save_stage 7_global
