# Top constraints for placement, clock tree and routing, with the test
# inputs left free so that the flow repairs shift paths too
set clock_period 943
set tck_period 20000
set axi_divided 1
source sdc/rsq_top/clocks.tcl
source sdc/rsq_top/ports.tcl

# In capture the AXI domain runs on clk, and half of its 0.943 ns lies
# outside the top, so the AXI port paths have half as long inside as in func.
# Placement is timed in func, so the AXI ports get the rest of the divided
# period here, which leaves them the capture window. Without it the placer
# spread the read-data decode toward the CSR return bus, and the paths from
# s_axi_araddr missed by 100 ps in capture at global route.
set_input_delay -clock axi_clk_out -max [expr {1.5 * $clock_period}] $axi_inputs
set_output_delay -clock axi_clk_out -max [expr {1.5 * $clock_period}] $axi_outputs

# The test inputs change only between shift and capture, and the chains
# shift at 100 MHz, so their paths get ten core periods here, as in the
# shift mode, with the hold check left on the launch edge
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_multicycle_path 10 -setup -end -from $test_inputs
set_multicycle_path 9 -hold -end -from $test_inputs

# The top's first chain passes from the AXI reset synchronizer into the TAP
# and from the TAP back into the AXI domain. It shifts only in the scan
# modes, where the AXI domain runs on clk, so with scan_en free here it is
# bounded like the core's other TCK crossings.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks axi_clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks tck] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks axi_clk]

# Every sign-off mode holds test_mode and scan_en constant, and here they are
# free only so that the flow repairs the scan shift paths. Their paths into
# the TCK domain would otherwise take the one-period bound above from an input
# delay at the mean register clock, which no placement can meet.
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks tck]

# The slice's timing views carry no slew limit on their input pins, so the
# limit is set on the design here, at the sign-off data limit. The flow's
# repair then buffers the long nets into the slices too, such as the CSR
# write data, which reached u_slice0 with 1.87 ns of slew.
set_max_transition 320 [current_design]
