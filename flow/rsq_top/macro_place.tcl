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
# the west end of the spine, where their pins are, each plane's other cells
# to a column of the spine next to it, and every other standard cell to the
# rest of the spine, so the channels keep only the buffers that the flow
# adds later. The port region stays within the spine's height: a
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

# On the input side, a gate between the pin and the register (the
# synchronous reset in front of beat_valid) goes with the register too. In
# its plane's column it put 116 um of wire on each side of the gate (review
# finding D4).
proc cells_from_port {net depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || $depth == 0 || [[$driver getMaster] isSequential]} {
    return {}
  }
  set behind {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [set in [$iterm getNet]] eq "NULL"} continue
    if {[llength [$in getBTerms]]} {
      return [list $driver]
    }
    if {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set behind [cells_from_port $in [expr {$depth - 1}]]
    }
  }
  return [expr {[llength $behind] ? [list $driver {*}$behind] : {}}]
}

set port_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $::env(TOP_PORT_REGISTERS) [string map {/ . \\ {}} [$inst getName]]]} {
    dict set port_cells $inst 1
    foreach cell [cells_to_port [[$inst findITerm QN] getNet] 3] {
      dict set port_cells $cell 1
    }
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach cell [cells_from_port [$data getNet] 3] {
        dict set port_cells $cell 1
      }
    }
  }
}

# Each cell's region: the port cells the west band, each plane's other
# cells a column of its own at the spine's west end, and the rest the spine
# east of the columns. Placed as horizontal bands, one above the other, the
# four planes' FIFO nets ran along the spine, and the global route
# overflowed by 433 tracks in one column of the spine at x 100 to 120 um
# (runs/closure-build-1.rst). In a column the full height of the spine,
# most of a plane's nets run across the spine, on the vertical layers that
# the slices leave free.
set side_of [dict create]
set area [dict create west 0.0 spine 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $port_cells $inst]} {
    set side west
  } elseif {[regexp $::env(TOP_PLANE_CELLS) [string map {/ . \\ {}} [$inst getName]] -> plane]} {
    set side plane$plane
  } elseif {[regexp $::env(TOP_EAST_CELLS) [string map {/ . \\ {}} [$inst getName]]]} {
    set side east
  } else {
    set side spine
  }
  dict set side_of $inst $side
  dict set area $side [expr {([dict exists $area $side] ? [dict get $area $side] : 0.0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Column widths from each plane's cell area at TOP_PLANE_UTILIZATION
set planes [lsort -dictionary [lsearch -all -inline [dict keys $area] plane*]]
if {[llength $planes] == 0} {
  utl::error FLW 966 "no cell matched TOP_PLANE_CELLS"
}
set height_um [expr {double($spine_y1 - $spine_y0) / $dbu}]
set x $boundary
set boxes [list west [list $core_x0 $spine_y0 $boundary $spine_y1]]
foreach plane $planes {
  set width [expr {[dict get $area $plane] / $height_um / $::env(TOP_PLANE_UTILIZATION)}]
  set width [expr {int(ceil($width * $dbu / $::geometry(x_grid))) * $::geometry(x_grid)}]
  lappend boxes $plane [list $x $spine_y0 [expr {$x + $width}] $spine_y1]
  set x [expr {$x + $width}]
}
# The AXI register block gets a column of its own at the spine's east end,
# beside its pins, as wide as its cells need at TOP_EAST_UTILIZATION. In the
# spine at large the placer put the read-data mux beside the CSR return bus,
# 140 um from both the address decode at the pins and the read-data
# registers, and in capture, where the AXI ports have half of 0.943 ns
# outside the top, that path missed by 58 ps at global route
# (runs/closure-build-6.rst).
set east_width [expr {[dict get $area east] / $height_um / $::env(TOP_EAST_UTILIZATION)}]
set east_width [expr {int(ceil($east_width * $dbu / $::geometry(x_grid))) * $::geometry(x_grid)}]
set east_x0 [expr {$spine_x1 - $east_width}]
lappend boxes east [list $east_x0 $spine_y0 $spine_x1 $spine_y1]
lappend boxes spine [list $x $spine_y0 $east_x0 $spine_y1]

set group_of [dict create]
foreach {side box} $boxes {
  dict set group_of $side [make_region $side {*}$box]
}
set members [dict create]
dict for {inst side} $side_of {
  [dict get $group_of $side] addInst $inst
  dict incr members $side
}
foreach {side box} $boxes {
  lassign $box x0 y0 x1 y1
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  set count [expr {[dict exists $members $side] ? [dict get $members $side] : 0}]
  if {$count == 0} {
    utl::error FLW 965 "region $side has no cell"
  }
  utl::info FLW 964 [format "%s region: x %.1f to %.1f um, %d cells, %.0f um2 of %.0f um2 (%.1f%%)" $side \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $count \
    [dict get $area $side] $box_area [expr {100 * [dict get $area $side] / $box_area}]]
}
