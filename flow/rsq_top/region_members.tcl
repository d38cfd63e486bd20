# The detailed placer keeps every cell that belongs to no group out of the
# regions, and the cells that the flow adds after the floorplan (port, repair
# and tree buffers, lockup latches) belong to none. Each one that lies in a
# region joins that region's group before legalization. A repair buffer over
# the spine half of a slice joins the spine, the nearest place it may take.

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set boxes {}
foreach name {spine west} {
  set region [$block findRegion $name]
  set group [$block findGroup $name]
  if {$region eq "NULL" || $group eq "NULL"} {
    utl::error FLW 968 "no $name region in the database"
  }
  set box [lindex [$region getBoundaries] 0]
  lappend boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Spine halves of the slices
set spine_group [$block findGroup spine]
set spine_box [lindex [[$block findRegion spine] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= [$spine_box yMax]} {
    lappend boxes $spine_group [list [$box xMin] [$box yMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lappend boxes $spine_group [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] [$box yMax]]
  }
}

set joined [dict create spine 0 west 0]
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
  foreach {group box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      dict incr joined [$group getName]
      break
    }
  }
}
utl::info FLW 967 "Cells added by the flow that join a region: [dict get $joined spine] spine, [dict get $joined west] west"
