# CHANGES ON THE ROUTED DATABASE
# Cells already placed are locked while the new ones are legalized, and only the nets whose pins change lose
# their wires and are routed again.
proc eco_begin {} {
    set ::eco_locked {}
    set ::eco_pins [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
    foreach net [$block getNets] {
        dict set ::eco_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    global_route -start_incremental
}

proc eco_finish {change drc_report} {
    detailed_placement
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    utl::info FLW 977 "$changed nets changed by the $change."
    global_connect
    global_route -end_incremental

    detailed_route -output_drc $drc_report -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 978 "Nets are left unrouted after the $change."
    }
}
