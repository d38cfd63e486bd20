# Slice floorplan with the spine to the south. The six regfiles stand in three
# mirrored pairs on the spine edge, the four payload macros in one band above
# as two mirrored pairs, and the egress logic along the north edge. Pair A
# holds bits 0-127 of both beats (u_payload0, u_payload2), pair B bits 128-255
# (u_payload1, u_payload3), so each pair's beat mux sits in its own column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$name\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "expected one macro under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Payload band. Macros flipped about x put the write pins low (towards the
# input FIFO) and the read pins high (towards egress). The left macro of a
# pair is turned R180 and the right one MX, so the pins of both face the column.
lassign [size_of [macro u_payload0]] payload_width payload_height
set north_band 16.0
set center_gap 6.0
set payload_y [expr {$core_y1 - $north_band - $payload_height}]
set column_width [expr {($core_x1 - $core_x0 - 4 * $payload_width - $center_gap) / 2}]
set column_a [expr {$core_x0 + $payload_width + $column_width / 2}]
set column_b [expr {$core_x1 - $payload_width - $column_width / 2}]

place_macro -macro_name [[macro u_payload0] getName] -orientation R180 \
  -location [list $core_x0 $payload_y]
place_macro -macro_name [[macro u_payload2] getName] -orientation MX \
  -location [list [expr {$column_a + $column_width / 2}] $payload_y]
place_macro -macro_name [[macro u_payload1] getName] -orientation R180 \
  -location [list [expr {$column_b - $column_width / 2 - $payload_width}] $payload_y]
place_macro -macro_name [[macro u_payload3] getName] -orientation MX \
  -location [list [expr {$core_x1 - $payload_width}] $payload_y]

# Regfile pairs on the spine edge, each pair's pin channel under a logic
# column: pointer lanes 0-15 under column A, flow state in the middle, pointer
# lanes 16-31 under column B. Read pins face up towards the arrival logic.
set regfile_channel 8.0
set column_center [expr {($core_x0 + $core_x1) / 2}]
foreach {left right channel_x} [list \
    u_pointer0 u_pointer1 $column_a \
    u_flow_state0 u_flow_state1 $column_center \
    u_pointer2 u_pointer3 $column_b] {
  lassign [size_of [macro $left]] regfile_width
  place_macro -macro_name [[macro $left] getName] -orientation R180 \
    -location [list [expr {$channel_x - $regfile_channel / 2 - $regfile_width}] $core_y0]
  place_macro -macro_name [[macro $right] getName] -orientation MX \
    -location [list [expr {$channel_x + $regfile_channel / 2}] $core_y0]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Soft keep-outs in the narrow gaps between macro backs, where logic would
# only crowd the routing at the gap's mouth
set payload_top [expr {$payload_y + $payload_height}]
set gap_x0 [expr {$column_a + $column_width / 2 + $payload_width}]
set gap_x1 [expr {$column_b - $column_width / 2 - $payload_width}]
set gap [odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($payload_y * $dbu)}] \
  [expr {round($gap_x1 * $dbu)}] [expr {round($payload_top * $dbu)}]]
$gap setSoft

# Pins. Each port gets a wanted x from the unit it serves, then the ports of
# an edge are laid on slots of four M5 tracks in the order of those wants.
proc spread {names from to} {
  set wants {}
  set count [llength $names]
  set index 0
  foreach name $names {
    lappend wants $name [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
    incr index
  }
  return $wants
}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc place_edge {wants y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {4 * 0.048}]
  set offset 0.012
  set slots [expr {int(([[$block getDieArea] xMax] / double($dbu) - 2 * $offset) / $pitch)}]

  # The corners stay free of pins, so that the top's wires can turn out of
  # its channels into the spine beside them
  set keepout [expr {int(ceil($::env(SLICE_PIN_CORNER_KEEPOUT) / $pitch))}]
  set first $keepout
  set end [expr {$slots - $keepout}]
  set order [lsort -real -stride 2 -index 1 $wants]
  set count [expr {[llength $order] / 2}]
  if {$count > $end - $first} {
    utl::error FLW 921 "$count pins do not fit [expr {$end - $first}] slots"
  }

  # Forward pass takes the slot nearest each want, backward pass pushes
  # any overflow at the far end back
  set taken {}
  set last [expr {$first - 1}]
  foreach {name want} $order {
    set slot [expr {max($last + 1, round(($want - $offset) / $pitch))}]
    lappend taken $slot
    set last $slot
  }
  set next $end
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set slot [expr {min([lindex $taken $index], $next - 1)}]
    lset taken $index $slot
    set next $slot
  }

  set index 0
  foreach {name want} $order {
    set x [expr {$offset + [lindex $taken $index] * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
    incr index
  }
}

set half_a [list $core_x0 [expr {$column_a + $column_width / 2 + $payload_width}]]
set half_b [list [expr {$column_b - $column_width / 2 - $payload_width}] $core_x1]
set middle [list [expr {$column_center - 10}] [expr {$column_center + 10}]]
set chains [llength [bus scan_in]]
set strip [expr {($core_x1 - $core_x0) / $chains}]

set south {}
lappend south {*}[spread [lrange [bus in_data] 0 127] {*}$half_a]
lappend south {*}[spread [lrange [bus in_data] 128 255] {*}$half_b]
lappend south {*}[spread [list in_valid in_sop {*}[bus in_hdr] in_credit clk rst_n test_mode scan_en] {*}$middle]
lappend south {*}[spread [list csr_req csr_we {*}[bus csr_addr] {*}[bus csr_wdata] csr_ack csr_err {*}[bus csr_rdata]] \
  [expr {$core_x1 - 18}] $core_x1]
lappend south {*}[spread [list bist_mode bist_start {*}[bus bist_macro] bist_done bist_fail {*}[bus bist_fail_addr]] \
  $core_x0 [expr {$core_x0 + 8}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $strip}]
  lappend south scan_in\[$chain\] $x scan_out\[$chain\] [expr {$x + 0.2}]
}
place_edge $south 0.0

set north {}
lappend north {*}[spread [lrange [bus eg_data] 0 127] {*}$half_a]
lappend north {*}[spread [lrange [bus eg_data] 128 255] {*}$half_b]
lappend north {*}[spread [list eg_valid eg_ready eg_sop {*}[bus eg_hdr]] {*}$middle]
place_edge $north $die_height

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 922 "ports without a place: [lrange $unplaced 0 9]"
}
