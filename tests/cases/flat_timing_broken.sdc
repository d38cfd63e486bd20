# Top functional mode that names a ninth slice and a missing file; scripts/flat_timing must report both
source sdc/rsq_top/func.sdc

set_case_analysis 1 [get_pins u_slice8/bist_mode]
source sdc/rsq_top/modes.tcl
