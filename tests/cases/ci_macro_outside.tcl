# SRAM PARTLY OUTSIDE THE CORE AND ON ITS NEIGHBOUR
set block [ord::get_db_block]
set neighbour [[$block findInst u_sram0.u_macro] getBBox]
set sram [$block findInst u_sram1.u_macro]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$neighbour xMin] + 2000}] [expr {[[$block getCoreArea] yMax] - 20000}]
$sram setPlacementStatus FIRM
