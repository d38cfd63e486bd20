# One mode at one corner of flat timing across both levels, run by scripts/flat_timing

suppress_msg 1212
set name "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing: FAIL $::name $message"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Netlists
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design rsq_top

set slices [get_cells -quiet -filter "ref_name == rsq_slice" *]
if {[llength $slices] != 8} {
  fail "found [llength $slices] rsq_slice instances, not 8"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] has no netlist, so it is a black box"
  }
}

# Parasitics: the top's own, and the slice's once for every instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# A driver without parasitics counts only where its net has loads. CTS dummy
# loads and unused ports drive nothing.
set annotation $::env(FLAT_OUT)/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set unannotated {}
foreach line [split [read $file] \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin eq "" && [get_ports -quiet $driver] ne ""} {
    set pin [sta::get_port_pin [get_ports $driver]]
  }
  if {$pin eq ""} {
    fail "annotation report names $driver, which is not in the netlist"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set connected 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      incr connected
    }
  }
  $iterator finish
  if {$connected > 1} {
    lappend unannotated $driver
  }
}
close $file
if {[llength $unannotated]} {
  fail "[llength $unannotated] driven nets are unannotated, first [lindex $unannotated 0]"
}

# Constraints of the mode, read from the project root as in sign-off
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {!$::env(FLAT_IDEAL)}]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  if {[catch {source $sdc} message]} {
    fail "mode failed to read: $message"
  }
}

# Slice constraints on inner pins, which the top's SDC cannot name. The SRAM
# views are typical only and carry twice the derate, as in the slice's own
# constraints. In BIST mode the slice holds its macro muxes from the output of
# its bist_active register, where a constant from the top's pin cannot reach.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
if {$::env(FLAT_MODE) eq "mbist"} {
  foreach pin [get_pins -of_objects [get_cells u_slice*/bist_active*] -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
  }
}

# Analysis as in sign-off: propagated clocks unless asked, on-chip variation,
# asynchronous and gating checks
if {!$::env(FLAT_IDEAL)} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack of the whole design, in seconds like the paths below
set setup_wns [sta::time_ui_sta [worst_slack -max]]
set setup_tns [sta::time_ui_sta [total_negative_slack -max]]
set hold_wns [sta::time_ui_sta [worst_slack -min]]
set hold_tns [sta::time_ui_sta [total_negative_slack -min]]
if {$setup_wns < 0} {
  fail "setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
}
if {$hold_wns < 0} {
  fail "hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
}

# Worst paths across a slice boundary
set boundary [get_pins -of_objects $slices]
set report $::env(FLAT_OUT)/$::env(FLAT_MODE)_$::env(FLAT_CORNER).rpt
set paths $::env(FLAT_PATHS)
set file [open $report w]
puts $file "Flat timing, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
puts $file "Setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts $file "Hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"
puts $file ""
close $file
foreach {check side} {setup max hold min} {
  set slacks [lmap path [sta::find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
    $path slack
  }]
  set crossing_$check [expr {[llength $slacks] ? [ps [tcl::mathfunc::min {*}$slacks]] : "none"}]
  report_checks -path_delay $side -through $boundary -group_path_count $paths -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay $side -through $boundary -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

puts "flat_timing: result $::env(FLAT_MODE) $::env(FLAT_CORNER) [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $crossing_setup $crossing_hold [llength $::failures]"
