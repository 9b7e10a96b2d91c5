source flow/common.tcl
load_stage 4_scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
build_level_grid
global_connect
pdngen

# every supply pin on its net
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are unconnected"
}

save_stage 5_grid
