# Faults planted in a clock tree; scripts/clock_measure must report each

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# every tree buffer replaced by the weakest buffer
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst swapMaster $weak
  }
}

# one scan flop cut off its clock
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
