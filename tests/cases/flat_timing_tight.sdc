# Top functional mode at a third of the core period; scripts/flat_timing must report negative setup slack
set clock_period 314
set tck_period 20000
set axi_divided 1
source sdc/rsq_top/clocks.tcl

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source sdc/rsq_top/ports.tcl
