# Lane 0's left top bank moved onto its right neighbour
set block [ord::get_db_block]
set inst [$block findInst u_strip_buffer_0.u_bank_2.u_ram]
set box [[$block findInst u_strip_buffer_0.u_bank_3.u_ram] getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] - 5000}] [$box yMin]
$inst setPlacementStatus FIRM
