set top hough_tile
set srams {}
set blocks {}
set signal_layers Metal2-Metal4
set utilization 0.58
set margin 5.0
set scan_area_ratio 1.3

# two chains of the core clock on scan_in[1:0] and scan_out[1:0]
set chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}

# Cell area grows from the floorplan's estimate to the routed database (tie cells, port
# buffers, the clock tree and repair) by this factor, measured on the routed tile with its
# scripted clock tree (289,527 um2 against 269,035 um2). The stock tree's 1.12 left that tile
# at 55.7%.
set routed_growth 1.076

# a square core at the utilization
proc set_outline {cell_area} {
  set side [expr {sqrt($cell_area * $::routed_growth / $::utilization)}]
  set die [expr {$side + 2 * $::margin}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $::margin $::margin [expr {$die - $::margin}] [expr {$die - $::margin}]]
}

# every signal pin on the north edge: hits at the west end, candidates at the east end
proc place_level_pins {} {
  set width [expr {[[[block] getDieArea] dx] / double([[block] getDbUnitsPerMicron])}]
  set hits [get_ports {hit_valid hit_end hit_x[*] hit_y[*]}]
  set candidates [get_ports candidate_*]
  set middle [get_ports {core_clk core_rst_n tile_index[*] scan_en scan_mode scan_in[*] scan_out[*]}]
  set_io_pin_constraint -pin_names $hits -region top:[expr {0.02 * $width}]-[expr {0.30 * $width}]
  set_io_pin_constraint -pin_names $middle -region top:[expr {0.40 * $width}]-[expr {0.60 * $width}]
  set_io_pin_constraint -pin_names $candidates -region top:[expr {0.75 * $width}]-[expr {0.98 * $width}]
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
}

proc place_level_macros {} {
}

# Metal1 rails, narrow Metal4 straps, Metal5 straps as the tile's supply pins
proc build_level_grid {} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins Metal5
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch 40.0 -offset 10.0
  add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
  add_pdn_connect -grid core -layers {Metal1 Metal4}
  add_pdn_connect -grid core -layers {Metal4 Metal5}
}

set place_density 0.62
set before_global 6_bitslice
set max_chain 1450
set supply_pin_layer Metal5

# floorplan check
proc expected_edge {port} {
  return north
}

proc check_pin_order {} {
  set hits {}
  set candidates {}
  foreach bterm [[block] getBTerms] {
    if {[regexp {^hit_} [$bterm getName]]} { lappend hits [pin_x $bterm] }
    if {[regexp {^candidate_} [$bterm getName]]} { lappend candidates [pin_x $bterm] }
  }
  if {[tcl::mathfunc::max {*}$hits] >= [tcl::mathfunc::min {*}$candidates]} {
    fail "hit pins are not all west of the candidate pins"
  }
}

# bit-slice registers still where the script put them
proc check_level_macros {} {
  set file [open $::build/bitslice_locations.tsv]
  set moved 0
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance* $line]} continue
    lassign [split $line \t] name x y orient
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      fail "bit-slice register $name is missing"
      continue
    }
    lassign [$inst getLocation] at_x at_y
    if {abs($at_x / 1000.0 - $x) > 0.001 || abs($at_y / 1000.0 - $y) > 0.001 || [$inst getPlacementStatus] ne "FIRM"} {
      incr moved
    }
    incr count
  }
  close $file
  puts "bit-slice registers: $count, moved: $moved"
  if {$moved} {
    fail "$moved bit-slice registers moved"
  }
}

# routing
proc before_global_route {} {
}

# Metal2 keeps room for pin access. With no signals on Metal5, Metal3 stays open too.
proc adjust_routing_layers {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
}
