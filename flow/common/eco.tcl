# Repair session of the rerouting ECO on a routed block: the last repairs,
# with the wires of the touched nets removed and their global route redone.
# The route session (eco_route.tcl) routes them after the last repair
# session. The level's own script sets eco_forwarded_clocks and sources
# this one.
#
# The session's setup is in eco_setup.tcl. A level with a forwarded clock
# runs a session with one corner (ECO_ONE_CORNER) after the two-corner one,
# for those paths alone, at the slow corner and then at the fast one.

source flow/common/eco_setup.tcl

# Cells and net connections before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

log_cmd remove_fillers
log_cmd global_route -start_incremental

# Port buffers
# Scan ports that the stitcher joined straight to a chain flop get a buffer
# beside their pin, as every other port has.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set name eco_port_[regsub -all {\W} [$bterm getName] _]
  puts "eco: port buffer $name on [$bterm getName]"
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
}

# The level's own edits on the routed database, in the two-corner session
# only (the top's test clock mux leg, eco_axi_leg.tcl)
if {!$eco_one_corner && [info exists ::eco_level_step]} {
  source $::eco_level_step
}

# Slew and capacitance, then hold and setup. The slew margin is 15%: the
# repair times the nets it touches by the placement estimate, and a driver's
# output slew grows with its input's, so the routed wires of touched nets
# raise slews beyond them. On closure build 5's final top four pins came
# out up to 9% over the 320 ps limit at SS (u_tap/_0789_, an untouched
# INVx1, 328 ps) where the repair sessions, at 5%, had read none.
if {!$eco_one_corner} {
  log_cmd repair_design -slew_margin 15 -cap_margin 5 -verbose
}
# Hold buffers from the SLVT set. The repair picks the buffer of most delay
# per area, an LVT BUFx2 of about 10 ps at FF and 23 ps at SS, and the plane
# inputs' window between hold at FF and setup at SS is at least 4.8 ps
# wide on closure build 5's final top (13 ps at the median), so the repair
# stopped short of it on 344 endpoints. An SLVT buffer is a smaller step,
# and the port window step (eco_window.tcl) can still slow it to its LVT
# twin, which it cannot do to an LVT cell. On copies of closure build 5's routed top, through the
# repair sessions and then the window step on the global-route estimate,
# one corner a session, 17 plane inputs were left short of hold at FF with
# it (build/top_t2) and 64 without it (build/top_t3), each with the AXI
# leg step and the 15% slew margin; the stage as it was left 198
# (build/top_t0).
set eco_lvt_buffers [get_lib_cells {BUFx*_ASAP7_75t_L}]
set_dont_use $eco_lvt_buffers
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50 -verbose
unset_dont_use $eco_lvt_buffers
set_dont_use $::env(DONT_USE_CELLS)
if {[sta::worst_slack_cmd max] < 0} {
  log_cmd repair_timing -setup -skip_buffer_removal -verbose
}

report_figures repaired
if {[llength $forwarded]} {
  unset_path_exceptions -from $forwarded
  unset_path_exceptions -to $forwarded
}
if {[llength $others]} {
  unset_path_exceptions -from $others -to $others
}

# Legalize the new and resized cells only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets
# A net is rerouted when its pins changed or one of its cells is new,
# resized or moved. Every other wire stays as the route stage left it.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets to reroute"

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_output}.rpt

# The touched nets keep their new guides and no wire. The route session
# (eco_route.tcl) routes them once, after the last repair session, since
# each pass of the detailed router visits the whole die whatever the number
# of nets to route: the first rerouting session took 43 minutes a pass at
# 12 threads for 2,644 nets (runs/closure-build-4.rst). Until then the
# repair sessions time those nets by the placement estimate, since the
# extraction writes no parasitics for a net without wire.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} { incr unrouted }
}
puts "eco: $unrouted nets without wire for the route session"

orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb
