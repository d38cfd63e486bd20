# Top clock tree settings, before the tree is built

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5
# (19 ohm/um), so the builder would otherwise buffer it for a slower wire
set_wire_rc -clock -layer M5

# The regions have served placement. The tree's buffers, including the
# delay buffers that reach the slices' clock pins early, join no group, and
# the legalizer would keep them out of the spine, so the regions go here.
set block [ord::get_db_block]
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
