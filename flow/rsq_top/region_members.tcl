# The detailed placer keeps every cell that belongs to no group out of the
# regions, and the cells that the flow adds after the floorplan (port, repair
# and tree buffers, lockup latches) belong to none. Each one that lies in a
# region joins that region's group before legalization. A repair buffer over
# the spine half of a slice joins the region beside it in the spine, the
# nearest place it may take.

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set boxes {}
set spine_y0 {}
set spine_y1 {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {$group eq "NULL"} {
    utl::error FLW 968 "region [$region getName] has no group"
  }
  set box [lindex [$region getBoundaries] 0]
  lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set spine_y0 [expr {$spine_y0 eq "" ? [$box yMin] : min($spine_y0, [$box yMin])}]
  set spine_y1 [expr {$spine_y1 eq "" ? [$box yMax] : max($spine_y1, [$box yMax])}]
}
if {[llength $boxes] == 0} {
  utl::error FLW 968 "no placement region in the database"
}

# Spine halves of the slices
set halves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $spine_y1} {
    lappend halves [list [$box xMin] [$box yMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lappend halves [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] [$box yMax]]
  }
}

proc region_at {boxes x y} {
  foreach {group box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return ""
}

set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
      || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    continue
  }
  # A cell on a pin outside the core is matched at the nearest core point.
  # The west port buffers already lie outside the port region after global
  # placement, so they join no group here and are moved before the tree.
  lassign [$inst getLocation] x y
  set x [expr {max($core_x0, min($x, $core_x1 - 1))}]
  set y [expr {max($core_y0, min($y, $core_y1 - 1))}]
  set group [region_at $boxes $x $y]
  if {$group eq ""} {
    foreach half $halves {
      lassign $half x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set group [region_at $boxes $x [expr {max($spine_y0, min($y, $spine_y1 - 1))}]]
        break
      }
    }
  }
  if {$group ne ""} {
    $group addInst $inst
    dict incr joined [$group getName]
  }
}
set counts {}
foreach {group box} $boxes {
  set name [$group getName]
  lappend counts "[expr {[dict exists $joined $name] ? [dict get $joined $name] : 0}] $name"
}
utl::info FLW 967 "Cells added by the flow that join a region: [join $counts {, }]"
