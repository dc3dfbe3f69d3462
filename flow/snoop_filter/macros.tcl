# PARTITIONS
# The banks stand in the four corners of the core and leave the west and east channels between them.
# Every bank turns its pin corner (south-east in R0) towards the centre column.
# The tracker stands on the south core edge in the middle, with equal gaps to the banks, its pins facing north.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]
set bottom [expr {[$core yMin] / $micron}]
set top [expr {[$core yMax] / $micron}]
set site_width 0.054
set pin_grid 0.048

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
}
lassign [master_size tag_bank] bank_width bank_height
lassign [master_size conflict_tracker] tracker_width tracker_height

# place_macro moves the origin onto the 48 nm pin grid, so each edge is rounded towards the inside of the core.
set south_y [expr {ceil($bottom / $pin_grid - 1e-6) * $pin_grid}]
set north_y [expr {floor(($top - $bank_height) / $pin_grid + 1e-6) * $pin_grid}]
set east_x [expr {floor(($right - $bank_width) / $site_width + 1e-6) * $site_width}]

place_macro -macro_name u_bank0 -location [list $left $north_y] -orientation R0
place_macro -macro_name u_bank1 -location [list $left $south_y] -orientation MX
place_macro -macro_name u_bank2 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_bank3 -location [list $east_x $south_y] -orientation R180

# The tracker's pins are on M5, so its origin goes onto the 48 nm grid in x.
set middle [expr {($left + $bank_width + $east_x) / 2.0}]
set tracker_x [expr {round(($middle - $tracker_width / 2.0) / $pin_grid) * $pin_grid}]
place_macro -macro_name u_tracker -location [list $tracker_x $south_y] -orientation R0

foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_tracker} {
    set box [[$block findInst $name] getBBox]
    utl::info FLW 941 [format "%s at %.3f %.3f to %.3f %.3f, %s" $name [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}] [[$block findInst $name] getOrient]]
}
