# Every tap east of the inner corner removed
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] xMax] / 2}]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [[$inst getBBox] xMin] > $half + 1000} {
    odb::dbInst_destroy $inst
  }
}
