# The early and late clock tree paths of a hardened block's Liberty view, in ns: the delay from
# its clock pin to its registers that write_timing_model puts in the view
# (min_clock_tree_path and max_clock_tree_path). Read by the top's tree stage, by its clock
# balancing on the routed database and by the own clock check.
proc clock_tree_paths {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*.\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$liberty has no ${side}_clock_tree_path"
    }
    lappend paths $value
  }
  return $paths
}
