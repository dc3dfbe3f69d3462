# REGISTER FILES
# The two register files stand back to back in the middle of the south edge, flush with it.
# Their pins face west and east into the logic, which fills the core around and above them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054

set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 2} {
    utl::error FLW 921 "Expected two fakeregfile_128x64, found [llength $regfiles]."
}

set master [[$block findInst [lindex $regfiles 0]] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
# place_macro moves the origin onto the 48 nm pin grid, so round up to stay inside the core.
set bottom [expr {ceil([$core yMin] / double($micron) / 0.048) * 0.048}]
set west [expr {floor(($middle - $width) / $site_width) * $site_width}]

place_macro -macro_name [lindex $regfiles 0] -location [list $west $bottom] -orientation R0
place_macro -macro_name [lindex $regfiles 1] -location [list [expr {$west + $width}] $bottom] -orientation MY
