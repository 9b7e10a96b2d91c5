source flow/common.tcl
load_stage 13_droute
set_dont_use $dont_use_cells

# Repair on the routed database with the parasitics extracted from its wires, which the stages
# before could only estimate. Cells that the repair leaves alone keep their place, new and
# resized cells are legalized around them, and only the nets that they touch are routed again.
# Extraction reorders the wires of the database that it reads, and the router then stopped on a
# slanted segment (DRT-1010), so each extraction runs in a session of its own on a saved
# database.
proc extract_routed {database name} {
  set script $::build/reports/extract_$name.tcl
  set file [open $script w]
  puts $file "# written by flow/eco.tcl"
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 nominal"
  puts $file "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
  puts $file "write_spef $::build/reports/$name.spef"
  close $file
  exec openroad -no_init -no_splash -threads [sta::thread_count] -exit $script > $::build/logs/extract_$name.log 2>@1
  foreach corner $::corners {
    read_spef -corner $corner $::build/reports/$name.spef
  }
}

extract_routed $build/13_droute.odb eco_routed
report_figures 14_eco_routed

set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
free_scan_enable
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]

# new and resized cells move, the rest stay locked
set locked {}
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
  }
}

# the wires of every net that a new, resized or moved cell touches are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

set route_options [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/eco_antenna_$round.rpt] > 0} {incr round} {
  repair_antennas $diode_cell -iterations 1
  check_placement -verbose
  detailed_route {*}$route_options
}
filler_placement $fill_cells
check_placement -verbose
global_connect
if {![design_is_routed]} {
  error "nets are left unrouted"
}

save_stage 14_eco
extract_routed $build/14_eco.odb eco_repaired
report_figures 14_eco
