source flow/common.tcl
source flow/scaled_spef.tcl
# The typical corner too, whose Liberty holds some limits tighter than the slow one's (a flop
# output at 301 fF against 300 fF at the typical corner only).
set corners {slow typ fast}
set corner_suffix(typ) typ_1p20V_25C
set sram_suffix(typ) typ_1p20V_25C
# Each round repairs the database of the stage before it: flow/eco2.tcl sets a second round.
if {![info exists eco_from]} {
  set eco_from 13_droute
  set eco_to 14_eco
}
load_stage $eco_from
# A sg13g2_buf_1 that the repair put on a routed reset net drove 315 fF at 2.0 ns of slew once
# the net was routed again: the repair on routed nets takes stronger buffers.
set_dont_use [concat $dont_use_cells sg13g2_buf_1]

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
  # read as the sign-off command reads it: unscaled, a 1.5 mm net at 595 fF passed here and drove
  # 665 fF at the slow corner there
  foreach corner $::corners {
    read_spef -corner $corner [scaled_spef $::build/reports/$name.spef $corner $::build/reports/${name}_$corner.spef]
  }
}

extract_routed $build/$eco_from.odb ${eco_to}_routed
report_figures ${eco_to}_routed

set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A buffer of its own beside each input port that meets logic, which the sign-off command's port
# rule asks for, and which repair had left out on 21 short port nets.
proc buffer_input_ports {} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set core [[block] getCoreArea]
  set count 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [regexp {_clk$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set logic 0
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {$name eq $::diode_cell} continue
      lappend loads $iterm
      if {![regexp {^sg13g2_buf_} $name]} { set logic 1 }
    }
    if {!$logic} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create [block] $master port_buffer_${::eco_to}_$count]
    set branch [odb::dbNet_create [block] port_buffer_${::eco_to}_${count}_net]
    incr count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm X] connect $branch
  }
  global_connect
  puts "ECO: $count input ports buffered"
}

# The repairs judge the nets that they have not touched by the extracted parasitics: a driver over
# its capacitance or slew limit there is a buffer sized up, or any other cell that gets a buffer
# beside it for its loads. Repair had left 1.5 mm nets across the channel on sg13g2_buf_2.
proc mend_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  set macro_loads {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    # An SRAM pin 0.6 mm from its driver kept 0.66 ns of slew behind a stronger driver: the wire
    # is the cause, so a buffer goes beside the pin.
    if {[[$inst getMaster] isBlock] && ![$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend macro_loads [$net getName] $iterm
      }
      continue
    }
    # a slew over the limit at a load: its net's driver
    if {![$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set iterm ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set iterm $other }
      }
      if {$iterm eq ""} continue
      set inst [$iterm getInst]
    }
    dict set drivers [$inst getName] $iterm
  }
  set sized 0
  set buffered 0
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  foreach iterm [dict values $drivers] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_(\d+)$} $name -> size]} {
      set next [dict get {1 sg13g2_buf_4 2 sg13g2_buf_8 4 sg13g2_buf_8 8 sg13g2_buf_16 16 {}} $size]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr sized
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set buffer [odb::dbInst_create [block] $master mend_buffer_${::eco_to}_$buffered]
    set branch [odb::dbNet_create [block] mend_buffer_${::eco_to}_${buffered}_net]
    incr buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  set core [[block] getCoreArea]
  dict for {name iterms} $macro_loads {
    set net [[block] findNet $name]
    set inst [[lindex $iterms 0] getInst]
    set box [[lindex $iterms 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set buffer [odb::dbInst_create [block] $master mend_buffer_${::eco_to}_$buffered]
    set branch [odb::dbNet_create [block] mend_buffer_${::eco_to}_${buffered}_net]
    incr buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst && ![$load isOutputSignal]} {
        $load disconnect
        $load connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  global_connect
  puts "ECO: [dict size $drivers] drivers over a limit, $sized sized up, $buffered given a buffer, [dict size $macro_loads] of them beside an SRAM"
}

remove_fillers
global_route -start_incremental
buffer_input_ports
mend_electrical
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
global_route -end_incremental -congestion_report_file $build/reports/congestion_$eco_to.rpt

set route_options [list -output_drc $build/reports/${eco_to}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [check_antennas -report_file $build/reports/${eco_to}_antenna_$round.rpt] > 0} {incr round} {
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

save_stage $eco_to
extract_routed $build/$eco_to.odb ${eco_to}_repaired
report_figures $eco_to
