# GAPS BESIDE THE TRACKER
# The south banks' pins face the gaps, and every one of their wires turns north there into the top logic.
# No cell stands in a gap, so fewer tracks are held back for pin access than the platform's 0.25.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tracker [[$block findInst u_tracker] getBBox]
set top [expr {[$tracker yMax] / $micron + 12.0}]
foreach {bank side} {u_bank1 west u_bank3 east} {
    set box [[$block findInst $bank] getBBox]
    if {$side eq "west"} {
        set x1 [expr {[$box xMax] / $micron}]
        set x2 [expr {[$tracker xMin] / $micron}]
    } else {
        set x1 [expr {[$tracker xMax] / $micron}]
        set x2 [expr {[$box xMin] / $micron}]
    }
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment [list $x1 0 $x2 $top] -layer $layer -adjustment 0.10
    }
    utl::info FLW 957 [format "Routing adjustment 0.10 in the %s gap, x = %.2f to %.2f um." $side $x1 $x2]
}
