# Slice power grid: M1/M2 rails, M5 and M6 straps over cells and macros, M7
# straps as the block's supply pins for the top's M8 mesh

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name slice -voltage_domains CORE -pins M7
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# pdngen's default M6-M7 via array puts cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM pins are M4 stripes across each macro. The core's M5 straps, 5.4 um
# apart, crossed an 8.36 um regfile once or twice a net, and the first whole
# sign-off run found a 3.07% drop there (slice-route-2). Over the macros the
# M5 straps therefore stand 1.08 um apart, seven or eight a net on a regfile,
# and join the core's M6 straps that run across the macros.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
