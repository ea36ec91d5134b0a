# One scan flip-flop with its scan enable cut off
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
