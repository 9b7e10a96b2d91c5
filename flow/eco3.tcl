# A third round: the second round's rerouting left a merger flop output at 316 fF against its
# 300 fF limit at the slow corner, seen only in that round's extracted result.
set eco_from 15_eco2
set eco_to 16_eco3
source flow/eco.tcl
