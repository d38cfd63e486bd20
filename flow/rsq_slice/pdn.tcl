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

# The rows between two regfiles are about 6.7 um wide. At a 5.4 um pitch the
# halos took one of their two M5 straps and the rails carried 3 to 5 um to
# the other, so the core M5 straps stand 2.7 um apart.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# The regfiles' current runs along M6 from the nearest M7 strap. The M6 drop
# grows with the square of the M7 pitch, so M7 repeats every 5.4 um, over the
# 10.8 um positions and halfway between them, and M6 is twice the old width.
add_pdn_stripe -grid slice -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# pdngen's default M6-M7 via array puts cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM pins are M4 stripes across each macro. Over the macros the M5 straps
# join the core's M6 straps that run across them. The solver puts a stripe's
# whole current at its midpoint, so the straps next to it carry most of it:
# at 0.54 um per net they have half the resistance of a 1.08 um pitch, and
# keep the square cuts that wider straps would turn into bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
