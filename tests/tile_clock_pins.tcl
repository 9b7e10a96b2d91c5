# LEVEL=pasni_cvt CORNER=slow|typ|fast DATABASE=ODB SPEF=FILE [ASSUMED=FILE] [WRITE=FILE]
#   openroad -no_init -exit tests/tile_clock_pins.tcl
# With WRITE, the midpoint between the fastest and the slowest pin's transition is written there
# and not compared: one view serves four tiles, and the midpoint keeps each within half the spread.
source flow/common.tcl
source flow/scaled_spef.tcl
set corner $::env(CORNER)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set assumed [expr {[info exists ::env(ASSUMED)] ? $::env(ASSUMED) : "flow/tile_clock_pin.tcl"}]
set write [expr {[info exists ::env(WRITE)] ? $::env(WRITE) : ""}]

# A view's clock tree path moves by about 0.45 ns per ns of edge at the clock pin, so 0.02 ns
# keeps the view's registers within 10 ps of the layout.
set tolerance_ns 0.02

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "tile_clock_pins $::corner: $::failures failures"
    exit 1
  }
  puts "tile_clock_pins $::corner: passed"
  exit 0
}

array set suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists suffix($corner)]} {
  fail "no corner '$corner'"
  finish
}
set libraries [list $platform/lib/sg13g2_stdcell_$suffix($corner).lib]
foreach sram $srams {
  lappend libraries $sram_dir/lib/${sram}_$memory_suffix($corner).lib
}
foreach block $blocks {
  lappend libraries build/$block/views/${block}_$corner.lib
}
if {$spef eq ""} {
  fail "no SPEF given: the clock pins are judged on the routed top only"
}
foreach file [concat $libraries $database $spef $assumed] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
if {$failures} finish

# the figures that the tile's views were written with
if {$write eq ""} {
  source $assumed
  if {![info exists clock_pin_transition($corner)] || ![string is double -strict $clock_pin_transition($corner)]} {
    fail "$assumed gives no transition for the $corner corner"
    finish
  }
  set expected $clock_pin_transition($corner)
}

# One corner a session, read as the tile's views are written.
foreach library $libraries {
  read_liberty $library
}
read_db $database
file mkdir build/checks/tile_clock_pins
read_spef [scaled_spef $spef $corner build/checks/tile_clock_pins/${level}_$corner.spef]
set ::clock_tree_built 1
read_constraints

set pins {}
foreach block $blocks {
  foreach inst [get_cells -quiet -filter "ref_name == $block"] {
    set pin [get_pins -quiet [get_full_name $inst]/core_clk]
    if {![llength $pin]} {
      fail "[get_full_name $inst] has no core_clk pin"
      continue
    }
    lappend pins $pin
  }
}
if {![llength $pins]} {
  fail "no tile instance found"
  finish
}

# A clock net that the extraction misses would give an edge with no wire at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation gave no count"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  }
}
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_full_name $driver] in $unannotated} {
      fail "no parasitics on [get_full_name $net], which drives [get_full_name $pin]"
    }
  }
}

# the slower of the rising and the falling edge at each pin
set slowest 0.0
set fastest {}
foreach pin $pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no transition at [get_full_name $pin]"
    continue
  }
  set transition [expr {max($rise, $fall)}]
  set slowest [expr {max($slowest, $transition)}]
  set fastest [expr {$fastest eq {} ? $transition : min($fastest, $transition)}]
  if {$write ne ""} {
    puts [format "%s %s: transition %.3f ns" [get_full_name $pin] $corner $transition]
  } else {
    puts [format "%s %s: transition %.3f ns, views assume %.3f ns, tolerance %.2f ns" [get_full_name $pin] $corner \
      $transition $expected $tolerance_ns]
    if {abs($transition - $expected) > $tolerance_ns} {
      fail [format "%s transition %.3f ns at the %s corner is more than %.2f ns from the %.3f ns of %s" \
        [get_full_name $pin] $transition $corner $tolerance_ns $expected $assumed]
    }
  }
}
if {$failures} finish

if {$write ne ""} {
  set file [open $write w]
  set midpoint [expr {($fastest + $slowest) / 2.0}]
  puts $file [format %.3f $midpoint]
  close $file
  puts [format "fastest %.3f ns and slowest %.3f ns at the %s corner, midpoint %.3f ns written to %s" \
    $fastest $slowest $corner $midpoint $write]
}
finish
