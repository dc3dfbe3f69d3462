# SRAM ROW
# The four SRAMs stand in one row along the north edge, flush with the core's west and north edges.
# Each pair faces its pins across an alley that holds the hold buffers of the address and data pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set alley 8.1

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
    utl::error FLW 911 "Expected four fakeram_256x64, found [llength $srams]."
}

set master [[lindex $srams 0 1] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set left [expr {[$core xMin] / double($micron)}]
set top [expr {[$core yMax] / double($micron)}]
# place_macro moves the origin onto the 48 nm pin grid, so round down to stay inside the core.
set y [expr {floor(($top - $height) / 0.048) * 0.048}]

proc snap_to_site {x site_width} {
    return [expr {ceil($x / $site_width - 1e-6) * $site_width}]
}

set x $left
foreach {outer inner} $srams {
    place_macro -macro_name [lindex $outer 0] -location [list $x $y] -orientation MY
    set x [snap_to_site [expr {$x + $width + $alley}] $site_width]
    place_macro -macro_name [lindex $inner 0] -location [list $x $y] -orientation R0
    set x [snap_to_site [expr {$x + $width}] $site_width]
}
