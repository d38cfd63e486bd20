# Channels and bands of the top around its placed slices, run by scripts/channel_widths

read_db $::env(CHANNEL_DATABASE)
if {$::env(CHANNEL_FAULTS) ne ""} {
  source $::env(CHANNEL_FAULTS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# The specification's channel limit
set limit [expr {round(12.0 * $dbu)}]

# Slices, in rows by their lower edge
set rows [dict create]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rsq_slice"} continue
  lappend slices $inst
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "[$inst getName] is not placed"
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[llength $slices] != 8} {
  fail "found [llength $slices] rsq_slice instances, not 8"
}
if {[dict size $rows] != 2} {
  fail "slices stand in [dict size $rows] rows, not 2"
}

# Outline of the slice: 3:2, the long side across the spine
if {[llength $slices]} {
  set master [[lindex $slices 0] getMaster]
  set aspect [expr {double([$master getHeight]) / [$master getWidth]}]
  puts [format "channel_widths: slice outline %s x %s um, %.3f high for 1 wide" \
    [um [$master getWidth]] [um [$master getHeight]] $aspect]
  if {abs($aspect - 1.5) > 0.015} {
    fail [format "slice outline is %.3f high for 1 wide, not 3:2" $aspect]
  }
}

# Every channel from west to east along each row, and from each slice to its
# die edge. The spine between the rows is the distributor's placement region
# and is sized by its tracks, so it is reported but not held to the limit.
set widths {}
set bottoms [lsort -integer [dict keys $rows]]
foreach bottom $bottoms {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
  set side [expr {$bottom == [lindex $bottoms end] && [llength $bottoms] > 1 ? "north" : "south"}]
  lappend widths "$side row, west band" [expr {[[[lindex $row 0] getBBox] xMin] - [$die xMin]}]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row $index-1]
    set east [lindex $row $index]
    lappend widths "$side row, [$west getName] to [$east getName]" \
      [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  }
  lappend widths "$side row, east band" [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]
  foreach inst $row {
    if {$side eq "north"} {
      lappend widths "[$inst getName] to the north edge" [expr {[$die yMax] - [[$inst getBBox] yMax]}]
    } else {
      lappend widths "[$inst getName] to the south edge" [expr {[[$inst getBBox] yMin] - [$die yMin]}]
    }
  }
}
foreach {name width} $widths {
  puts "channel_widths: $name [um $width] um"
  if {$width < 0} {
    fail "$name overlaps by [um [expr {-$width}]] um"
  } elseif {$width > $limit} {
    fail "$name is [um $width] um, over [um $limit] um"
  }
}
if {[llength $bottoms] == 2} {
  set south_top [tcl::mathfunc::max {*}[lmap inst [dict get $rows [lindex $bottoms 0]] {[$inst getBBox] yMax}]]
  puts "channel_widths: spine [um [expr {[lindex $bottoms 1] - $south_top}]] um between the rows, not limited"
}

# The slice's own layout: outline and utilization of cells, taps and macros
# over the core, in the window that scripts/check_floorplan holds the placed
# slice to (the floorplan's 52% target, at most 8 points above it after repair)
if {$::env(CHANNEL_SLICE) ne ""} {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(CHANNEL_SLICE)
  set slice_block [[$slice_db getChip] getBlock]
  set slice_die [$slice_block getDieArea]
  set slice_core [$slice_block getCoreArea]
  set aspect [expr {double([$slice_die dy]) / [$slice_die dx]}]
  set used 0.0
  foreach inst [$slice_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100 * $used / ([$slice_core dx] * double([$slice_core dy]))}]
  puts [format "channel_widths: slice layout %s x %s um, %.3f high for 1 wide, utilization %.1f%%" \
    [um [$slice_die dx]] [um [$slice_die dy]] $aspect $utilization]
  if {abs($aspect - 1.5) > 0.015} {
    fail [format "slice layout is %.3f high for 1 wide, not 3:2" $aspect]
  }
  if {$utilization < 51.0 || $utilization > 60.0} {
    fail [format "slice utilization %.1f%% is outside 51%% to 60%%" $utilization]
  }
  if {[llength $slices]} {
    set master [[lindex $slices 0] getMaster]
    if {[$slice_die dx] != [$master getWidth] || [$slice_die dy] != [$master getHeight]} {
      fail "slice layout differs from the rsq_slice abstract placed at the top"
    }
  }
}

foreach failure $failures {
  puts "channel_widths: FAIL $failure"
}
if {[llength $failures]} {
  puts "channel_widths: [llength $failures] failed"
  exit 1
}
puts "channel_widths: [$block getName] passed"
