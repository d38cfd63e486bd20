# Every simple gate moved to SLVT; scripts/slvt_share must report the share

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^((NAND|NOR|AND|OR|INV|BUF|AO|OA|AOI|OAI)\w*)_L$} [[$inst getMaster] getName] -> base]} {
    set faster [$db findMaster ${base}_SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
}
