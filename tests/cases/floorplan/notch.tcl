# One standard cell moved into the notch
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] == "CORE"} {
    $inst setLocation [expr {[$die xMax] * 3 / 4}] [expr {[$die yMax] * 3 / 4}]
    break
  }
}
