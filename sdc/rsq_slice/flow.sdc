# Slice constraints for placement, clock tree and routing. The test inputs are
# left free here, so that the flow times and repairs the shift paths too.
set clock_period 943
source sdc/rsq_slice/clocks.tcl
source sdc/rsq_slice/ports.tcl

# Flow-only margins, ahead of extraction. The first whole sign-off run found
# hold on scan_in up to 23.8 ps short and slew up to 341.8 ps on the test-mode
# net, both after the placement estimate had passed (runs/slice-route-2.rst).
# The flow therefore repairs hold from scan_in 30 ps beyond the sign-off
# constraint, and slew to 260 ps against the sign-off limit of 320 ps.
set_input_delay {*}$core -min -30 [get_ports {scan_in[*]}]
set_max_transition 260 [current_design]

# The first complete sign-off run (runs/signoff-1.rst) still found hold from
# in_data into the input FIFO 1.8 ps short at FF, under the flow's 5 ps repair
# margin. The cell inputs are therefore repaired 20 ps beyond sign-off too.
set_input_delay {*}$core -min -20 $cell_inputs

# At the top, the path from each egress port's ready input to the slice's
# eg_ready has too little setup slack at SS for the hold buffers that FF
# would need there, and the top's derates act on the whole clock path of the
# budget's reference register and of the slice's capture register. The
# slice therefore repairs hold from eg_ready 40 ps beyond the sign-off
# constraint, on its short paths only, which its timing view then carries.
set_input_delay {*}$core -min -40 [get_ports eg_ready]
