# The top's first chain passes from the AXI reset synchronizer into the TAP
# and from the TAP back into the AXI domain through lockup latches. It shifts
# only in the scan modes, where the AXI domain runs on clk. Where the AXI
# domain has its divided clock, the hops are bounded like the core's other
# TCK crossings and have no hold check.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks axi_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks tck] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks axi_clk]
