# A second balancing round on the first one's extracted result: the first round's delays and
# repairs are judged there by parasitics of the nets that they touched, which were routed again.
set eco_from 17_skew
set eco_to 18_skew2
source flow/skew.tcl
