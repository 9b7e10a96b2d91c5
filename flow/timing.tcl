source flow/common.tcl
load_stage 9_placed
estimate_parasitics -placement

file mkdir $build/reports
set report $build/reports/timing.rpt

sta::redirect_file_begin $report
puts "level $level, placed, ideal clocks, parasitics estimated from placement\n"

set figures {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  dict set figures setup_wns_${corner}_ns [nanoseconds [sta::worst_slack_scene $scene max]]
  dict set figures setup_tns_${corner}_ns [nanoseconds [sta::total_negative_slack_scene_cmd $scene max]]
  dict set figures hold_wns_${corner}_ns [nanoseconds [sta::worst_slack_scene $scene min]]
}
dict set figures cells [llength [[block] getInsts]]
dict set figures flops [llength [all_registers]]
puts $figures
puts ""
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
report_checks -path_delay max -scenes slow -group_path_count 100 -format end
report_design_area
sta::redirect_file_end
set file [open $build/reports/placed_figures.tcl w]
puts $file $figures
close $file
puts $figures

# every endpoint constrained, no loop left to the timer
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]

# Endpoints that a tie cell drives, directly or through buffers, are constant and need no timing.
proc tied {pin_name} {
  set pin [get_pins -quiet $pin_name]
  for {set depth 0} {$depth < 20 && [llength $pin] == 1} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[regexp {_tie(lo|hi)$} $master]} {
      return 1
    }
    if {![regexp {_buf_} $master]} {
      return 0
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return 0
}

set kept {}
set constant 0
foreach line [split $problems \n] {
  set name [string trim $line]
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} continue
  if {[string match "  *" $line] && [tied $name]} {
    incr constant
    continue
  }
  if {[string match "  *" $line] || ![regexp {unconstrained endpoint} $line]} {
    lappend kept $line
  }
}
puts "constant endpoints left untimed: $constant"
set problems [string trim [join $kept \n]]

if {$problems ne ""} {
  puts $problems
  error "constraint check failed"
}
