# Top at-speed scan capture, the AXI domain on clk
set clock_period 943
set tck_period 20000
set axi_divided 0
source sdc/rsq_top/clocks.tcl

# Test clock mux passes clk to the AXI domain, clock gates open, reset clears held off
set_case_analysis 1 [get_ports test_mode]
# Capture cycle takes the functional data
set_case_analysis 0 [get_ports scan_en]

source sdc/rsq_top/ports.tcl

# With scan_en held at 0, every scan flop and the reset synchronizer's own scan
# mux select their functional input, so no state depends on scan_in in this
# mode. The scan-in-paths check proves this on the netlists of both levels.
set_false_path -from [get_ports {scan_in[*]}]
