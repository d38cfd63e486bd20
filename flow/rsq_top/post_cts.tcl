# After the tree: balance the clk leaves, then time and repair

set_propagated_clock [all_clocks]
source flow/rsq_top/clock_balance.tcl

# Port budgets count from the mean register clock. The balancing step has
# taken out the divided clock, and the tree constraints time the AXI
# registers on clk.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Every scan hop between a gated FIFO entry and an ungated register needs a
# hold buffer or two, more than the default cap of a fifth of the instances.
# The forwarded clock's paths are left out, as at global route (pre_grt.tcl),
# since with both corners loaded their budgets mix the corners' latencies.
set forwarded [get_clocks axi_clk_out]
set_false_path -from $forwarded
set_false_path -to $forwarded
repair_timing_helper -max_buffer_percent 50
unset_path_exceptions -from $forwarded
unset_path_exceptions -to $forwarded
detailed_placement
check_placement -verbose
