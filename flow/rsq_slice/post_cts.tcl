# Slice clock tree fixes after the builder, then the shared timing repair

# The builder sizes the tree on its own wire model, hangs up to four 25 fF
# SRAM clock pins on one leaf, and balances the clock gates' subtrees only
# roughly. We therefore buffer long clock wires, give each slow SRAM clock pin
# a driver of its own, and delay every port register that comes more than
# trim_window before the mean register clock, all on the placement estimate
# at the slow corner. Sign-off allows 47.15 ps (5% of the period) from the mean.
set ::trim_window 20e-12
set ::trim_slew 35e-12
set ::trim_buffer BUFx4_ASAP7_75t_L
set ::trim_rounds 6

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

proc trim_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Timing pin of a macro pin; macro names carry no escapes
proc trim_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_slew {iterm} {
  set vertex [lindex [[trim_pin $iterm] vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

proc trim_macro_clock_pins {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ![sta::is_clock [trim_pin $iterm]]} continue
    set iterm
  }]
}

proc trim_macros {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
}

proc trim_macro_slews {label} {
  set worst 0
  set worst_pin ""
  foreach inst [trim_macros] {
    foreach iterm [trim_macro_clock_pins $inst] {
      set slew [trim_slew $iterm]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts [format "clock_trim: %s: SRAM clock slew %.1f ps worst, at %s" $label [expr {$worst * 1e12}] $worst_pin]
}

# Spot 2 um outside the macro edge nearest to a pin
proc trim_beside {inst iterm} {
  set block [ord::get_db_block]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set edges [list \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap}] $y] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] $y] \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $gap}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  set die [$block getDieArea]
  return [list [expr {max([$die xMin], min($x, [$die xMax] - $gap))}] \
    [expr {max([$die yMin], min($y, [$die yMax] - $gap))}]]
}

# Port registers of the functional interfaces. The test inputs are free in the
# flow constraints, so scan_en would reach every flop and is left out.
proc trim_port_registers {} {
  set inputs {}
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    if {$name in {rst_n scan_en test_mode} || [string match scan_in* $name]} continue
    lappend inputs $port
  }
  set outputs [lmap port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output" || [string match scan_out* [get_full_name $port]]} continue
    set port
  }]

  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] [get_full_name $pin]
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set inst [get_full_name [$pin instance]]
    if {[dict exists $clock_pins $inst]} {
      dict set registers [dict get $clock_pins $inst] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port] && [sta::is_clock $pin]} {
      dict set registers [get_full_name $pin] 1
    }
  }
  return [dict keys $registers]
}

# Latency of every register clock pin at the slow corner
proc trim_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [tcl::mathfunc::max {*}[dict values $corners]]
    }
  }
  return $found
}

proc trim_mean {latencies} {
  set values [dict values $latencies]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc trim_report {label port_registers latencies} {
  set mean [trim_mean $latencies]
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin $port_registers {
    if {![dict exists $latencies $pin]} continue
    set off [expr {[dict get $latencies $pin] - $mean}]
    if {abs($off) > $::trim_window} {
      incr over
    }
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin $pin
    }
  }
  puts [format "clock_trim: %s: mean %.1f ps, farthest port register %+.1f ps at %s, %d outside %.0f ps" \
    $label [expr {$mean * 1e12}] [expr {$worst * 1e12}] $worst_pin $over [expr {$::trim_window * 1e12}]]
}

# Long clock wires. A cluster of input FIFO header flops at the south edge hung
# on a 120 um wire from its branch buffer, which the router put on the lower
# layers, and it came 51.6 ps late at SS.
estimate_parasitics -placement
set port_registers [trim_port_registers]
puts "clock_trim: [llength $port_registers] port registers"
trim_report "as built" $port_registers [trim_latencies]
repair_clock_nets -max_wire_length 60
estimate_parasitics -placement

# SRAM clock drivers. A leaf shared with other sinks is copied beside the
# SRAM pin, and one that drives this pin alone is moved there.
trim_macro_slews before
set count 0
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach inst [trim_macros] {
    set pins [trim_macro_clock_pins $inst]
    foreach iterm $pins {
      if {[trim_slew $iterm] <= $::trim_slew} continue
      set driver [trim_driver $iterm]
      if {$driver eq ""} continue
      set net [$iterm getNet]
      set leaf [$driver getInst]
      lassign [trim_beside $inst $iterm] x y
      if {[llength [$net getITerms]] == 2} {
        $leaf setLocation $x $y
        puts "clock_trim: [$leaf getName] moved beside [$inst getName]"
        continue
      }
      set block [ord::get_db_block]
      set clone [odb::dbInst_create $block [$leaf getMaster] clkbuf_sram_$count]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      set clone_net [odb::dbNet_create $block clknet_sram_$count]
      $clone_net setSigType CLOCK
      [$clone findITerm A] connect [[$leaf findITerm A] getNet]
      [$clone findITerm Y] connect $clone_net
      $iterm disconnect
      $iterm connect $clone_net
      puts "clock_trim: [$inst getName]/[[$iterm getMTerm] getName] clocked by clkbuf_sram_$count, a copy of [$leaf getName]"
      incr count
    }
  }
  estimate_parasitics -placement
}
trim_macro_slews after

# Early port registers. The builder hangs a lone sink on an upper branch of its
# gate's tree, one buffer short, so it gets a buffer in front of its clock pin.
set latencies [trim_latencies]
trim_report before $port_registers $latencies
set count 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set round 1} {$round <= $::trim_rounds} {incr round} {
  set mean [trim_mean $latencies]
  set early [lmap pin $port_registers {
    if {![dict exists $latencies $pin] || [dict get $latencies $pin] - $mean >= -$::trim_window} continue
    set pin
  }]
  if {![llength $early]} break
  foreach pin $early {
    lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
    insert_buffer -buffer_cell $::trim_buffer -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clktrim_$count
    incr count
  }
  estimate_parasitics -placement
  set latencies [trim_latencies]
  trim_report "round $round" $port_registers $latencies
}
puts "clock_trim: $count port register buffers"

detailed_placement
source flow/common/post_cts.tcl
