# Die grown by a third in both directions, so the L is far too large
set block [ord::get_db_block]
set die [$block getDieArea]
odb::Rect grown_die [$die xMin] [$die yMin] [expr {[$die xMax] * 4 / 3}] [expr {[$die yMax] * 4 / 3}]
$block setDieArea grown_die
