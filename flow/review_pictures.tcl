source flow/common.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "review"}]
set stage [expr {$picture eq "congestion" ? "11_groute" : "final"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$stage.odb"}]
set out_dir [file normalize runs/pictures]

# Display controls and highlights only work with the gui running, even offscreen.
if {![gui::enabled]} {
  puts "review_pictures.tcl needs openroad -gui, with QT_QPA_PLATFORM=offscreen"
  exit 1
}

# the gui's fixed colours of highlight groups 0 to 7
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# region of a named cell: name pattern, label, highlight group
set regions(pasni_cvt) {
  {^u_hit_ingress0\.} {hit ingress 0} 0
  {^u_hit_ingress1\.} {hit ingress 1} 0
  {^u_merger\.(u_geometry|strip|scaled_|origin_|broadcast_|valid[1-4]|end[1-4]|u_product_gate|u_broadcast_gate|memory_|ring_read_stage|geometry_)} geometry 2
  {^u_merger\.} merger 1
  {^u_decision\.} {decision path} 4
  {^(u_ring_node|u_ring_reset_sync)\.} {ring node} 3
  {^u_registers\.} registers 5
}
set regions(hough_tile) {
  {^(input_|end_pipeline|scan_select)} {input registers} 0
  {^row\[\d\]\.u_row\.column\[} counters 3
  {^row\[\d\]\.u_row\.(onehot_|group\[)} {bin decode} 2
  {^row\[\d\]\.u_row\.} {r pipeline} 1
  {^(bin_entry|read_)} {row select} 4
  {^(group_|best_)} {best bin} 5
  {^candidate_} {output registers} 6
}
set macro_groups {hough_tile 7 RM_IHPSG13_* 6}
set macro_labels {
  u_tile0 {tile 0} u_tile1 {tile 1} u_tile2 {tile 2} u_tile3 {tile 3}
  u_hit_ingress0.u_fifo.u_macro {hit FIFO 0} u_hit_ingress1.u_fifo.u_macro {hit FIFO 1}
  u_merger.u_geometry.u_macro {geometry table}
  u_decision.u_cluster_ingress.u_buffer0.u_macro {cluster buffer 0}
  u_decision.u_cluster_ingress.u_buffer1.u_macro {cluster buffer 1}
}
set label_size 16

proc microns {value} {
  return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc is_clock_cell {name} {
  return [regexp {^(clk|delaybuf_)} $name]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE" && ![is_clock_cell [$inst getName]]}]
}

proc label_at {x y text color} {
  add_label -position [list $x $y] -anchor center -color $color -size $::label_size $text
}

proc macro_label {inst} {
  set name [plain_name [$inst getName]]
  return [expr {[dict exists $::macro_labels $name] ? [dict get $::macro_labels $name] : $name}]
}

# Synthesis flattened the hierarchy, so only registers and kept cells carry their block's name.
# Every other cell takes the region of the nearest named cell through the signal nets, leaving
# out the clock tree and nets of more than 16 pins (resets, scan enable).
proc assign_regions {rules} {
  set part {}
  set frontier {}
  foreach inst [[block] getInsts] {
    if {![is_logic $inst]} continue
    set name [plain_name [$inst getName]]
    foreach {pattern label group} $rules {
      if {[regexp $pattern $name]} {
        dict set part $inst $label
        lappend frontier $inst
        break
      }
    }
  }
  set named [llength $frontier]

  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set label [dict get $part $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {[dict exists $part $other] || ![is_logic $other]} continue
          dict set part $other $label
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  puts "cells named: $named, placed by connection: [expr {[dict size $part] - $named}]"
  return $part
}

proc die_area {west south} {
  set die [[block] getDieArea]
  return [list [expr {[microns [$die xMin]] - $west}] [expr {[microns [$die yMin]] - $south}] \
    [microns [$die xMax]] [microns [$die yMax]]]
}

# cells coloured by region, macros by kind, with labels and a legend under the die
proc review_picture {} {
  set rules $::regions($::level)
  set part [assign_regions $rules]
  foreach {pattern label group} $rules {
    set group_of($label) $group
  }

  set places {}
  dict for {inst label} $part {
    gui::highlight_inst [$inst getName] $group_of($label)
    dict lappend places $label [center $inst]
  }

  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict for {pattern group} $::macro_groups {
      if {[string match $pattern [$master getName]]} {
        gui::highlight_inst [$inst getName] $group
      }
    }
    lassign [center $inst] x y
    label_at [microns $x] [microns $y] [macro_label $inst] white
  }

  set die [[block] getDieArea]
  set width [microns [$die dx]]
  set legend_height [expr {$width / 20.0}]
  set west 0.0

  # region names on the top, row names on the tile
  if {$::level eq "pasni_cvt"} {
    dict for {label points} $places {
      set x [median [lmap point $points { lindex $point 0 }]]
      set y [median [lmap point $points { lindex $point 1 }]]
      label_at [microns $x] [microns $y] $label white
    }
  } else {
    set west [expr {$width / 12.0}]
    set rows {}
    dict for {inst label} $part {
      if {[regexp {^row\\?\[(\d)\\?\]\.u_row\.column} [$inst getName] -> row]} {
        dict lappend rows $row [lindex [center $inst] 1]
      }
    }
    foreach row [lsort [dict keys $rows]] {
      label_at [expr {[microns [$die xMin]] - $west / 2}] [microns [median [dict get $rows $row]]] "row $row" white
    }
  }

  # legend
  set legend {}
  if {$::level eq "pasni_cvt"} {
    lappend legend tiles 7 SRAMs 6
  }
  foreach {pattern label group} $rules {
    regsub { [0-9]+$} $label {} name
    if {$name ni $legend} {
      lappend legend $name $group
    }
  }
  # each entry as wide as its text
  set characters 0
  foreach {name group} $legend {
    incr characters [expr {[string length $name] + 6}]
  }
  set scale [expr {($width + $west) / $characters}]
  set x [expr {[microns [$die xMin]] - $west}]
  set y [expr {[microns [$die yMin]] - $legend_height / 2}]
  foreach {name group} $legend {
    set span [expr {([string length $name] + 6) * $scale}]
    label_at [expr {$x + $span / 2}] $y "\u25a0 $name" [lindex $::group_colors $group]
    set x [expr {$x + $span}]
  }

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_image -area [die_area $west $legend_height] -width 1600 $::out_dir/${::level}_review.png
}

# The gui's heat map reads the usage and capacity that global routing left in the database's
# gcell grid, which counts tracks taken by the layer adjustments and the grid as used.
proc congestion_picture {} {
  if {[[block] getGCellGrid] eq "NULL"} {
    puts "no global routing grid in $::database"
    exit 1
  }
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    label_at [microns $x] [microns $y] [macro_label $inst] white
  }

  # the heat map's own legend sits in the top right corner, here in a strip east of the die
  set die [[block] getDieArea]
  set width [microns [$die dx]]
  set east [expr {$width / 14.0}]
  set south [expr {$width / 40.0}]
  label_at [microns [$die xCenter]] [expr {[microns [$die yMin]] - $south / 2}] \
    "global route: usage over capacity per gcell, the larger of the two directions; tracks held back by the layer adjustments count as used" white
  set area [die_area 0 $south]
  lset area 2 [expr {[lindex $area 2] + $east}]

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing ShowLegend 1
  save_image -area $area -width 1600 $::out_dir/${::level}_congestion.png
}

read_db $database
puts "$picture picture of $database"
if {$picture eq "congestion"} {
  congestion_picture
} else {
  review_picture
}
