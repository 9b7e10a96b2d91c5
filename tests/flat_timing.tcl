# MODE=func|shift CORNER=slow|fast TOP_NETLIST=V TILE_NETLIST=V TOP_SPEF=S TILE_SPEF=S [OUT=DIR]
#   sta -no_init -exit tests/flat_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/flat"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cell_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "flat_timing $::mode $::corner: $::failures failures"
    exit 1
  }
  puts "flat_timing $::mode $::corner: passed"
  exit 0
}

set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach sram $srams {
  lappend libraries $sram_dir/lib/${sram}_$sram_suffix.lib
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {$::env($name) eq ""} {
    fail "no file given as $name"
  }
}
foreach file [concat $libraries $top_netlist $tile_netlist $top_spef $tile_spef constraints/pasni_cvt.$mode.sdc] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
if {$failures} finish

# one corner a session
foreach library $libraries {
  read_liberty $library
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design pasni_cvt

# each extraction scaled to the corner as the sign-off command reads it
source flow/scaled_spef.tcl
file mkdir $out
set top_scaled [scaled_spef $top_spef $corner $out/pasni_cvt_$corner.spef]
set tile_scaled [scaled_spef $tile_spef $corner $out/hough_tile_$corner.spef]
proc read_parasitics {} {
  read_spef $::top_scaled
  foreach tile $::tiles {
    read_spef -path $tile $::tile_scaled
  }
}

# The SDC propagates the clocks once a tree is built. Before the tree the run is a preview only.
set clock_loads [llength [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction == input"]]
set ::clock_tree_built [expr {$clock_loads <= 8}]
if {!$::clock_tree_built} {
  fail "core_clk drives $clock_loads pins at the top: no clock tree, so the clocks are ideal and the run cannot judge"
}

# The port budgets count from the mean arrival with parasitics, and the SDC's loads are timed
# wrongly until the parasitics are read again after them.
read_parasitics
read_sdc constraints/pasni_cvt.$mode.sdc
read_parasitics

# A path name that matches nothing in read_spef leaves nets without parasitics, with no error.
# Drivers without loads (unused SRAM outputs and ports, the tree's dummy clock loads, whose pins
# have no net at all) are left out. A listed driver that names neither a pin nor a net fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set unknown 0
set unconnected 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} continue
  set driver [get_pins -quiet $name]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
  if {[llength $driver] == 0 && ($net eq "" || $net eq "NULL")} {
    incr unknown
    if {$unknown <= 5} {
      puts "unannotated driver $name is neither a pin nor a net"
    }
    continue
  }
  if {$net eq "" || $net eq "NULL"} {
    incr unconnected
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    incr bare
    if {$bare <= 5} {
      puts "no parasitics on the net driven by $name"
    }
  }
}
puts "unannotated drivers: $unconnected without a net, $bare with loads, $unknown not found"
if {$unknown} {
  fail "$unknown unannotated drivers name neither a pin nor a net"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no count"
} elseif {$partial || $bare} {
  fail "$bare driven nets without parasitics and $partial partly annotated"
}

# worst paths that cross a tile's edge, and the worst anywhere
set boundary [get_pins -quiet [lmap tile $tiles {string cat $tile /*}]]
if {[llength $boundary] == 0} {
  fail "no tile instance found"
  finish
}
file mkdir $out
set report $out/$mode\_$corner.rpt
sta::redirect_file_begin $report
puts "flat timing, mode $mode, corner $corner\n$top_netlist with $top_spef\n$tile_netlist with $tile_spef for $tiles\n"
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay $side -group_path_count 3 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach side {max min} check {setup hold} {
  foreach scope {boundary all} {
    set found [expr {$scope eq "boundary" ? [worst $side -through $boundary] : [worst $side]}]
    if {![llength $found]} {
      fail "$check: no constrained path $scope"
      continue
    }
    lassign $found slack from to
    puts [format "%s %s %s %-8s worst %7.3f ns  %s -> %s" $mode $corner $check $scope $slack $from $to]
    if {$slack < 0} {
      fail [format "%s slack %.3f ns (%s) at the %s corner in %s mode" $check $slack $scope $corner $mode]
    }
  }
}
puts "paths in $report"
finish
