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

proc load_stage {stage} {
  read_libraries
  read_db $::build/$stage.odb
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
