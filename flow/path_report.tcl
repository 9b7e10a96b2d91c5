source flow/common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# inputs and output
set signoff [setting SIGNOFF build/signoff/$level]
set corner [setting CORNER slow_1p08V_125C]
set mode [setting MODE func]
set count [setting COUNT 10]
set out [setting OUT build/review/${level}_setup_paths.rpt]

# corners of the views
regexp {^[a-z]+} $corner role
set sram_corner [string map {m40C m55C} $corner]

# The sign-off run takes an SRAM's view from the platform where the platform has one, else from
# the kit, and reads its own corrected copy of a view where it wrote one (the 256x48 SRAM's
# max_capacitance is given in farads in the platform's files).
proc sram_liberty {sram} {
  set file ${sram}_$::sram_corner.lib
  set found $::sram_dir/lib/$file
  if {[file exists $::platform/lib/$file]} {
    set found $::platform/lib/$file
  }
  set copy $::signoff/liberty[file normalize $found]
  if {[file exists $copy]} {
    return $copy
  }
  return $found
}

proc spef_divider {spef} {
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $file
      return $divider
    }
  }
  close $file
  error "$spef has no *DIVIDER"
}

proc read_parasitics {spef} {
  sta::set_path_divider [spef_divider $spef]
  read_spef $spef
  sta::set_path_divider /
}

# libraries
set libraries [list $platform/lib/sg13g2_stdcell_$corner.lib]
foreach sram $srams {
  lappend libraries [sram_liberty $sram]
}
foreach block $blocks {
  lappend libraries build/$block/views/${block}_$role.lib
}
foreach library $libraries {
  puts "liberty $library"
  read_liberty $library
}

# layout and parasitics
read_db $signoff/layout/final.odb
read_parasitics $signoff/parasitics/$corner.spef

# constraints
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The sign-off run reads the parasitics again after the SDC. Once the SDC has asked for clock
# arrivals, the timer keeps each net's reduced model, which a later set_load does not reach.
read_parasitics $signoff/parasitics/$corner.spef

# paths
set_cmd_units -time ns -capacitance fF -resistance kohm
report_worst_slack -max -digits 6
file mkdir [file dirname $out]
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out
puts "$count worst setup paths of each path group, $mode mode, $corner: $out"
