# A round after the clock balancing: its second round moved whole groups of sinks on estimated
# clock wires, which left an SRAM data input 0.017 ns short of hold at the fast corner once routed.
set eco_from 18_skew2
set eco_to 19_eco4
source flow/eco.tcl
