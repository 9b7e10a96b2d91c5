source flow/common.tcl
load_stage 10_cts
set_dont_use $dont_use_cells

# A diode beside each input pin, because the wires outside the level reach the gates behind it
# while this level's antenna check can't see them.
set diode_master [[ord::get_db] findMaster $diode_cell]
set core [[block] getCoreArea]
set diodes 0
set input_diodes {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [regexp {_clk$} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create [block] $diode_master input_diode_[incr diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend input_diodes $diode $bterm
}
puts "input diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

before_global_route
adjust_routing_layers
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures 11_groute_first

# repair on the global routes, hold and limits with the scan enable free
free_scan_enable
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
free_scan_enable
repair_timing -hold -hold_margin 0.1 -verbose
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental

# Hold repair puts its delay cells beside the pins, and the legaliser had moved some input diodes
# away from them: in release 1.1 a tile's hit_y[1] reached its diode only through Metal4, so that
# the strict antenna deck counted the top's Metal3 wire against the delay cell's gate alone (ratio
# 304). Each input diode moves beside the gate on its pin's net that lies nearest the pin.
set moved 0
foreach {diode bterm} $input_diodes {
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[[$diode findITerm A] getNet] ne $net} {
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
  }
  set nearest {}
  set nearest_distance {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $diode_cell || ![$iterm isInputSignal]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest ne {}} {
    set box [$nearest getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr moved
  }
}
puts "input diodes moved beside the gate nearest their pin: $moved"
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt

# diodes where the routes break the antenna ratio, with a margin for the detailed routes
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_figures 11_groute
save_stage 11_groute
