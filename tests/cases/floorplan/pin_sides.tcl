# mout_valid moved to the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm mout_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 [expr {[$die yMax] - 288}] 20024 [$die yMax]
