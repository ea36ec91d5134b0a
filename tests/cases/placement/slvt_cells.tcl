# Every LVT and RVT standard cell moved to its SLVT variant
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} slvt_name]} {
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}
