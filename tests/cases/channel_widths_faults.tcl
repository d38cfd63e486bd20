# Slices moved off their grid; scripts/channel_widths must report the wide channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc shift_west {name distance} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - round($distance * $::dbu)}] $y
}

# last north slice 6 um west, which widens the north row's east band
shift_west u_slice6 6.0

# first south slice 3 um west, which widens its channel to the next slice
shift_west u_slice1 3.0
