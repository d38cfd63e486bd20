# ECO stage of the routed slice, which has no forwarded clock
set eco_forwarded_clocks {}
source flow/common/eco.tcl
