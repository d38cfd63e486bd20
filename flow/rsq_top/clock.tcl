# Top clock tree settings, before the tree is built

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# (19 ohm/um), so the builder would otherwise buffer it for a slower wire
set_wire_rc -clock -layer M5

# Port buffers. The global placer keeps cells of no group out of the
# regions, so the buffers of the west pins land in the band beside the
# slices, and their wires crowd the corners where the band meets the spine
# (runs/rsq_top_route-3.rst). Each buffer on the net of a pin beside a
# region moves into it at its pin's height, where the legalizer after the
# tree finds room. Moved to the region's nearest edge instead, they piled up
# there, and the legalizer put 422 of them back outside.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$bterm getBBox]
    set pin_x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax]))}]
    set pin_y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax]))}]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax] || $pin_y < [$box yMin] || $pin_y > [$box yMax]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set new_y [expr {max([$box yMin], min($pin_y - [$master getHeight] / 2, [$box yMax] - [$master getHeight]))}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
}
utl::info FLW 971 "Port buffers moved into the region beside their pins: $moved"

# The regions have served placement. The tree's buffers, including the
# delay buffers that reach the slices' clock pins early, join no group, and
# the legalizer would keep them out of the spine, so the regions go here.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 970 "Placement regions removed ahead of the clock tree"
