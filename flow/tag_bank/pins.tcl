# SIGNAL PINS
# Every signal pin is on the east edge, starting near the south-east corner, which faces the die centre in R0.
# The results come first because they go south to the tracker and east to the egress.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($micron)}]
set track_offset 0.012
set pitch 0.096
set first_y 2.0

set groups {
    {result_* ecc_injected}
    {track_*}
    {core_clk core_rst_n}
    {lookup_*}
    {ecc_inject*}
    {clear_done scan_en scan_in* scan_out*}
}

set placed {}
set y [expr {$track_offset + ceil(($first_y - $track_offset) / $pitch) * $pitch}]
foreach group $groups {
    foreach pattern $group {
        set names {}
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
        foreach name [lsort -dictionary $names] {
            if {[dict exists $placed $name]} {
                continue
            }
            place_pin -pin_name $name -layer M4 -location [list $east $y] -pin_size {0.24 0.024} -force_to_die_boundary
            dict set placed $name $y
            set y [expr {$y + $pitch}]
        }
    }
}

foreach port [get_ports *] {
    if {![dict exists $placed [get_name $port]]} {
        utl::error FLW 912 "Port [get_name $port] has no place on the east edge."
    }
}
utl::info FLW 913 "Placed [dict size $placed] pins on the east edge up to y = [format %.2f $y] um."
