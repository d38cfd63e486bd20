# ECO stage of the routed top. The AXI ports count from the forwarded clock
# axi_clk_out, whose latency mixes the corners in a two-corner session, and
# the functional constraints clock the AXI registers by the divided clock
# axi_clk, whose legs through the test clock mux are balanced at SS only.
set eco_forwarded_clocks {axi_clk_out axi_clk}
set eco_level_step flow/rsq_top/eco_axi_leg.tcl
source flow/common/eco.tcl
