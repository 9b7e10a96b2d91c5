set top pasni_cvt
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks {hough_tile}
set signal_layers Metal2-Metal5
set utilization 0.52
set margin 10.0
set scan_area_ratio 1.3
set channel 30.0
set halo 10.0
set place_density 0.60
set before_global 6_anchor

# The cluster link's ready register and the state that it is computed from (the fill port and
# the two held flags) take only the west port's valid and type bits and the registered releases.
# Left to the placer, they went east beside the cluster buffers, so that the valid crossed the
# horizontal channel on one 1.7 mm wire to ready and ready crossed back to its west pin: in
# clock-trees-3 that path missed setup by 0.097 ns. Fixed beside the cluster_valid pin, only the
# registered releases cross the die, with a whole cycle. flow/anchor.tcl places them.
set anchors {
  cluster_valid {^u_decision\.u_cluster_ingress\.(cluster_ready|fill_port|held\[[01]\])\$}
}
set anchor_inset 30.0
set max_chain 1450

# The top's cells grow from the floorplan's estimate to the routed database (tie cells, diodes,
# the clock tree with its balancing delays, and repair) by this factor, measured at global
# route on the top with its own clock trunk (332,316 um2 against 259,347 um2).
set routed_growth 1.28

# three chains of the core clock and one of the ring clock; the tiles' chains pass through their pins
set chains {
  {core_clk scan_in[8] scan_out[8]}
  {core_clk scan_in[9] scan_out[9]}
  {core_clk scan_in[10] scan_out[10]}
  {ring_clk scan_in[11] scan_out[11]}
}

proc micron {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

# a core twice as wide as tall at the utilization, tiles and SRAMs included, with the cells'
# growth to the routed database, and tall enough for the tiles with their channel
proc set_outline {cell_area} {
  set macro_area 0.0
  set tile_height 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master getName] eq "hough_tile"} {
      set tile_height [micron [$master getHeight]]
    }
  }
  set core_area [expr {($cell_area * $::routed_growth + $macro_area) / $::utilization}]
  set height [expr {max(sqrt($core_area / 2.0), 2 * $tile_height + $::channel + 80.0)}]
  set width [expr {$core_area / $height}]
  puts "macro area [format %.0f $macro_area] um2, core [format %.0f $width] x [format %.0f $height] um"
  set die_width [expr {$width + 2 * $::margin}]
  set die_height [expr {$height + 2 * $::margin}]
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $::margin $::margin [expr {$die_width - $::margin}] [expr {$die_height - $::margin}]]
}

# links on the west, decisions on the east, ring, scan and clocks on the south
proc place_level_pins {} {
  set die [[block] getDieArea]
  set width [micron [$die dx]]
  set height [micron [$die dy]]
  set west [get_ports {hit0_* hit1_* cluster_*}]
  set east [get_ports decision_*]
  set clocks [get_ports {core_clk core_rst_n}]
  set ring [get_ports {ring_*}]
  set scan [get_ports {scan_*}]
  set_io_pin_constraint -pin_names $west -region left:[expr {0.25 * $height}]-[expr {0.75 * $height}]
  set_io_pin_constraint -pin_names $east -region right:[expr {0.25 * $height}]-[expr {0.75 * $height}]
  set_io_pin_constraint -pin_names $clocks -region bottom:[expr {0.48 * $width}]-[expr {0.52 * $width}]
  set_io_pin_constraint -pin_names $ring -region bottom:[expr {0.05 * $width}]-[expr {0.25 * $width}]
  set_io_pin_constraint -pin_names $scan -region bottom:[expr {0.30 * $width}]-[expr {0.45 * $width}]
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks
}

proc find_macro {master_name index} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  return [lindex $found $index]
}

proc put_macro {inst x y orient} {
  set grid 0.48
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set box [$inst getBBox]
  odb::dbBlockage_create [block] \
    [expr {[$box xMin] - [um $::halo]}] [expr {[$box yMin] - [um $::halo]}] \
    [expr {[$box xMax] + [um $::halo]}] [expr {[$box yMax] + [um $::halo]}]
}

# Tiles as a 2 by 2 block in the middle, south ones R0 and north ones MX, so that every tile's
# pins face the channel between the rows. SRAM pins are on their bottom edge.
proc place_level_macros {} {
  set core [[block] getCoreArea]
  set core_x [micron [$core xMin]]
  set core_y [micron [$core yMin]]
  set core_width [micron [$core dx]]
  set core_height [micron [$core dy]]
  set center_x [expr {$core_x + $core_width / 2.0}]
  set center_y [expr {$core_y + $core_height / 2.0}]

  set tile [find_macro hough_tile 0]
  set tile_width [micron [[$tile getMaster] getWidth]]
  set tile_height [micron [[$tile getMaster] getHeight]]
  set west_x [expr {$center_x - $::channel / 2.0 - $tile_width}]
  set east_x [expr {$center_x + $::channel / 2.0}]
  set south_y [expr {$center_y - $::channel / 2.0 - $tile_height}]
  set north_y [expr {$center_y + $::channel / 2.0}]
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} x [list $west_x $east_x $west_x $east_x] \
      y [list $south_y $south_y $north_y $north_y] orient {R0 R0 MX MX} {
    place_macro -macro_name $name -location [list [expr {round($x / 0.48) * 0.48}] [expr {round($y / 3.78) * 3.78}]] -orientation $orient -exact
  }

  # The channels stay plain, for the broadcast, the candidates, the tiles' clocks and the scan
  # wires, and a halo keeps cells off the tiles' edges. Rows in the horizontal channel, under a
  # soft blockage for repeaters, drew 120 cells and 278 diodes there, and global routing then
  # overflowed at the channels' crossing and mouths (467 overflows, against none when plain).
  set east_edge [expr {$east_x + $tile_width}]
  set north_edge [expr {$north_y + $tile_height}]
  odb::dbBlockage_create [block] [um $west_x] [um [expr {$south_y + $tile_height}]] [um $east_edge] [um $north_y]
  odb::dbBlockage_create [block] [um [expr {$west_x + $tile_width}]] [um $south_y] [um $east_x] [um $north_edge]
  foreach box [list \
      [list [expr {$west_x - $::halo}] [expr {$south_y - $::halo}] $west_x [expr {$north_edge + $::halo}]] \
      [list $east_edge [expr {$south_y - $::halo}] [expr {$east_edge + $::halo}] [expr {$north_edge + $::halo}]] \
      [list $west_x [expr {$south_y - $::halo}] $east_edge $south_y] \
      [list $west_x $north_edge $east_edge [expr {$north_edge + $::halo}]]] {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create [block] [um $x1] [um $y1] [um $x2] [um $y2]
  }

  # west: the hit FIFOs on the north and south edges, the geometry table above the channel mouth
  set fifo [lindex [get_macro_size RM_IHPSG13_2P_256x32_c2_bm_bist] 1]
  put_macro [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist 0] [expr {$core_x + $::halo}] [expr {$core_y + $core_height - $fifo - $::halo}] R0
  put_macro [find_macro RM_IHPSG13_2P_256x32_c2_bm_bist 1] [expr {$core_x + $::halo}] [expr {$core_y + $::halo}] MX
  put_macro [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist 0] [expr {$core_x + $::halo}] [expr {$center_y + 120.0}] R0

  # east: the cluster buffers on the north and south edges, pins to the replay logic between them
  set buffer [get_macro_size RM_IHPSG13_1P_256x32_c2_bm_bist]
  set buffer_x [expr {$core_x + $core_width - [lindex $buffer 0] - $::halo}]
  put_macro [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist 0] $buffer_x [expr {$core_y + $core_height - [lindex $buffer 1] - $::halo}] R0
  put_macro [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist 1] $buffer_x [expr {$core_y + $::halo}] MX

  # Rows end half a channel from each macro, so that no strip of rows is left inside a channel
  # without a strap to feed it.
  cut_rows -halo_width_x [expr {$::channel / 2}] -halo_width_y [expr {$::channel / 2}]
}

proc get_macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [micron [$master getWidth]] [micron [$master getHeight]]]
}

# Metal1 rails tied to TopMetal1 straps, TopMetal2 straps as the block's supply pins. Metal5 straps
# cross the SRAMs' Metal4 supply pins, and TopMetal1 straps cross the tiles' Metal5 pins.
proc build_level_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
  add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -grid_over_boundary -halo {2 2 2 2}
  add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

  define_pdn_grid -name tile -macro -cells hough_tile -grid_over_boundary
  add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
}
set supply_pin_layer TopMetal2

# floorplan check
proc expected_edge {port} {
  if {[regexp {^(hit[01]_|cluster_)} $port]} { return west }
  if {[regexp {^decision_} $port]} { return east }
  return south
}

proc check_pin_order {} {
  set width [[[block] getDieArea] dx]
  foreach name {core_clk core_rst_n} {
    set x [pin_x [[block] findBTerm $name]]
    if {abs($x - $width / 2) > 0.05 * $width} {
      fail "$name is not at the middle of the south edge"
    }
  }
}

# tiles south R0 and north MX, SRAM pins facing the logic, everything inside the core
proc check_level_macros {} {
  set expected {u_tile0 R0 u_tile1 R0 u_tile2 MX u_tile3 MX}
  set core [[block] getCoreArea]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[dict exists $expected $name] && [$inst getOrient] ne [dict get $expected $name]} {
      fail "$name is [$inst getOrient], expected [dict get $expected $name]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is not fixed"
    }
  }
}

# the clock tree's procedures, which the tree stage alone calls
source flow/pasni_cvt/cts.tcl

# The tile's abstract has no antenna gate area, so a wire from a tile output can break the
# antenna rule at the gates that it reaches while the router's check passes: a diode stands
# beside each gate that a tile output drives. The tile's inputs have diodes of their own inside
# the tile, beside its pins.
proc before_global_route {} {
  set master [[ord::get_db] findMaster $::diode_cell]
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "hough_tile"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        set diode [odb::dbInst_create [block] $master tile_diode_[incr count]]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
      }
    }
  }
  puts "diodes beside the gates that the tiles drive: $count"
  global_connect
  detailed_placement
}

proc adjust_routing_layers {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
