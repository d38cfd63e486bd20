# Faults planted in a good placed slice; scripts/check_floorplan must report each

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# payload macro turned so that its pins face away from its column
foreach inst [$block getInsts] {
  if {[regexp {^u_payload2[./]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# egress port moved to the spine edge
place_pin -pin_name {eg_data[0]} -layer M5 -location {10.0 0.0} -pin_size {0.024 0.096} -force_to_die_boundary

# one scan flop cut out of its chain
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# a logic cell pushed against a payload macro
foreach inst [$block getInsts] {
  if {[regexp {^u_payload0[./]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(NAND|NOR|AND|OR)} [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + $dbu / 4}] [expr {[$box yMin] + 10 * $dbu}]
    break
  }
}

# every simple gate moved to SLVT
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^((NAND|NOR|AND|OR|INV|BUF|AO|OA|AOI|OAI)\w*)_L$} $master -> base]} {
    set faster [$db findMaster ${base}_SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
}

# signal pin moved into the corner keep-out of the spine edge
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
place_pin -pin_name {csr_rdata[31]} -layer M5 -location [list [expr {$die_width - 1.0}] 0.0] \
  -pin_size {0.024 0.096} -force_to_die_boundary
