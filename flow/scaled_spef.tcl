# The kit's extraction rules hold one nominal model. The sign-off command reads that extraction
# with its capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, on the
# C_UNIT line of its SPEF files; the flow, its views and the project's checks read it the same way.
array set ::capacitance_scale {slow 1.12 typ 1 fast 0.88}

# scaled_spef SPEF CORNER OUT: a copy of SPEF with the corner's capacitance scale, written to OUT
proc scaled_spef {spef corner out} {
  if {![info exists ::capacitance_scale($corner)]} {
    error "no capacitance scale for corner '$corner'"
  }
  set in [open $spef r]
  set file [open $out w]
  set found 0
  while {[gets $in line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $::capacitance_scale($corner) PF"
      set found 1
    }
    puts $file $line
  }
  close $in
  close $file
  if {!$found} {
    file delete $out
    error "no '*C_UNIT 1 PF' line in $spef"
  }
  return $out
}
