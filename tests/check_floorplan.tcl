# LEVEL=NAME openroad -exit tests/check_floorplan.tcl [DATABASE]
source flow/common.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/placed.odb"}]
read_db $database

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set units [[block] getDbUnitsPerMicron]
set die [[block] getDieArea]
set core [[block] getCoreArea]

# utilization: cells and macros over the core
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set used [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%)" $used [expr {100 * $utilization}]]
if {$used < 100 * $utilization - 4 || $used > 100 * $utilization + 12} {
  fail "utilization [format %.1f $used]% is off the target of [expr {100 * $utilization}]%"
}

# the edge a port lies on
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "port $name is not placed"
    continue
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
    fail "port $name is on [$layer getName], above $top_layer"
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set drivers 0
    if {[$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
      }
    }
    if {$drivers != 1} {
      fail "output $name has $drivers drivers"
    }
  }
  set edge [edge_of $bterm]
  set expected [expected_edge $name]
  if {$edge ne $expected} {
    fail "port $name is on the $edge edge, expected $expected"
  }
}
check_pin_order

# supply pins on the grid's pin layer
foreach net {VDD VSS} {
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply port $net"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne [list $supply_pin_layer]} {
    fail "$net pins on [lsort -unique $layers], expected $supply_pin_layer"
  }
}

check_level_macros

# keep-outs: no standard cell in a hard placement blockage, and only buffers, inverters, diodes
# and fill in a soft one
foreach blockage [[block] getBlockages] {
  set area [$blockage getBBox]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      if {[$blockage isSoft] && [regexp {^sg13g2_(buf|inv|antennanp|fill|decap)_?} [[$inst getMaster] getName]]} continue
      fail "[$inst getName] ([[$inst getMaster] getName]) lies in a [expr {[$blockage isSoft] ? "soft" : "hard"} ] keep-out"
    }
  }
}

# the nets a net reaches through buffers and delay cells, repair's and hold repair's included
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $nets
}

# scan chains: trace each from its scan_in port to its scan_out port
set on_chain [dict create]
foreach chain $chains {
  lassign $chain clock scan_in scan_out
  set net [[[block] findBTerm $scan_in] getNet]
  set length 0
  set reached 0
  while {1} {
    set next {}
    set nets [buffered_nets $net]
    foreach reached_net $nets {
      foreach iterm [$reached_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_register [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] > 1} {
      fail "the chain from $scan_in forks after $length flops"
      break
    }
    if {![llength $next]} {
      foreach reached_net $nets {
        foreach bterm [$reached_net getBTerms] {
          if {[$bterm getName] eq $scan_out} { set reached 1 }
        }
      }
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "[$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$next getName] $scan_in
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  puts "chain $scan_in to $scan_out: $length flops"
  if {!$reached} {
    fail "chain from $scan_in does not reach $scan_out"
  }
  if {$length > $max_chain} {
    fail "chain from $scan_in holds $length flops, over $max_chain"
  }
  if {$length && [regexp {first_stage} [$last getName]]} {
    fail "chain from $scan_in ends on a synchronizer's first stage"
  }
}
set scan_flops 0
foreach inst [[block] getInsts] {
  if {![is_register $inst]} continue
  if {![is_scan_register $inst]} {
    fail "[$inst getName] is no scan flop"
  } elseif {![dict exists $on_chain [$inst getName]]} {
    fail "[$inst getName] is on no chain"
  }
  incr scan_flops
}
puts "scan flops: $scan_flops, on chains: [dict size $on_chain]"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
