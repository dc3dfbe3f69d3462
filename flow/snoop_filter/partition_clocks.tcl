source $::env(PROJECT_DIR)/flow/cts_wires.tcl

# PARTITION CLOCK REPEATERS
# The root gates sit at the die centre, 100 to 112 um of wire from each bank's clock pin. Driven by the gate
# alone, that pin saw 301 to 344 ps of slew at the slow corner in snoop_filter_route_7. The bank's view does not
# follow such a slew: flat timing gave the bank's first clock buffer 157 ps, and the bank's results reached the
# top 78 ps later than the view said. Two repeaters split each long net before the tree is built, and the tree
# builder leaves a net that already has a clock buffer as it is (CTS-0105). With the repeaters at thirds, the
# bank pin still saw 65.4 ps of slew at the slow corner behind 17.7 ps of wire, and the bank's first clock
# buffer took 51.4 ps where its view, written at no clock slew, gives 28.1 ps (snoop_filter_route_11, flat
# timing). The second repeater therefore stands next to the pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set repeater_cell BUFx12f_ASAP7_75t_R
set shortest_repeated 40.0
set last_lead 6.0

proc box_centre {box micron} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || ![string match *_gate.u_cell [$gate getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set loads [lmap term [$net getITerms] {if {[$term getIoType] eq "INPUT"} {set term} else continue}]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isBlock]} {
        continue
    }
    set partition [[lindex $loads 0] getInst]
    set clock_pin [lindex $loads 0]
    lassign [box_centre [$gate getBBox] $micron] gate_x gate_y
    lassign [box_centre [$clock_pin getBBox] $micron] pin_x pin_y
    set distance [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
    if {$distance < $shortest_repeated} {
        continue
    }

    foreach step {1 2} fraction [list 0.5 [expr {1.0 - $last_lead / $distance}]] {
        set x [expr {$gate_x + $fraction * ($pin_x - $gate_x)}]
        set y [expr {$gate_y + $fraction * ($pin_y - $gate_y)}]
        insert_buffer -net [[$clock_pin getNet] getName] -buffer_cell $repeater_cell \
            -buffer_name [$partition getName]_clock_repeater_$step -net_name [$partition getName]_clock_$step \
            -location [list $x $y]
    }
    utl::info FLW 957 "Two clock repeaters between [$gate getName] and [$partition getName], [format %.1f $distance] um apart."
}
