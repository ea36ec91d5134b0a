# A top-row bank turned to R0, so its pins face away from the channel
set inst [[ord::get_db_block] findInst u_strip_buffer_1.u_bank_2.u_ram]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
