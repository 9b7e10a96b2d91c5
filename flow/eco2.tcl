# A second round of the ECO on the first round's result: the repairs of the first round work on
# estimated parasitics for the nets that they make, and left a flop output over its limit at the
# typical corner and a slow edge at two SRAM pins, seen only once those nets were extracted.
set eco_from 14_eco
set eco_to 15_eco2
source flow/eco.tcl
