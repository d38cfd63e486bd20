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
#
# A pin on the east edge lies in the east band, outside every region, and
# its buffer stayed where the placer had put it, anywhere along its net: the
# scan_out buffers stood beside the slices' pins and drove up to 530 um of
# wire to the port, with 2.3 ns of slew at SS, which the repairs after the
# tree and at global route did not mend (closure build 2). A pin within the band's width of a region,
# at a height that the region spans, counts as beside it. The buffer had
# joined the group of the region that it stood in, so a buffer or inverter
# alone on a port's net moves whatever its group: the groups end here
# anyway. A net with more cells (tck, whose inverter clocks the TDO flop)
# keeps them where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(12.0 * $dbu)}]
set boxes {}
foreach region [$block getRegions] {
  lappend boxes [lindex [$region getBoundaries] 0]
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set pin [$bterm getBBox]
  set pin_x [expr {max([$core xMin], min(([$pin xMin] + [$pin xMax]) / 2, [$core xMax]))}]
  set pin_y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax]))}]
  set box ""
  foreach candidate $boxes {
    if {$pin_y < [$candidate yMin] || $pin_y > [$candidate yMax]} continue
    set gap [expr {max(0, [$candidate xMin] - $pin_x, $pin_x - [$candidate xMax])}]
    if {$gap <= $reach} {
      set box $candidate
      break
    }
  }
  if {$box eq "" || [llength [$net getITerms]] != 1} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^(BUF|INV)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set new_x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
    if {$pin_x < [$box xMin]} {
      set new_x [$box xMin]
    } elseif {$pin_x > [$box xMax]} {
      set new_x [expr {[$box xMax] - [$master getWidth]}]
    }
    set new_y [expr {max([$box yMin], min($pin_y - [$master getHeight] / 2, [$box yMax] - [$master getHeight]))}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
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
