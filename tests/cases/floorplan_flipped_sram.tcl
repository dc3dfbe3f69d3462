# Turns the second SRAM of the row to MY, so that both of the first pair face west.
set inst [[ord::get_db_block] findInst u_sram1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient MY
