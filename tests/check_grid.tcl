# TILE=DB [TOP=DB] [LOCATIONS=TSV] openroad -no_init -exit tests/check_grid.tcl
set tile_file [expr {[info exists ::env(TILE)] ? $::env(TILE) : "build/hough_tile/final.odb"}]
set top_file [expr {[info exists ::env(TOP)] ? $::env(TOP) : ""}]
set locations_file [expr {[info exists ::env(LOCATIONS)] ? $::env(LOCATIONS) : "build/hough_tile/bitslice_locations.tsv"}]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_grid: $::failures failures"
    exit 1
  }
  puts "check_grid: passed"
  exit 0
}

foreach file [concat $tile_file $locations_file $top_file] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
if {$failures} finish

proc load_block {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

set tile [load_block $tile_file]
set units [$tile getDbUnitsPerMicron]
set row_height [[[lindex [$tile getRows] 0] getSite] getHeight]
set tile_die [$tile getDieArea]
proc micron {value} {
  return [format %.2f [expr {$value / double($::units)}]]
}

# scripted locations against the routed tile
set scripted {}
set routed {}
set file [open $locations_file]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} continue
  set fields [split $line \t]
  if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 2]]} {
    fail "unreadable line in $locations_file: $line"
    continue
  }
  lassign $fields name x y
  dict set scripted $name [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
}
close $file
if {![dict size $scripted]} {
  fail "no locations in $locations_file"
}

set worst 0
set beyond 0
dict for {name point} $scripted {
  set inst [$tile findInst $name]
  if {$inst eq "NULL"} {
    fail "bit-slice register $name is missing from $tile_file"
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {max(abs($x - [lindex $point 0]), abs($y - [lindex $point 1]))}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $row_height} {
    incr beyond
    if {$beyond <= 10} {
      puts "$name is at ([micron $x], [micron $y]), scripted ([micron [lindex $point 0]], [micron [lindex $point 1]])"
    }
  }
  dict set routed $name [list $x $y [[$inst getMaster] getHeight]]
}
puts "hough_tile: [dict size $routed] of [dict size $scripted] bit-slice registers found, worst displacement [micron $worst] um, [micron $row_height] um allowed"
if {$beyond} {
  fail "$beyond bit-slice registers lie more than one row from their scripted location in the tile"
}

if {$top_file eq ""} finish

# The same registers in each tile instance of the top. The scripted location is placed through
# the orientation the floorplan intends (south R0, north MX), the routed one through the actual.
proc in_top {origin orient point} {
  lassign $origin origin_x origin_y
  lassign $point x y height
  set x [expr {$x - [$::tile_die xMin]}]
  set y [expr {$y - [$::tile_die yMin]}]
  switch $orient {
    R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
    MX { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y - $height}]] }
  }
  error "orientation $orient is not planned for a tile"
}

set top [load_block $top_file]
if {[$top getDbUnitsPerMicron] != $units} {
  fail "the top and the tile use different database units"
  finish
}
set core [$top getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set tiles 0
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "hough_tile"} continue
  incr tiles
  set name [$inst getName]
  if {[$master getWidth] != [$tile_die dx] || [$master getHeight] != [$tile_die dy]} {
    fail "the top's hough_tile is [micron [$master getWidth]] x [micron [$master getHeight]] um, the routed tile [micron [$tile_die dx]] x [micron [$tile_die dy]] um"
    continue
  }
  set box [$inst getBBox]
  set planned [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "R0" : "MX"}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is $orient, planned $planned"
    continue
  }
  set origin [$inst getOrigin]
  set worst 0
  set beyond 0
  dict for {register point} $routed {
    set height [lindex $point 2]
    lassign [in_top $origin $planned [concat [dict get $scripted $register] $height]] planned_x planned_y
    lassign [in_top $origin $orient $point] x y
    set distance [expr {max(abs($x - $planned_x), abs($y - $planned_y))}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $row_height} {
      incr beyond
    }
  }
  puts "$name: $orient at ([micron [lindex $origin 0]], [micron [lindex $origin 1]]), worst displacement [micron $worst] um"
  if {$beyond} {
    fail "$name: $beyond bit-slice registers lie more than one row from their scripted location"
  }
}
if {$tiles != 4} {
  fail "the top holds $tiles tiles, expected 4"
}
finish
