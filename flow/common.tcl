set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow fast}
set corner_suffix(slow) {slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C}
set sram_suffix(slow) {slow_1p08V_125C}
set sram_suffix(fast) {fast_1p32V_m55C}

file mkdir $build/reports
source flow/$level/settings.tcl

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_$::corner_suffix($corner).lib
    foreach sram $::srams {
      read_liberty -corner $corner $::sram_dir/lib/${sram}_$::sram_suffix($corner).lib
    }
    foreach block $::blocks {
      read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
  }
}

proc read_physical {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach sram $::srams {
    read_lef $::sram_dir/lef/$sram.lef
  }
  foreach block $::blocks {
    read_lef build/$block/views/$block.lef
  }
}

proc read_constraints {} {
  read_sdc constraints/$::level.func.sdc
  source $::platform/setRC.tcl
}

# From the clock tree on, the port budgets count from the tree's mean arrival.
proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
  if {[regexp {^(\d+)_} $stage -> number] && $number >= 10} {
    set ::clock_tree_built 1
  }
  read_constraints
  set_routing_layers -signal $::signal_layers
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# flip-flops by master, scan or not
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_s?df} $master]
}

proc is_scan_register {inst} {
  return [regexp {^sg13g2_sdf} [[$inst getMaster] getName]]
}

# repair cells
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp

# The repairs run with the scan enable free, so that shift paths get hold repair too.
# Sign-off holds it in each mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc nanoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# slack at each corner, into reports/STAGE.rpt and reports/STAGE_figures.tcl
proc report_figures {stage} {
  set figures {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_${corner}_ns [nanoseconds [sta::worst_slack_scene $scene max]]
    dict set figures setup_tns_${corner}_ns [nanoseconds [sta::total_negative_slack_scene_cmd $scene max]]
    dict set figures hold_wns_${corner}_ns [nanoseconds [sta::worst_slack_scene $scene min]]
    dict set figures hold_tns_${corner}_ns [nanoseconds [sta::total_negative_slack_scene_cmd $scene min]]
  }
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set units [[block] getDbUnitsPerMicron]
  set core [[block] getCoreArea]
  dict set figures cells [llength [[block] getInsts]]
  dict set figures cell_area_um2 [format %.0f [expr {$cell_area / $units / $units}]]
  dict set figures core_area_um2 [format %.0f [expr {[$core dx] * double([$core dy]) / $units / $units}]]

  sta::redirect_file_begin $::build/reports/$stage.rpt
  puts "level $::level, stage $stage\n"
  puts $figures
  puts ""
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end
  report_checks -path_delay min -scenes fast -group_path_count 50 -format end
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  sta::redirect_file_end

  set file [open $::build/reports/${stage}_figures.tcl w]
  puts $file $figures
  close $file
  puts "$stage: $figures"
}
