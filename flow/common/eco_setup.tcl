# ECO session setup, shared by the rerouting ECO (eco.tcl) and the
# metal-preserving one (eco_swap.tcl): the routed database, its extracted
# parasitics, the block's constraints and the figures before the repairs.
#
# ECO_SOURCE and ECO_OUTPUT name the databases read and written (5_route and
# 6_1_fill by default). With ECO_ONE_CORNER = 1 the session holds the one
# corner that CORNERS names, and times the forwarded clocks' paths as
# sign-off does, one corner at a time.

source $::env(SCRIPTS_DIR)/load.tcl

set eco_source [expr {[env_var_exists_and_non_empty ECO_SOURCE] ? $::env(ECO_SOURCE) : "5_route"}]
set eco_output [expr {[env_var_exists_and_non_empty ECO_OUTPUT] ? $::env(ECO_OUTPUT) : "6_1_fill"}]
set eco_one_corner [expr {[env_var_exists_and_non_empty ECO_ONE_CORNER] && $::env(ECO_ONE_CORNER)}]
if {$eco_one_corner && [llength $::env(CORNERS)] != 1} {
  error "eco: ECO_ONE_CORNER needs one corner in CORNERS, not '$::env(CORNERS)'"
}
load_design $eco_source.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Extracted parasitics
# The placement estimate goes first, so that nets which the repairs below
# create or change get an estimate, and every other net has its extracted
# values. ASAP7 has one set of extraction rules, so every corner reads the
# same file. The extraction runs in a session of its own
# (eco_extract.tcl): extract_parasitics drops the router's patches from the
# database that it runs on, and a reroute in that session found violations
# all over the slice (runs/closure-build-3.rst).
estimate_parasitics -placement
set eco_spef $::env(RESULTS_DIR)/${eco_source}_eco_routed.spef
set ::env(ECO_EXTRACT_ODB) $eco_source.odb
set ::env(ECO_EXTRACT_SPEF) $eco_spef
file delete -force $eco_spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 flow/common/eco_extract.tcl >@ stdout 2>@ stderr
if {![file exists $eco_spef]} {
  error "eco: the extraction session wrote no $eco_spef"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $eco_spef
}

# Constraints after the parasitics, so that the port budgets take the
# extracted clock arrivals
set ::clock_tree_built 1
log_cmd read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# With both corners loaded, a forwarded clock takes one corner's latency
# into the other's paths, so port budgets that count from it read misses of
# several hundred picoseconds that sign-off, one corner a session, does not
# have. Its paths are left out of this session's repairs, and the level's
# one-corner session repairs them.
#
# The one-corner session repairs the forwarded clocks' paths alone. Every
# other path has been repaired at both corners, and a hold buffer that this
# session added to one of them could break setup at the corner that it does
# not hold: the plane inputs' window between fast-corner hold and
# slow-corner setup is about 30 ps wide at SS (closure build 2).
set forwarded {}
set others {}
if {$eco_one_corner} {
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $::eco_forwarded_clocks} {
      lappend others $clock
    }
  }
  if {[llength $others]} {
    set_false_path -from $others -to $others
  }
} else {
  set forwarded [get_clocks -quiet $::eco_forwarded_clocks]
  if {[llength $forwarded]} {
    set_false_path -from $forwarded
    set_false_path -to $forwarded
  }
}

proc report_figures {label} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0}]
      puts [format "eco %s: %s %s worst %.1f ps, %d endpoints" $label $corner $delay $worst [llength $paths]]
    }
  }
  puts "eco $label: slew misses [sta::max_slew_violation_count],\
    capacitance misses [sta::max_capacitance_violation_count]"
}

report_figures before
