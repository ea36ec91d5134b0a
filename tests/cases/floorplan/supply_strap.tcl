# A VDD strap on M7, a signal layer, along the corridor
set block [ord::get_db_block]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set layer [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set x [expr {[$die xMax] / 4}]
odb::dbSBox_create $wire $layer [expr {$x - 200}] 90000 [expr {$x + 200}] 140000 STRIPE
