# Slices in two rows around the spine, the channel widths measured back from
# the placed slices, and the spine as the placement region of the top's logic

source flow/rsq_top/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slices
foreach inst $::geometry(slices) {
  lassign $::geometry(place,[$inst getName]) x y orient side
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    utl::error FLW 960 "[$inst getName] landed at [$box xMin] [$box yMin] [$inst getOrient], wanted $x $y $orient"
  }
  $inst setPlacementStatus FIRM
}

source flow/rsq_top/channels.tcl

# Regions. The plane pin and credit registers belong to the west band and
# the west end of the spine, where their pins are, and every other standard
# cell to the rest of the spine, so the channels keep only the buffers that
# the flow adds later. The port region stays within the spine's height: a
# band that reached past it into the slice rows forced the registers into a
# column 10 um wide, and the trial global route overflowed there.
# Names are matched with hierarchy separators as dots and escapes removed.
proc make_region {name x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

lassign $::geometry(spine_box) spine_x0 spine_y0 spine_x1 spine_y1
lassign $::geometry(core) core_x0 core_y0 core_x1 core_y1
set reach [expr {round($::env(TOP_PORT_REGION_REACH) * $dbu) / $::geometry(x_grid) * $::geometry(x_grid)}]
set boundary [expr {$spine_x0 + $reach}]
set west [make_region west $core_x0 $spine_y0 $boundary $spine_y1]
set spine [make_region spine $boundary $spine_y0 $spine_x1 $spine_y1]

# The kit's flops have only QN, so a registered output reaches its pin
# through an inverter, often behind a synthesis buffer. Those cells go with
# their register, or the register's other loads would pull them into the
# spine.
proc cells_to_port {net depth} {
  set found {}
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    if {$depth == 0 || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
    set out [[$cell findITerm Y] getNet]
    if {$out eq "NULL"} continue
    if {[llength [$out getBTerms]]} {
      lappend found $cell
    } elseif {[llength [set behind [cells_to_port $out [expr {$depth - 1}]]]]} {
      lappend found $cell {*}$behind
    }
  }
  return $found
}

set port_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::env(TOP_PORT_REGISTERS) [string map {/ . \\ {}} [$inst getName]]]} {
    dict set port_cells $inst 1
    foreach cell [cells_to_port [[$inst findITerm QN] getNet] 3] {
      dict set port_cells $cell 1
    }
  }
}

set members [dict create spine 0 west 0]
set area [dict create spine 0.0 west 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set side [expr {[dict exists $port_cells $inst] ? "west" : "spine"}]
  [set $side] addInst $inst
  dict incr members $side
  dict set area $side [expr {[dict get $area $side] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach {side x0 y0 x1 y1} [list spine $boundary $spine_y0 $spine_x1 $spine_y1 west $core_x0 $spine_y0 $boundary $spine_y1] {
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  utl::info FLW 964 [format "%s region: %d cells, %.0f um2 of %.0f um2 (%.1f%%)" $side [dict get $members $side] \
    [dict get $area $side] $box_area [expr {100 * [dict get $area $side] / $box_area}]]
}
if {[dict get $members spine] == 0 || [dict get $members west] == 0} {
  utl::error FLW 965 "region rules matched [dict get $members spine] spine cells and [dict get $members west] port registers"
}
