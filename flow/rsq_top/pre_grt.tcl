# Before the top's global route: the stage's timing repair leaves out the
# forwarded clock's paths

# With both corners loaded, the forwarded clock axi_clk_out takes one
# corner's latency into the other's paths. The AXI port budgets that count
# from it then read setup misses of 430 ps and hold misses of 515 ps that
# sign-off, one corner a session, does not have, and an earlier pass of this
# stage spent more than half an hour on them (runs/rsq_top_route-4.rst). Its
# paths are false for this repair only. Every other clock's latency is the
# same in both corners' sessions, so the other paths are repaired at both
# corners here, and sign-off times the AXI ports one corner at a time.
#
# Setup repair runs without buffer removal and gate cloning. With them, on
# the global-routed database of runs/rsq_top_route-4.rst, the worst lane tap
# path swung between -148 and -301 ps for over a hundred iterations; without
# them the repair took 214 s and the worst slack went from -185.2 to -142.8 ps.
if {[llength [info commands rsq_repair_timing_stock]] == 0} {
  rename repair_timing_helper rsq_repair_timing_stock
  proc repair_timing_helper {args} {
    set forwarded [get_clocks axi_clk_out]
    set_false_path -from $forwarded
    set_false_path -to $forwarded

    rsq_repair_timing_stock -setup -skip_buffer_removal -skip_gate_cloning -max_iterations 400
    rsq_repair_timing_stock -hold -max_buffer_percent 50
    rsq_hold_finish

    unset_path_exceptions -from $forwarded
    unset_path_exceptions -to $forwarded
  }
}

# Hold endpoints that the resizer leaves. Its hold repair stops with RSZ-0064
# on the plane inputs and the slices' eg_ready inputs, whose window between
# setup at SS and hold at FF is narrow: the port budget counts from a
# reference register's clock, and the 5% derates act on the whole insertion
# delay of that clock and of the capture clock. A buffer at the endpoint
# would delay the registers' own feedback paths too, whose setup slack is
# smaller. So each path from an input port that is still short of the
# margin at the fast corner gets a BUFx2 in front of the first load after
# the port's buffer, the loads of one net behind one buffer, one a round,
# while the setup slack through that load stays above the guard plus the
# buffer's delay at SS (about 1.7 times that at FF). The window then holds
# part of the mend where it is narrower than the shortfall. Paths that
# start at a register are left to the resizer.
proc rsq_hold_finish {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_guard 5.0
  set buffer_delay 22.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set held 0
  set internal 0
  for {set round 1} {$round <= 8} {incr round} {
    # Pins and slacks first: a later timing query frees the path ends
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pins [lmap point [get_property $path points] { get_property $point pin }]
      lappend ends $pins [get_property $path slack]
    }
    set loads {}
    foreach {pins slack} $ends {
      set start [lindex $pins 0]
      if {![$start is_top_level_port]} {
        incr internal
        continue
      }
      # The first load after the port's buffer: the second input pin
      set inputs [lmap pin [lrange $pins 1 end] {
        if {[get_property $pin direction] ne "input"} continue
        set pin
      }]
      set load [lindex $inputs 1]
      if {$load eq ""} {
        set load [lindex $inputs 0]
      }
      if {$load eq ""} continue
      set need [expr {$margin - $slack}]
      set name [get_full_name $load]
      if {![dict exists $loads $name] || $need > [lindex [dict get $loads $name] 1]} {
        dict set loads $name [list $load $need]
      }
    }
    set nets {}
    dict for {name entry} $loads {
      lassign $entry load need
      set setup [get_property $load slack_max]
      if {$setup eq "" || $setup - $buffer_delay < $setup_guard} {
        incr held
        continue
      }
      dict lappend nets [get_full_name [get_nets -of_objects $load]] $load
    }
    if {![dict size $nets]} break
    dict for {net pins} $nets {
      set db_pin [sta::sta_to_db_pin [lindex $pins 0]]
      lassign [$db_pin getAvgXY] found x y
      set name hold_finish_[incr inserted]
      insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $name \
        -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    utl::info FLW 966 "Hold finish round $round: [dict size $nets] nets"
  }
  set left [llength [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
                       -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 965 "Hold finish: $inserted buffers; $held load checks held back for setup and $internal paths from registers left, over all rounds; $left endpoints short of hold at FF"
}
