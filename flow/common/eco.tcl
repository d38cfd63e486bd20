# ECO stage of a routed block: last repairs, then a reroute of the touched nets.
# The level's own script sets eco_forwarded_clocks and sources this one.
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

# Slew and capacitance, then hold and setup
if {!$eco_one_corner} {
  log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50 -verbose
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
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route with the route stage's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# The router can stop with DRT-1231 on a pin of an untouched net whose old
# via lies outside its worker's box. We then destroy that net's wire too and
# route again, up to five times.
set route_log $::env(LOG_DIR)/5_4_eco_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$message ne "DRT-1231" || $attempt == 5 || [llength $pins] == 0} {
    error "eco: detailed route stopped with $message on attempt $attempt"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: DRT-1231 on $pin, wire of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Antennas on the rerouted nets
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Router's check against the route stage's own count
set violations [detailed_route_num_drvs]
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set routed_violations [regexp -all {violation type:} [read $stream]]
close $stream
puts "eco: $violations routing violations, $routed_violations after the route stage"
if {$violations > $routed_violations} {
  error "eco: the reroute left $violations violations, more than the route stage's $routed_violations"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and supplies
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/$eco_output.odb
