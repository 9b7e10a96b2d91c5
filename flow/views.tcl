source flow/common.tcl

# one corner a session: with several loaded, every view gets the slow clock-to-output
set corner $::env(CORNER)
set suffix(slow) slow_1p08V_125C
set suffix(typ) typ_1p20V_25C
set suffix(fast) fast_1p32V_m40C
read_liberty $platform/lib/sg13g2_stdcell_$suffix($corner).lib
read_db $build/placed.odb
read_constraints
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${top}_$corner -cell_name $top $build/views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
