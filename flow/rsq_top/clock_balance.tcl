# Leaf balancing of the top's clk tree and the AXI clock source, after the
# tree is built
#
# The tree builder spreads the top's registers over 230 ps. Its branch points
# fall over the slices, where no buffer can stand, and the buffers that
# repair the long clock wires then make a few leaves 100 ps late, while other
# leaves come out up to 80 ps early. The port registers must stay within 5%
# of the period of the mean register clock. A late leaf is moved onto the
# input net of a nearby leaf that is close to the mean, and an early leaf
# gets delay buffers in front of its input. The divider that makes the AXI
# clock then takes its clock from the tree's root, early enough that the AXI
# registers come out at the core's mean, and the test mux's clk leg is
# matched to it. Parasitics are the placement estimate, so the result is
# checked again after routing.

# The flow sources this file inside a procedure, and the procedures below
# share these variables with it
global balance_block balance_dbu balance_skip divider_clock tap_spacing axi_branch split balance_clock_buffers
global balance_wire_limit balance_macros balance_wire_count balance_reach balance_fallback_nets
global balance_feed_tolerance balance_feeds

set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_buffer BUFx4_ASAP7_75t_L
set balance_reach 30.0
set balance_window 20e-12
set balance_feed_tolerance 15e-12
set balance_feeds 0
set balance_skip {}

# Longest clock wire from a driver to a sink, Manhattan on the placement
set balance_wire_limit 80.0
set slice_feed_limit 40.0
set balance_wire_count 0
set balance_fallback_nets {}

# Slice outlines, where no buffer can stand, with 3 um around them
set balance_macros {}
foreach inst [$balance_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {3 * $balance_dbu}]
  lappend balance_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc balance_free {x y} {
  set core [$::balance_block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach macro $::balance_macros {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Clock nets with a sink farther than balance_wire_limit from their driver,
# each as {net driver_iterm far_pins reach_um}
proc balance_long_nets {{nets ""}} {
  set limit [expr {$::balance_wire_limit * $::balance_dbu}]
  set found {}
  if {$nets eq ""} {
    set nets [sta::find_all_clk_nets]
  }
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set reach 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      set reach [expr {max($reach, $distance)}]
      if {$distance > $limit} {
        lappend far $pin
      }
    }
    if {[llength $far]} {
      lappend found [list $net $driver $far [expr {$reach / double($::balance_dbu)}]]
    }
  }
  return $found
}

# Repeater place on an L-shaped path from the driver towards the far sinks'
# centre: the point farthest along it, up to the limit, that lies outside
# the slices, or "" where none lies beyond a quarter of the limit
proc balance_repeater_spot {dx dy cx cy} {
  set limit [expr {$::balance_wire_limit * $::balance_dbu}]
  set total [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set step [expr {2 * $::balance_dbu}]
  set best ""
  set best_reach 0
  foreach order {xy yx} {
    for {set d [expr {min($limit, $total)}]} {$d >= $limit / 4} {set d [expr {$d - $step}]} {
      set leg [expr {$order eq "xy" ? abs($cx - $dx) : abs($cy - $dy)}]
      set first [expr {min($d, $leg)}]
      set second [expr {$d - $first}]
      set sx [expr {$cx >= $dx ? 1 : -1}]
      set sy [expr {$cy >= $dy ? 1 : -1}]
      if {$order eq "xy"} {
        set x [expr {$dx + $sx * $first}]
        set y [expr {$dy + $sy * $second}]
      } else {
        set y [expr {$dy + $sy * $first}]
        set x [expr {$dx + $sx * $second}]
      }
      if {[balance_free $x $y]} {
        if {$d > $best_reach} {
          set best [list $x $y]
          set best_reach $d
        }
        break
      }
    }
  }
  return $best
}

# Long wires of the split step's input nets get repeaters. The split moves
# the original buffer to the centre of its own group, which can lie far from
# the buffer that drives it: in a start of closure build 8 that left 270 um
# of clock wire in front of the original (wire12197), as closure build 7 had
# it in front of the copy. The far sinks of such a net are moved onto a
# BUFx12 on the way to them, round after round, until the net and the
# repeaters' nets reach their sinks within balance_wire_limit or no free
# place is left. Only the split step's input nets are repaired: the same
# repair on every clock net of the top (175 repeaters, the first start of
# closure build 8) spread the registers' clock from 842 to 1,645 ps at SS,
# where the builder's tree gave 442 to 1,043 ps.
proc balance_long_wires {nets {label "clock nets"}} {
  set first $::balance_wire_count
  for {set round 0} {$round < 8 && [llength $nets]} {incr round} {
    set added 0
    set next {}
    foreach entry [balance_long_nets $nets] {
      lassign $entry net driver far
      lassign [$driver getAvgXY] ok dx dy
      set cx 0
      set cy 0
      foreach pin $far {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {$cx / [llength $far]}]
      set cy [expr {$cy / [llength $far]}]
      set spot [balance_repeater_spot $dx $dy $cx $cy]
      if {$spot eq ""} continue
      set name clock_wire_[incr ::balance_wire_count]
      insert_buffer -load_pins $far -buffer_cell BUFx12_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
        -location [balance_microns {*}$spot]
      lappend next [[sta::sta_to_db_pin [lindex $far 0]] getNet]
      incr added
    }
    if {!$added} break
    set nets $next
    estimate_parasitics -placement
  }
  utl::info FLW 975 "Clock wires: [expr {$::balance_wire_count - $first}] repeaters on $label longer than $::balance_wire_limit um"
}

# Clock nets that still reach a sink beyond the limit, each named
proc balance_report_long_wires {} {
  set long [balance_long_nets]
  foreach entry $long {
    lassign $entry net driver far reach
    utl::warn FLW 974 [format "Clock wire: %s from %s reaches %d sinks beyond %.0f um, the farthest %.1f um away" \
      [$net getName] [[$driver getInst] getName] [llength $far] $::balance_wire_limit $reach]
  }
  utl::info FLW 973 "Clock wires: [llength $long] clock nets reach a sink beyond $::balance_wire_limit um"
}

proc balance_leaves {} {
  set leaves [dict create]
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    if {[get_full_name [$pin instance]] in $::balance_skip} continue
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
  return [balance_net_root [[$::balance_db($name) findITerm A] getNet]]
}

proc balance_center {name} {
  set inst $::balance_db($name)
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_microns {x y} {
  return [list [expr {$x / double($::balance_dbu)}] [expr {$y / double($::balance_dbu)}]]
}

# Latency at the slow corner of a rise at a pin, midway between early and
# late, whether a clock or data arrives there
proc balance_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk } [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc balance_mean {pins} {
  sta::worst_slack_cmd max
  set all {}
  foreach pin $pins {
    set time [balance_arrival $pin]
    if {$time ne ""} {
      lappend all $time
    }
  }
  if {![llength $all]} {
    utl::error FLW 995 "no clk arrival at [get_full_name [lindex $pins 0]] and the other [expr {[llength $pins] - 1}] pins"
  }
  return [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

# Slice clock pins. The tree reaches them over long wires, with up to 170 ps
# of slew, so each gets a buffer of its own beside the pin.
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set name clock_pin_[$inst getName]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell BUFx12_ASAP7_75t_L \
    -buffer_name $name -net_name ${name}_net -location [balance_microns $x $y]
}

source /opt/signoff/sdc.tcl

# AXI registers and divider
set axi_pins [all_registers -clock axi_clk -clock_pins]
set balance_mux [$balance_block findInst u_axi_clock_mux/u_mux]
if {$balance_mux eq "NULL" || ![llength $axi_pins]} {
  utl::error FLW 994 "no AXI clock mux u_axi_clock_mux/u_mux or no register on axi_clk"
}
set divider [[[$balance_mux findITerm A1] getNet] getFirstOutput]
while {$divider ne "NULL" && ![[[$divider getInst] getMaster] isSequential]} {
  set divider [[[[$divider getInst] findITerm A] getNet] getFirstOutput]
}
if {$divider eq "NULL"} {
  utl::error FLW 989 "no divider register ahead of u_axi_clock_mux/u_mux/A1"
}
set divider [$divider getInst]
foreach pin [all_registers -clock_pins] {
  if {[sta::sta_to_db_inst [$pin instance]] eq $divider} {
    set divider_clock $pin
  }
}
lappend balance_skip [get_full_name [$divider_clock instance]]

# With both corners loaded, OpenSTA takes a generated clock's source latency
# from the fast corner early and the slow corner late, at both corners, so
# the divided clock is measured here as the data arrival from the divider.
# The tree constraints read after this step time the AXI registers on clk.
delete_generated_clock [get_clocks axi_clk_out]
delete_generated_clock [get_clocks axi_clk]
set_case_analysis 0 [get_ports test_mode]

# Clock pin slew. A leaf that reaches a register with more slew than the
# target (placement estimate at SS, below the 60 ps limit by the 5 to 10%
# that routing adds) is split by place into two groups, and the far group
# gets a copy of the leaf's buffer on the same input net. The lane taps' ungated registers
# share leaves across taps, and the TCK leaves reach across the TAP.
#
# A net that drives the leaf buffers of port registers (TOP_PORT_REGISTERS)
# is split the same way. Wire delay is the same at every corner, while the
# buffers' delay at FF is about 60% of that at SS, so a register behind a
# wire-dominated stage comes late at FF against the core's reference
# register. One BUFx8 that drove 17 leaves over 43 fF
# (81 ps of slew at SS) gave the stage behind it 104.7 ps at SS and still
# 80.4 ps at FF, and the plane port registers behind it came up to 28 ps
# after the core's mean at FF (closure build 3). A port input's window is
# narrow: the budget counts from the reference register's clock, and the
# timer takes no reconvergence credit between that clock and the capture
# clock, so the 5% derates act on the whole insertion delay of both, and a
# hold buffer costs about twice its FF delay at SS. With that stage, 778 of
# the 1,124 plane port registers had less setup slack at SS than twice their
# hold shortfall at FF at global route.
set slew_target 50e-12

proc balance_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

# The net that feeds a far copy: the input net of the nearest clock buffer
# of the same tree, within balance_reach, whose input comes within
# balance_feed_tolerance of the original's input at SS, or else the
# original's input net, whose long wire balance_long_wires then buffers.
# Closure build 7 fed every copy from the original's input net, and one copy
# hung 270 um from that net's driver (107.7 ps of wire at FF) and clocked the
# plane 3 port registers late at every corner. Closure build 8 took the
# nearest buffer of the tree at whatever level: a copy fed from a net one
# level up brought its registers 240 ps early (the earliest leaf at 441.6 ps
# against a mean of 865 ps), more than the early-leaf step could add back.
proc balance_feed {input original x y} {
  set root [balance_net_root $input]
  set target [balance_arrival [get_pins [$original getName]/A]]
  if {$target eq ""} {
    return $input
  }
  set near {}
  foreach entry $::balance_clock_buffers {
    lassign $entry inst bx by
    if {$inst eq $original} continue
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance >= $::balance_reach * $::balance_dbu} continue
    lappend near [list $distance $inst]
  }
  foreach entry [lsort -integer -index 0 $near] {
    set inst [lindex $entry 1]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || $net eq $input || [balance_net_root $net] ne $root} continue
    set latency [balance_arrival [get_pins [$inst getName]/A]]
    if {$latency eq "" || abs($latency - $target) > $::balance_feed_tolerance} continue
    incr ::balance_feeds
    return $net
  }
  return $input
}

# The net at the top of a net's chain of buffers and inverters
proc balance_net_root {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Clock buffers with their places, for balance_feed
proc balance_clock_buffer_list {} {
  set found {}
  foreach net [sta::find_all_clk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend found [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $found
}

proc balance_split {driver loads} {
  set places {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend places [list $pin $x $y]
  }
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set places [lsort -integer -index $axis $places]

  # Cut at the widest gap
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $places]} {incr i} {
    set gap [expr {[lindex $places $i $axis] - [lindex $places [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set groups [list [lrange $places 0 [expr {$cut - 1}]] [lrange $places $cut end]]
  set centers [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 2 }]] / [llength $group]}]
  }]

  set inst [sta::sta_to_db_inst [$driver instance]]
  lassign [$inst getLocation] x y
  set distances [lmap center $centers { expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)} }]
  set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
  set input [[$inst findITerm A] getNet]
  lappend ::balance_fallback_nets $input
  set name clock_split_[incr ::split]
  set moved [lmap place [lindex $groups $far] { lindex $place 0 }]
  insert_buffer -load_pins $moved -buffer_cell [[$inst getMaster] getName] -buffer_name $name -net_name ${name}_net \
    -location [balance_microns {*}[lindex $centers $far]]
  set copy [[[[sta::sta_to_db_pin [lindex $moved 0]] getNet] getFirstOutput] getInst]
  set copy [$copy findITerm A]
  $copy disconnect
  $copy connect [balance_feed $input $inst {*}[lindex $centers $far]]
  lassign [lindex $centers [expr {1 - $far}]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
}

set split 0
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin 1
}
proc leaf_inputs {sinks} {
  set inputs [dict create]
  foreach pin [dict keys $sinks] {
    set name [string map {/ . \\ {}} [get_full_name [$pin instance]]]
    if {![regexp $::env(TOP_PORT_REGISTERS) $name]} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver ne "" && [string match BUF* [get_property [$driver instance] ref_name]]} {
      dict set inputs [get_full_name [$driver instance]]/A 1
    }
  }
  return $inputs
}
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [leaf_inputs $sinks]
  set crowded {}
  foreach net [sta::find_all_clk_nets] {
    set driver ""
    set loads {}
    set worst 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      lappend loads $pin
      if {[dict exists $sinks $pin] || [dict exists $leaves [get_full_name $pin]]} {
        set worst [expr {max($worst, [balance_slew $pin])}]
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || $worst <= $slew_target} continue
    if {![string match BUF* [get_property [$driver instance] ref_name]]} continue
    if {[lsearch -exact [lmap pin $loads { [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock }] 1] >= 0} continue
    lappend crowded [list $driver $loads]
  }
  if {![llength $crowded]} break
  set ::balance_clock_buffers [balance_clock_buffer_list]
  foreach entry $crowded {
    balance_split {*}$entry
  }
}
utl::info FLW 988 "Clock slew: $split leaf buffers copied for a slew of at most [expr {$slew_target * 1e12}] ps at SS, $::balance_feeds fed from a nearby buffer of the same latency"
balance_long_wires $::balance_fallback_nets "the split step's input nets"

# AXI clock mux. The tree builder puts a chain of its delay buffers (430 ps
# at FF) on the mux's clk leg (B1), which the leg built further down
# replaces. The chain is taken out in the database, since remove_buffers
# strips every buffer in the design when its list comes out empty.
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
[$balance_mux findITerm B1] disconnect
foreach inst $chain {
  odb::dbInst_destroy $inst
}
foreach chain_net $chain_nets {
  odb::dbNet_destroy $chain_net
}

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
# depends on the leaf it drives. The rounds go on until no leaf is early:
# closure build 8 stopped after ten, with leaves still 215 ps early.
set inserted 0
for {set round 0} {$round < 40} {incr round} {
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
      -location [balance_microns $x $y]
    incr added
  }
  if {!$added} break
}
if {$added} {
  utl::warn FLW 972 "Clock balance: leaves still early after $round rounds"
}
utl::info FLW 992 "Clock balance: $inserted delay buffers in front of early leaves"

# Slice clock pins. A slice's port budgets count from the mean clock arrival
# at its own registers, which its view gives (rsq_slice_SS_clock.txt beside
# the slow Liberty view, flow/rsq_slice/abstract.tcl), so each
# slice's clk pin is reached that long before the core's mean. Without this
# step the slices' registers were clocked 46 to 93 ps before the core's mean
# at SS on the global-routed top, and eg_ready missed setup into six slices
# by up to 40 ps (closure build 3). The alignment holds at SS; hold repair
# after the tree then covers the slices' inputs at FF.
# Delay buffers go in front of each slice's own pin buffer while it is early.
set slice_clock [file rootname $::env(SLICE_SLOW_LIB)]_clock.txt
set stream [open $slice_clock]
set slice_text [read $stream]
close $stream
if {![regexp {clk_mean_arrival_ps\s+([0-9.]+)} $slice_text -> slice_mean]} {
  utl::error FLW 985 "no clk_mean_arrival_ps in $slice_clock"
}
set slice_mean [expr {$slice_mean * 1e-12}]

# The wire from the tree to each slice's pin buffer gets repeaters first.
# Wire delay is the same at every corner while the buffers' delay at FF is
# about 60% of that at SS, so a slice behind a long wire, aligned at SS,
# comes late at FF. In closure build 8, 111.6 um of wire in front of
# u_slice1's pin buffer gave 68 ps at FF, and eg1_ready missed hold into
# u_slice1 by 41.5 ps at FF where the other slices missed by 2 to 26 ps.
set slice_feeds {}
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  set pin_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$pin_buffer eq "NULL"} {
    utl::error FLW 969 "no buffer drives [$inst getName]/clk"
  }
  lappend slice_feeds [[[$pin_buffer getInst] findITerm A] getNet]
}
set wire_limit $balance_wire_limit
set balance_wire_limit $slice_feed_limit
balance_long_wires $slice_feeds "the slices' clock feeds"
set balance_wire_limit $wire_limit
# A slice may end up to slice_window early at SS, against balance_window
# for a leaf: the slices' eg_ready inputs have setup slack at SS for no
# more (closure build 8: u_slice6 and u_slice4, 19.6 and 18.0 ps early on
# the placement estimate, missed setup from eg6_ready and eg4_ready by 23.1
# and 16.4 ps at SS).
set slice_window 12e-12
set slice_delays 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set mean [balance_summary "slices $round" [balance_leaves]]
  set added 0
  foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] getName] ne "rsq_slice"} continue
    set arrival [balance_arrival [get_pins [$inst getName]/clk]]
    if {$arrival eq ""} {
      utl::error FLW 984 "no clk arrival at [$inst getName]/clk"
    }
    set early [expr {$mean - $slice_mean - $arrival}]
    if {$round == 0 || $early > $slice_window} {
      utl::info FLW 983 [format "Slice clock: %s registers at %.1f ps against the core's mean of %.1f ps" \
        [$inst getName] [expr {($arrival + $slice_mean) * 1e12}] [expr {$mean * 1e12}]]
    }
    if {$early <= $slice_window} continue
    set buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$buffer eq "NULL"} {
      utl::error FLW 980 "no buffer drives [$inst getName]/clk"
    }
    set buffer [$buffer getInst]
    lassign [$buffer getLocation] x y
    set name clock_slice_[incr slice_delays]
    insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $balance_buffer -buffer_name $name \
      -net_name ${name}_net -location [balance_microns $x $y]
    incr added
  }
  if {!$added} break
}
estimate_parasitics -placement
set mean [balance_summary "slices after" [balance_leaves]]
foreach inst [$balance_block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  set arrival [balance_arrival [get_pins [$inst getName]/clk]]
  utl::info FLW 982 [format "Slice clock after: %s registers at %.1f ps against the core's mean of %.1f ps" \
    [$inst getName] [expr {($arrival + $slice_mean) * 1e12}] [expr {$mean * 1e12}]]
}
utl::info FLW 981 "Clock balance: $slice_delays delay buffers in front of the slices' clock pins"

# AXI clock source. The divider's clock-to-output, the mux and the AXI tree
# come to about 270 ps at SS, so the divider takes its clock from a net on
# its own path from the clk port, picked by latency so that the AXI
# registers reach the core's mean, over a branch of BUFx12 about every
# 70 um. The branch's delay is known only once it is built, so the pick is
# made again until it settles.
set tap_spacing 70.0
set axi_branch {}

# A clock pin taken from an earlier net over a branch of BUFx12 about every
# tap_spacing, in place of the pin's old branch
proc tap_branch {clock net prefix old} {
  set pin [sta::sta_to_db_pin $clock]
  $pin disconnect
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  $pin connect $net
  estimate_parasitics -placement

  lassign [[[$net getFirstOutput] getInst] getLocation] tap_x tap_y
  lassign [[$pin getInst] getLocation] x y
  set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::balance_dbu)}]
  set count [expr {max(1, int(ceil($distance / $::tap_spacing)))}]
  set load $clock
  set branch {}
  for {set k 0} {$k < $count} {incr k} {
    set name ${prefix}_$k
    insert_buffer -load_pins $load -buffer_cell BUFx12_ASAP7_75t_L -buffer_name $name -net_name ${name}_net \
      -location [balance_microns [expr {$x + ($tap_x - $x) * $k / $count}] [expr {$y + ($tap_y - $y) * $k / $count}]]
    set inst [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    lappend branch $inst
    set load [get_pins [$inst getName]/A]
  }
  return $branch
}

# The latest of the candidates ({net latency} pairs) at or before want, or ""
# where there is none or it was tried already
proc latest_before {candidates want tried} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net time
    if {$time <= $want && ($best eq "" || $time > [lindex $best 1])} {
      set best $candidate
    }
  }
  if {$best eq "" || [lindex $best 0] in $tried} {
    return ""
  }
  return $best
}

# A clock pin onto a candidate's net over a new branch: the branch and the
# pin's new arrival
proc retap {clock best prefix branch} {
  set branch [tap_branch $clock [lindex $best 0] $prefix $branch]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [list $branch [balance_arrival $clock]]
}

proc axi_tap {net} {
  set ::axi_branch [tap_branch $::divider_clock $net clock_axi_branch $::axi_branch]
}

# Nets on a clock pin's path from the port, through buffers only, each with
# the latency at its driver's output
proc clock_path_nets {clock} {
  set nets {}
  set net [[sta::sta_to_db_pin $clock] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set nets [linsert $nets 0 [list $net [balance_arrival [get_pins [[$driver getInst] getName]/Y]]]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc core_mean {} {
  set leaves [balance_leaves]
  set all {}
  dict for {leaf values} $leaves { lappend all {*}$values }
  return [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}

# Nets on the divider's path from the port
set candidates [clock_path_nets $divider_clock]

estimate_parasitics -placement
set core [core_mean]
set divided [balance_mean $axi_pins]
set offset [expr {$divided - [balance_arrival $divider_clock]}]
set branch_delay 0
set errors [dict create]
set choice ""
for {set round 0} {$round < 6} {incr round} {
  set want [expr {$core - $offset - $branch_delay}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net latency
    if {$best eq "" || abs($latency - $want) < abs([lindex $best 1] - $want)} {
      set best $candidate
    }
  }
  if {[lindex $best 0] eq $choice || [dict exists $errors [lindex $best 0]]} break
  set choice [lindex $best 0]
  axi_tap $choice
  estimate_parasitics -placement
  set core [core_mean]
  set divided [balance_mean $axi_pins]
  set clock_latency [balance_arrival $divider_clock]
  set branch_delay [expr {$clock_latency - [lindex $best 1]}]
  set offset [expr {$divided - $clock_latency}]
  dict set errors $choice [expr {abs($divided - $core)}]
}
set closest [lindex [lsort -real -stride 2 -index 1 $errors] 0]
if {$closest ne $choice} {
  set choice $closest
  axi_tap $choice
  estimate_parasitics -placement
  set core [core_mean]
  set divided [balance_mean $axi_pins]
}
set tap_latency [lindex [lsearch -inline -index 0 $candidates $choice] 1]
utl::info FLW 987 [format "AXI clock: divider on net %s (%.1f ps at SS) over %d buffers, AXI registers at %.1f ps against the core's mean of %.1f ps" \
  [$choice getName] [expr {$tap_latency * 1e12}] [llength $axi_branch] [expr {$divided * 1e12}] [expr {$core * 1e12}]]

# Test mux clk leg. It shares the branch with the divider and gets delay
# buffers at the mux for the divider's clock-to-output, until the AXI
# registers on clk come no earlier than on the divided clock less 10 ps.
[$balance_mux findITerm B1] connect [[sta::sta_to_db_pin $divider_clock] getNet]
lassign [[$balance_mux findITerm B1] getAvgXY] found mux_x mux_y
set leg_buffers 0
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports test_mode]
  set scan [balance_mean $axi_pins]
  set_case_analysis 0 [get_ports test_mode]
  set divided [balance_mean $axi_pins]
  if {$scan >= $divided - $balance_window / 2} break
  set name clock_axi_leg_[incr leg_buffers]
  insert_buffer -load_pins [get_pins u_axi_clock_mux/u_mux/B1] -buffer_cell $balance_buffer \
    -buffer_name $name -net_name ${name}_net -location [balance_microns $mux_x $mux_y]
}
utl::info FLW 996 [format "AXI clock mux: %d tree delay buffers removed from the clk leg, %d added, AXI registers at %.1f ps divided and %.1f ps on clk at SS" \
  [llength $chain] $leg_buffers [expr {$divided * 1e12}] [expr {$scan * 1e12}]]

# Scan lockup latches. A latch passes the bit while its clock is low, so the
# hop from it to the next flop of the chain has half a period. A latch that
# the stitcher put beside u_core_reset, on a late leaf, fed a plane FIFO
# entry 490 um away, and that hop missed setup by 240 ps at SS at global
# route (closure build 4), in the capture and functional modes too, where
# the scan input's arc is timed with scan_en low. Such a latch takes its
# clock from an earlier net on its own path from the clk port, over a branch
# as the divider's. An earlier latch clock widens the latch's own hold
# window, and the next flop's hold, which starts from half a period plus the
# hop, loses what the hop's setup gains.
set lockup_target 30.0
set lockup_taps 0
foreach inst [$balance_block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set name [$inst getName]
  set slack [get_property [get_pins $name/Q] slack_max]
  if {$slack eq "" || $slack >= $lockup_target} continue
  set clock [get_pins $name/CLK]
  set candidates [clock_path_nets $clock]
  set latency [balance_arrival $clock]
  utl::info FLW 978 [format "Lockup %s: hop slack %.1f ps at SS, clock at %.1f ps" $name $slack [expr {$latency * 1e12}]]
  set branch {}
  set branch_delay 0
  set tried {}
  for {set round 0} {$round < 4 && $slack < $lockup_target} {incr round} {
    set want [expr {$latency - ($lockup_target - $slack) * 1e-12 - $branch_delay}]
    set best [latest_before $candidates $want $tried]
    if {$best eq ""} break
    lappend tried [lindex $best 0]
    lassign [retap $clock $best clock_lockup_${lockup_taps}_$round $branch] branch now
    set branch_delay [expr {$now - [lindex $best 1]}]
    set slack [get_property [get_pins $name/Q] slack_max]
    set latency $now
    utl::info FLW 977 [format "Lockup %s: clock from %s (%.1f ps) over %d buffers, at %.1f ps, hop slack %.1f ps" \
      $name [[lindex $best 0] getName] [expr {[lindex $best 1] * 1e12}] [llength $branch] [expr {$now * 1e12}] $slack]
  }
  incr lockup_taps
}
utl::info FLW 976 "Lockup latches on an earlier clock: $lockup_taps"

# Late gated trees. A clock gate's own tree adds two or three levels after
# the gate, and the late-leaf step moves a leaf only within its own tree, so
# a whole gated tree can stay late: in the tree stage of closure build 9's
# first start, plane 3's lane and entry gates clocked their registers up to
# 64 ps after the core's mean at SS, port registers among them. Such a gate
# takes its clock from an earlier net on its own path from the clk port,
# over a branch as the divider's, picked by latency so that its registers
# come to the core's mean.
proc gate_registers_mean {root} {
  set all {}
  dict for {leaf values} [balance_leaves] {
    if {[balance_root $leaf] eq $root} { lappend all {*}$values }
  }
  if {![llength $all]} { return "" }
  return [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
}
estimate_parasitics -placement
set leaves [balance_leaves]
set mean [balance_summary "gates before" $leaves]
set by_root [dict create]
dict for {leaf values} $leaves {
  dict lappend by_root [balance_root $leaf] {*}$values
}
set gate_taps 0
dict for {root values} $by_root {
  set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  if {$late <= 2 * $balance_window} continue
  set net [$balance_block findNet $root]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set name [$gate getName]
  set clock [get_pins $name/CLK]
  set candidates [clock_path_nets $clock]
  set latency [balance_arrival $clock]
  utl::info FLW 964 [format "Late gate %s: registers %.1f ps after the core's mean, gate clock at %.1f ps" \
    $name [expr {$late * 1e12}] [expr {$latency * 1e12}]]
  set branch {}
  set branch_delay 0
  set tried {}
  for {set round 0} {$round < 3 && $late > $balance_window} {incr round} {
    set want [expr {$latency - $late - $branch_delay}]
    set best [latest_before $candidates $want $tried]
    if {$best eq ""} break
    lappend tried [lindex $best 0]
    lassign [retap $clock $best clock_gate_${gate_taps}_$round $branch] branch now
    set branch_delay [expr {$now - [lindex $best 1]}]
    set registers [gate_registers_mean $root]
    set mean [core_mean]
    set late [expr {$registers - $mean}]
    set latency $now
    utl::info FLW 963 [format "Late gate %s: clock from %s (%.1f ps) over %d buffers, registers %.1f ps from the core's mean" \
      $name [[lindex $best 0] getName] [expr {[lindex $best 1] * 1e12}] [llength $branch] [expr {$late * 1e12}]]
  }
  incr gate_taps
}
utl::info FLW 962 "Late gated trees on an earlier clock: $gate_taps"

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
unset_case_analysis [get_ports test_mode]
balance_report_long_wires
