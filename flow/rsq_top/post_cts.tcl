# After the tree: balance the clk leaves, then time and repair as the slice does

set_propagated_clock [all_clocks]
source flow/rsq_top/clock_balance.tcl
source flow/common/post_cts.tcl
