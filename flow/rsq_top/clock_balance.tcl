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
estimate_parasitics -placement
set leaves [balance_leaves]
set mean [balance_summary before $leaves]

# Late leaves onto a nearby leaf's input net
set averages [dict map {leaf values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set moved 0
dict for {leaf latency} $averages {
  if {$latency <= $mean + 2 * $balance_window} continue
  lassign [balance_center $leaf] x y
  set best ""
  set best_distance [expr {$balance_reach * $balance_dbu}]
  dict for {other other_latency} $averages {
    if {$other eq $leaf || abs($other_latency - $mean) > $balance_window} continue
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
