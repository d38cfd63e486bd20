# Leaf balancing of the top's clk tree, after the tree is built
#
# The tree builder spreads the top's registers over 230 ps. Its branch points
# fall over the slices, where no buffer can stand, and the buffers that
# repair the long clock wires then make a few leaves 100 ps late, while other
# leaves come out up to 80 ps early. The port registers must stay within 5%
# of the period of the mean register clock. A late leaf is moved onto the
# input net of a nearby leaf that is close to the mean, and an early leaf
# gets delay buffers in front of its input. Parasitics are the placement
# estimate, so the result is checked again after routing.

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_clock [get_clocks clk]
set balance_buffer BUFx4_ASAP7_75t_L
set balance_reach 30.0
set balance_window 20e-12

proc balance_leaves {} {
  set leaves [dict create]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals clk]} continue
    set corners [dict get $arrivals clk]
    set latency [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex [dict values $corners] 0]}]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} continue
    set ::balance_db([get_full_name $inst]) [sta::sta_to_db_inst $inst]
    dict lappend leaves [get_full_name $inst] $latency
  }
  return $leaves
}

proc balance_summary {label leaves} {
  set all {}
  dict for {leaf values} $leaves { lappend all {*}$values }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  utl::info FLW 990 [format "Clock balance %s: %d leaves, %d registers, latency %.1f min %.1f mean %.1f max ps" \
    $label [dict size $leaves] [llength $all] [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]
  return $mean
}

# The net at the top of a leaf's buffer chain: the tree's root, or the
# output of a clock gate or mux. A leaf moves only within its own tree, or
# an ungated register would end up behind a FIFO entry's clock gate.
proc balance_root {name} {
  set net [[$::balance_db($name) findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc balance_center {name} {
  set inst $::balance_db($name)
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slice clock pins. The tree reaches them over long wires, with up to 170 ps
# of slew, so each gets a buffer of its own beside the pin.
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set name clock_pin_[$inst getName]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$x / double($balance_dbu)}] [expr {$y / double($balance_dbu)}]]
}

source /opt/signoff/sdc.tcl

# AXI clock mux. The tree builder puts a chain of its delay buffers (430 ps
# at FF) on the mux's clk leg (B1), so that in the scan modes, and in this
# flow where test_mode is free, the AXI registers are clocked long after
# the core's, and hold repair works against that. The chain goes, and the
# leg gets delay buffers until the AXI registers' mean latency through it
# matches their latency through the divider leg (A1).
set balance_mux [$balance_block findInst u_axi_clock_mux/u_mux]
if {$balance_mux eq "NULL"} {
  utl::error FLW 994 "no AXI clock mux u_axi_clock_mux/u_mux"
}
# The chain is taken out in the database, since remove_buffers strips every
# buffer in the design when its list comes out empty.
set chain {}
set chain_nets {}
set net [[$balance_mux findITerm B1] getNet]
while {[set driver [$net getFirstOutput]] ne "NULL"} {
  set inst [$driver getInst]
  if {![string match *delaybuf_* [$inst getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
  lappend chain $inst
  lappend chain_nets $net
  set net [[$inst findITerm A] getNet]
}
if {[llength $chain]} {
  set leg [$balance_mux findITerm B1]
  $leg disconnect
  $leg connect $net
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach chain_net $chain_nets {
    odb::dbNet_destroy $chain_net
  }
}

proc balance_axi_latency {select} {
  set_case_analysis $select [get_ports test_mode]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set all {}
  foreach pin [all_registers -clock axi_clk -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      if {[dict exists $corners slow]} {
        lappend all [dict get $corners slow]
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  if {![llength $all]} {
    utl::error FLW 995 "no AXI register clock latency with test_mode at $select"
  }
  return [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

lassign [[$balance_mux findITerm B1] getAvgXY] found mux_x mux_y
set leg_buffers 0
for {set round 0} {$round < 40} {incr round} {
  set divided [balance_axi_latency 0]
  set scan [balance_axi_latency 1]
  if {$scan >= $divided - $balance_window} break
  set name clock_axi_leg_[incr leg_buffers]
  insert_buffer -load_pins [get_pins u_axi_clock_mux/u_mux/B1] -buffer_cell $balance_buffer \
    -buffer_name $name -net_name ${name}_net \
    -location [list [expr {$mux_x / double($balance_dbu)}] [expr {$mux_y / double($balance_dbu)}]]
}
utl::info FLW 996 [format "AXI clock mux: %d tree delay buffers removed from the clk leg, %d added, AXI register latency %.1f ps divided and %.1f ps on clk at SS" \
  [llength $chain] $leg_buffers [expr {$divided * 1e12}] [expr {$scan * 1e12}]]

estimate_parasitics -placement
set leaves [balance_leaves]
set mean [balance_summary before $leaves]

# Late leaves onto a nearby leaf's input net
set averages [dict map {leaf values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set moved 0
dict for {leaf latency} $averages {
  if {$latency <= $mean + 2 * $balance_window} continue
  lassign [balance_center $leaf] x y
  set root [balance_root $leaf]
  set best ""
  set best_distance [expr {$balance_reach * $balance_dbu}]
  dict for {other other_latency} $averages {
    if {$other eq $leaf || abs($other_latency - $mean) > $balance_window} continue
    if {[balance_root $other] ne $root} continue
    lassign [balance_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} continue
  set input [$::balance_db($leaf) findITerm A]
  set target_net [[$::balance_db($best) findITerm A] getNet]
  $input disconnect
  $input connect $target_net
  incr moved
}
utl::info FLW 991 "Clock balance: $moved late leaves moved onto a nearby leaf's input"

# Delay in front of early leaves, one buffer a round, since a buffer's delay
# depends on the leaf it drives
set inserted 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set leaves [balance_leaves]
  set mean [balance_summary "round $round" $leaves]
  set added 0
  dict for {leaf values} $leaves {
    set latency [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$latency >= $mean - $balance_window} continue
    set name clock_balance_[incr inserted]
    lassign [balance_center $leaf] x y
    insert_buffer -load_pins [get_pins $leaf/A] -buffer_cell $balance_buffer -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($balance_dbu)}] [expr {$y / double($balance_dbu)}]]
    incr added
  }
  if {!$added} break
}
utl::info FLW 992 "Clock balance: $inserted delay buffers in front of early leaves"

estimate_parasitics -placement
set leaves [balance_leaves]
balance_summary after $leaves
set late {}
dict for {leaf values} $leaves {
  lappend late [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $leaf]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 4] {
  utl::info FLW 993 [format "Clock balance: late leaf %s at %.1f ps" [lindex $entry 1] [expr {[lindex $entry 0] * 1e12}]]
}
