# ECO stage of the routed top. The AXI ports count from the forwarded clock
# axi_clk_out, whose latency mixes the corners in a two-corner session.
set eco_forwarded_clocks {axi_clk_out}
source flow/common/eco.tcl
