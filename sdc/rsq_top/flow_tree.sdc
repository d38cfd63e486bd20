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

# The slice's timing views carry no slew limit on their inputs, so the
# design gets the sign-off data limit, as in the flow's first constraints
set_max_transition 320 [current_design]
