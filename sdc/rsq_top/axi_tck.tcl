# A top chain passes from a TAP register into the scan inputs of the AXI
# registers. It shifts only in the scan modes, where the AXI domain runs on
# clk. Where the AXI domain has its divided clock, the hop is bounded like the
# core's other TCK crossings and has no hold check. No path runs from the AXI
# domain into TCK in those modes.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks tck] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks axi_clk]
