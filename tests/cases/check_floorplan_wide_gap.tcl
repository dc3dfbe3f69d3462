# The tracker is moved 6 um east, which opens the gap to the south-west bank to about 14 um.
set tracker [[ord::get_db_block] findInst u_tracker]
lassign [$tracker getLocation] x y
$tracker setPlacementStatus PLACED
$tracker setLocation [expr {$x + 6000}] $y
$tracker setPlacementStatus FIRM
