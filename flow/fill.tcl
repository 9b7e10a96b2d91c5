source flow/common.tcl
load_stage 11_groute

# Plain fill ahead of detailed routing. Decap cells break M1.b on this kit.
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 12_fill
