# Lane 1's right bottom bank moved left until the channel is 17 um wide
set block [ord::get_db_block]
set left  [[$block findInst u_strip_buffer_1.u_bank_0.u_ram] getBBox]
set right [$block findInst u_strip_buffer_1.u_bank_1.u_ram]
$right setPlacementStatus PLACED
$right setLocation [expr {[$left xMax] + 17 * [$block getDbUnitsPerMicron]}] [[$right getBBox] yMin]
$right setPlacementStatus FIRM
