# ECO stage of the routed slice, which has no forwarded clock. It swaps
# threshold voltages only and keeps every wire (flow/common/eco_swap.tcl):
# the rerouting ECO (flow/common/eco.tcl) left the slice's routing broken in
# closure build 2 and in a trial of this build, 572,948 violations and 917
# nets without connection after the router's first iteration over the
# unchanged wires of the routed slice (runs/closure-build-3.rst).
set eco_forwarded_clocks {}
source flow/common/eco_swap.tcl
