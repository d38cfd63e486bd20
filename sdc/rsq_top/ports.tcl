# Top port budgets by interface, against the mean clock arrival at the registers

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Plane links. The deskew blocks across the die register late, so only a
# third of the period is left at the pins.
set plane_inputs [get_ports {pl*_valid pl*_sop pl*_hdr[*] pl*_data[*]}]
set_input_delay {*}$core -max 610 $plane_inputs
set_input_delay {*}$core -min 0 $plane_inputs
set_output_delay {*}$core -max 610 [get_ports pl*_credit]
set_output_delay {*}$core -min 0 [get_ports pl*_credit]

# Egress streams to the adjacent MACs
set_input_delay {*}$core -max 420 [get_ports eg*_ready]
set_input_delay {*}$core -min 0 [get_ports eg*_ready]
set egress_outputs [get_ports {eg*_valid eg*_sop eg*_hdr[*] eg*_data[*]}]
set_output_delay {*}$core -max 420 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# AXI4-Lite, half the AXI period against the forwarded clock, which carries
# clk itself in the scan modes, so half of 0.943 ns in capture
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set axi_budget [expr {($axi_divided ? 2 : 1) * 0.5 * $clock_period}]
set_input_delay -clock axi_clk_out -max $axi_budget $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max $axi_budget $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# TAP, 40% of TCK. TDO leaves on the falling edge and is taken on the rising one.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Forwarded AXI clock. The port carries the generated clock axi_clk_out and
# no data, so the timer finds no path to it, and a budget counted from clk
# would time nothing. It has none: the AXI master is clocked by axi_clk_out
# alone, and the AXI ports are timed against it (review finding C3).

# Test control and scan chains at the east edge
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max 100 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Resets. rst_n and axi_aresetn are asynchronous and reach only synchronizer
# clear pins, and trst_n clears the TAP controller directly, as IEEE 1149.1
# requires. Each is bounded to one period of its clock and has no hold check.
# The reset inputs count from the clock source rather than the mean register
# arrival, because the bound ignores the capture latency and would otherwise
# leave the wire only the difference.
set_input_delay -clock clk 0 [get_ports {rst_n axi_aresetn}]
set_max_delay -ignore_clock_latency $clock_period -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TCK and core crossings. The MBIST run level, the select toggle and the
# Test-Logic-Reset flag cross into clk through two-flop synchronizers, the
# status acknowledge back into
# TCK; the select bits and the holding register stay still while their toggle
# crosses. Each crossing is bounded to one core period, without hold.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
