source flow/common.tcl
source flow/scaled_spef.tcl
load_stage $::env(FINAL_FROM)
global_connect

# Sizing after the tree leaves resized bit-slice registers PLACED, in their scripted places: fix them again.
if {[file exists $build/bitslice_locations.tsv]} {
  set file [open $build/bitslice_locations.tsv]
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
    set inst [[block] findInst [lindex [split $line \t] 0]]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
    }
  }
  close $file
}

# database and DEF first: extraction drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# The kit's extraction rules hold one nominal model: final.spef is that extraction, and each
# corner reads it scaled as the sign-off command does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner [scaled_spef $build/final.spef $corner $build/reports/final_$corner.spef]
}

report_figures final
