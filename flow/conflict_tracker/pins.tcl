# SIGNAL PINS
# Every signal pin is on the north edge, centred, facing the top logic and the four banks.
# BIRsp and BISnp sit at the west end, next to their port registers on the die's west edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set north [expr {[$die yMax] / double($micron)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set track_offset 0.012
set pitch 0.096

set groups {
    {birsp_* bisnp_*}
    {replay_*}
    {lookup_*}
    {core_clk core_rst_n}
    {track_*}
    {result_*}
    {free_* busy host_present*}
    {scan_en scan_in* scan_out*}
}

set ordered {}
foreach group $groups {
    foreach pattern $group {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $ordered} {
                lappend ordered $name
            }
        }
    }
}

foreach port [get_ports *] {
    if {[get_name $port] ni $ordered} {
        utl::error FLW 922 "Port [get_name $port] has no place on the north edge."
    }
}

set span [expr {[llength $ordered] * $pitch}]
set x [expr {$track_offset + round(($middle - $span / 2.0 - $track_offset) / $pitch) * $pitch}]
foreach name $ordered {
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
utl::info FLW 923 "Placed [llength $ordered] pins on the north edge over [format %.1f $span] um."
