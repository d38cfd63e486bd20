# Top power grid: M1/M2 rails and M5 to M7 straps where cells are, an M8/M9
# mesh over the whole die under the bump array, and the slices' M7 supply
# pins joined from the M8 straps that cross them

source flow/rsq_top/geometry.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid, the same straps as inside the slice
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default M6-M7 via array puts cuts 34 nm apart, under the deck's 45 nm
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Mesh. Each net's straps repeat at the mesh pitch, VDD a quarter pitch below
# and left of the bump centres and VSS a quarter pitch above and right, so the
# offsets come from the bump array. pdngen measures an offset from the core
# corner to the centre of the first strap.
set width $::env(TOP_MESH_WIDTH)
set pitch $::geometry(mesh_pitch)
lassign $::geometry(core) core_x0 core_y0
set offset_x [expr {(($::geometry(mesh_vdd_x) - $core_x0) % $pitch + $pitch) % $pitch}]
set offset_y [expr {(($::geometry(mesh_vdd_y) - $core_y0) % $pitch + $pitch) % $pitch}]
set spacing [expr {[geometry_um $pitch] / 2 - $width}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch [geometry_um $pitch] \
  -offset [geometry_um $offset_y] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch [geometry_um $pitch] \
  -offset [geometry_um $offset_x] -starts_with POWER
add_pdn_connect -grid top -layers {M7 M8}

# Default M8-M9 cut arrays break the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices. pdngen runs cell-grid M7 straps across a slice wherever they miss
# its own M7 pins, so a blockage keeps M7 over the slices to their pins. It
# stays in the database and keeps top signals off that layer over the slices too.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst $::geometry(slices) {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The slice grid's halo stays 0.1 um inside the rows' halo in y. At the rows'
# own halo pdngen cuts the M5 straps back from the slice's edge pins to just
# above the last rail, and that rail is then fed only from its ends.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.1}]
define_pdn_grid -name slice -macro -cells $::env(TOP_SLICE_MASTER) -orient {R0 MX} \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slice -layers {M7 M8}
