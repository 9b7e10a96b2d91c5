# Antenna figures of a level's pins for its abstract, which write_abstract_lef leaves out.
# A pin's gate area is the sum over the gates on its net inside the level, and its diffusion area
# the sum over the drivers and diodes there, each from the largest figure that the cell's LEF gives.

proc lef_antenna_areas {files} {
  set areas {}
  foreach path $files {
    set file [open $path]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        if {![dict exists $areas $macro $pin $kind] || $value > [dict get $areas $macro $pin $kind]} {
          dict set areas $macro $pin $kind $value
        }
      }
    }
    close $file
  }
  if {![dict size $areas]} {
    error "no antenna areas in $files"
  }
  return $areas
}

# annotate_abstract LEF CELL_LEFS: adds ANTENNADIFFAREA and ANTENNAGATEAREA to every signal pin of LEF
proc annotate_abstract {lef cell_lefs} {
  set areas [lef_antenna_areas $cell_lefs]
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] in {CORE_SPACER} || [$master getName] in $::fill_cells} continue
        set key [list [$master getName] [[$iterm getMTerm] getName]]
        if {[dict exists $areas {*}$key GATE]} {
          set gate [expr {$gate + [dict get $areas {*}$key GATE]}]
        }
        if {[dict exists $areas {*}$key DIFF]} {
          set diffusion [expr {$diffusion + [dict get $areas {*}$key DIFF]}]
        }
      }
    }
    if {$gate == 0 && $diffusion == 0} {
      error "pin [$bterm getName] reaches no gate, driver or diode"
    }
    dict set pins [$bterm getName] [list $gate $diffusion]
  }

  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set out {}
  set pin ""
  set annotated 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $pins $pin]} {
      lassign [dict get $pins $pin] gate diffusion
      if {$diffusion > 0} {
        lappend out [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
      }
      if {$gate > 0} {
        lappend out "    ANTENNAMODEL OXIDE1 ;"
        lappend out [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
      dict unset pins $pin
      incr annotated
    }
  }
  if {[dict size $pins]} {
    error "pins of the block missing from $lef: [dict keys $pins]"
  }
  set file [open $lef w]
  puts $file [join $out \n]
  close $file
  puts "antenna areas written for $annotated pins of $lef"
}
