# Before the top's global route: the stage's timing repair leaves out the
# forwarded clock's paths

# With both corners loaded, the forwarded clock axi_clk_out takes one
# corner's latency into the other's paths. The AXI port budgets that count
# from it then read setup misses of 430 ps and hold misses of 515 ps that
# sign-off, one corner a session, does not have, and an earlier pass of this
# stage spent more than half an hour on them (runs/rsq_top_route-4.rst). Its
# paths are false for this repair only. Every other clock's latency is the
# same in both corners' sessions, so the other paths are repaired at both
# corners here, and sign-off times the AXI ports one corner at a time.
#
# Setup repair runs without buffer removal and gate cloning. With them, on
# the global-routed database of runs/rsq_top_route-4.rst, the worst lane tap
# path swung between -148 and -301 ps for over a hundred iterations; without
# them the repair took 214 s and the worst slack went from -185.2 to -142.8 ps.
if {[llength [info commands rsq_repair_timing_stock]] == 0} {
  rename repair_timing_helper rsq_repair_timing_stock
  proc repair_timing_helper {args} {
    set forwarded [get_clocks axi_clk_out]
    set_false_path -from $forwarded
    set_false_path -to $forwarded

    rsq_repair_timing_stock -setup -skip_buffer_removal -skip_gate_cloning -max_iterations 400
    rsq_repair_timing_stock -hold -max_buffer_percent 50

    unset_path_exceptions -from $forwarded
    unset_path_exceptions -to $forwarded
  }
}
