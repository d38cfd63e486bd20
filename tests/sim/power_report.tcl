# Power of one netlist at the TT corner, from a VCD or with estimated activity

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# Activity from the simulation where there is one, otherwise every input
# toggles with the given density and OpenSTA propagates it
if {$::env(POWER_VCD) ne ""} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
} else {
  set_power_activity -input -activity $::env(POWER_INPUT_ACTIVITY)
}
report_activity_annotation

report_power -digits 6
