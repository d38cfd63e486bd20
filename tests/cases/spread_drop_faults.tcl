# VSS straps cut away under the first VSS bump; scripts/spread_drop must find
# that bump's feed points on no VSS wire

set block [ord::get_db_block]
set landing [lindex [[lindex [[$block findBTerm VSS] getBPins] 0] getBoxes] 0]
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"
        && [$wire xMin] <= [$landing xMax] && [$wire xMax] >= [$landing xMin]
        && [$wire yMin] <= [$landing yMax] && [$wire yMax] >= [$landing yMin]} {
      odb::dbSBox_destroy $wire
    }
  }
}
