# Clock latency, skew and slew of one layout at one corner, run by scripts/clock_measure

suppress_message STA 1212
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DATABASE)
if {$::env(CLOCK_FAULTS) ne ""} {
  source $::env(CLOCK_FAULTS)
}
set corner $::env(CLOCK_CORNER)
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Extracted parasitics, or the flow's estimate while developing
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
  puts "clock_measure: no global route, so parasitics are estimated from placement"
  estimate_parasitics -placement
}

# The mode's constraints with the tree propagated, as in sign-off
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $::env(CLOCK_ROOT)
source $::env(CLOCK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::worst_slack_cmd max

# Latency of a clock pin, midway between its early and late arrival, for
# each clock that reaches it on the edge that the cell samples
proc latencies {pin edge} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge] {
    dict set found $clock [lindex [dict values $corners] 0]
  }
  return $found
}

proc slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Sinks: register clock pins, and the clock pins of macros (SRAMs in the
# slice, slices at the top)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set sinks [dict create]
set kinds [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [$pin instance]]
  if {$inst in $macros} continue
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} continue
  set arrivals [latencies $pin $edge]
  if {![dict size $arrivals]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock latency} $arrivals {
    dict set sinks $clock [get_full_name $pin] $latency
  }
  dict set kinds [get_full_name $pin] register
}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set arrivals [latencies $pin rise]
    if {![dict size $arrivals]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict for {clock latency} $arrivals {
      dict set sinks $clock [get_full_name $pin] $latency
    }
    dict set kinds [get_full_name $pin] macro
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins see no clock, first [lindex $unclocked 0]"
}

# Registers on port paths: those that capture from an input, other than a
# clock or a path bounded only by a delay limit, and those that launch to an
# output with an output delay
set port_registers {}
set inputs [lmap pin [get_ports -quiet *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock_src [sta::get_port_pin $pin]]} continue
  set pin
}]
if {[llength $inputs]} {
  foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 100000000] {
    if {![$end is_path_delay] && [$end is_check]} {
      lappend port_registers [get_full_name [[$end target_clk_path] pin]]
    }
  }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000] {
  if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
    lappend outputs [$end pin]
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    lappend port_registers [get_full_name $pin]
  }
}
set port_registers [lsort -unique $port_registers]

# Figures of every clock
dict for {clock pins} $sinks {
  set period [[sta::find_clock $clock] period]
  set registers [dict filter $pins script {pin latency} {expr {[dict get $kinds $pin] eq "register"}}]
  set macro_pins [dict filter $pins script {pin latency} {expr {[dict get $kinds $pin] eq "macro"}}]
  foreach {label group} [list registers $registers macros $macro_pins] {
    if {![dict size $group]} continue
    set values [dict values $group]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock_measure: %s %s %s %d pins, latency %s min %s mean %s max ps, skew %s ps" $corner $clock $label \
      [dict size $group] [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]] \
      [ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]]
  }

  # Clock pin slew, held to the kit's limit at the typical corner
  set worst_slew 0
  set worst_pin ""
  set over 0
  dict for {pin latency} $pins {
    set value [slew [get_pins $pin]]
    if {$value > $worst_slew} {
      set worst_slew $value
      set worst_pin $pin
    }
    if {$value > 60e-12} {
      incr over
    }
  }
  puts "clock_measure: $corner $clock slew [ps $worst_slew] ps worst, at $worst_pin"
  if {$corner eq "TT" && $over} {
    fail "$clock slew [ps $worst_slew] ps at $worst_pin, $over of [dict size $pins] clock pins over 60 ps"
  }

  # Registers on port paths against the mean of all registers
  if {[dict size $registers]} {
    set values [dict values $registers]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set bar [expr {max(0.05 * $period, 30e-12)}]
    set worst 0
    set worst_pin ""
    set count 0
    set over 0
    foreach pin $port_registers {
      if {![dict exists $registers $pin]} continue
      incr count
      set off [expr {abs([dict get $registers $pin] - $mean)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin
      }
      if {$off > $bar} {
        incr over
      }
    }
    if {$count} {
      puts "clock_measure: $corner $clock port registers $count, farthest [ps $worst] ps from the mean at $worst_pin, limit [ps $bar] ps"
      if {$over} {
        fail "$clock port register $worst_pin is [ps $worst] ps from the mean, $over of $count over [ps $bar] ps"
      }
    }
  }
}

# Each slice's clock pin at the top
foreach name $macros {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  set pin [get_pins $name/clk]
  foreach {clock latency} [latencies $pin rise] {
    puts "clock_measure: $corner $clock slice pin $name/clk arrival [ps $latency] ps, slew [ps [slew $pin]] ps"
  }
}

foreach failure $failures {
  puts "clock_measure: FAIL $corner $failure"
}
puts "clock_measure: $corner done, [llength $failures] failed"
