# Route session of the rerouting ECO: routes, once, the nets that the repair
# sessions (eco.tcl) left without wire, then checks the antennas, counts the
# router's violations against the route stage's and places the fill.
#
# The detailed router keeps every net that arrives with its wire: in its
# passes 0 to 2 it routes only the nets without one, and from pass 3 on it
# may rip up any net beside a violation.
#
# ECO_SOURCE and ECO_OUTPUT name the databases read and written.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_source $::env(ECO_SOURCE)
set eco_output $::env(ECO_OUTPUT)
load_design $eco_source.odb 5_route.sdc
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco route: $unrouted nets without wire"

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
# via lies outside its worker's box. The session then destroys that net's
# wire too and routes again, up to five times.
set route_log $::env(LOG_DIR)/${eco_output}_drt.log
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
