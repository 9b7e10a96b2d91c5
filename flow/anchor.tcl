source flow/common.tcl
load_stage 5_grid

# Registers fixed beside the port that they serve, before global placement. The level's
# settings name them: each entry is a port and a pattern of register instance names. The
# registers are stacked in the rows nearest the port's pin, anchor_inset um inside the core.
set core [[block] getCoreArea]
set site [[lindex [[block] getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set rows [[block] getRows]

# the row that holds y, and its origin
proc row_at {x y} {
  foreach row $::rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return {}
}

set anchored 0
foreach {port pattern} $anchors {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "anchor port $port not found"
  }
  set pin [lindex [$bterm getBPins] 0]
  set pin_box [$pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set registers {}
  foreach inst [[block] getInsts] {
    if {[regexp $pattern [plain_name [$inst getName]]] && [is_register $inst]} {
      lappend registers $inst
    }
  }
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers]
  if {[llength $registers] == 0} {
    error "no register matches $pattern"
  }
  # the west edge's pins: the registers start anchor_inset inside the core, one row each
  set x [expr {[$core xMin] + [um $anchor_inset]}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_height) * $row_height}]
  foreach inst $registers {
    set row [row_at $x $y]
    if {$row eq {}} {
      error "no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [plain_name [$inst getName]]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    # FIRM is the FIXED status of DEF
    $inst setPlacementStatus FIRM
    puts "anchored [plain_name [$inst getName]] at [expr {$x / 1000.0}] [expr {[lindex [$row getOrigin] 1] / 1000.0}] um beside $port"
    incr anchored
    set y [expr {$y + $row_height}]
  }
}
puts "registers anchored: $anchored"

save_stage 6_anchor
