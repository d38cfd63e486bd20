# Top constraints for the flow after the clock tree

# With both corners loaded, the divided AXI clock takes the slow corner's
# latency up to its divider at the fast corner as well (about 400 ps late at
# FF after the tree), and hold repair would then buffer misses that sign-off,
# one corner at a time, does not have. The AXI registers are therefore timed
# here on clk through the test clock mux, as in the scan modes. The tree
# balancing step has brought both legs of the mux to the core's mean at SS.
set clock_period 943
set tck_period 20000
set axi_divided 0
source sdc/rsq_top/clocks.tcl
source sdc/rsq_top/ports.tcl

# The chains shift at 100 MHz, so the test inputs get ten core periods, as
# in the shift mode, with the hold check left on the launch edge
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_multicycle_path 10 -setup -end -from $test_inputs
set_multicycle_path 9 -hold -end -from $test_inputs

# Every sign-off mode holds test_mode and scan_en constant, and here they are
# free only so that the flow repairs the scan shift paths
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks tck]

# The design gets a data slew limit 30 ps under sign-off's 320 ps, and the
# repairs aim SLEW_MARGIN under that. With 320 ps here, the final top of
# closure build 8 had 13 slice input pins across the spine at 324 to 335 ps
# at SS after detailed routing, driven by single lane tap cells
# (u_distributor/g_tap[1].g_west.u_tap/_0732_, an INVx1, to u_slice1/in_data[216]).
set_max_transition 290 [current_design]
