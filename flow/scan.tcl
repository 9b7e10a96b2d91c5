source flow/common.tcl
load_stage 3_macros

# before the grid: scan_replace crashes on IHP once the grid is built
scan_replace

set plain 0
set scan 0
foreach inst [[block] getInsts] {
  if {![is_register $inst]} continue
  if {[is_scan_register $inst]} {
    incr scan
  } else {
    puts "not replaced: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
puts "scan flops: $scan, plain flops: $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage 4_scan
