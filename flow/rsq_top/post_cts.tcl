# After the tree: balance the clk leaves, then time and repair

set_propagated_clock [all_clocks]
source flow/rsq_top/clock_balance.tcl

# Port budgets count from the mean register clock. The balancing step has
# taken out the divided clock, and the tree constraints time the AXI
# registers on clk.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Every scan hop between a gated FIFO entry and an ungated register needs a
# hold buffer or two, more than the default cap of a fifth of the instances
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
