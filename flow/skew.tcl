# An ECO round that first balances the top's core clock on the parasitics extracted from the
# routed database (flow/LEVEL/skew.tcl), then repairs, legalizes and routes as the other rounds
# do (flow/eco.tcl). flow/skew2.tcl sets a second round.
source flow/common.tcl
source flow/$level/skew.tcl
if {![info exists eco_from]} {
  set eco_from 16_eco3
  set eco_to 17_skew
}
source flow/eco.tcl
