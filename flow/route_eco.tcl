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
    set block [ord::get_db_block]
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set changed 0
    foreach net [$block getNets] {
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
    # The incremental routing after the tracker's hold buffers ended with congestion once the clock ECO had
    # copied buffers (GRT-0116). It goes on then, as the main routing does, and the detailed router clears
    # the overflow or reports it.
    global_route -end_incremental -allow_congestion

    # Detailed routing of a changed database can stop with DRT-1231 at a pin of a net that kept its wires
    # (conflict_tracker_route_6, the first clock ECO). The router's log names the pin; that net then loses
    # its wires too, and routing runs again.
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set released {}
    while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        if {![string match *DRT-1231* $message] || [llength $released] >= 200} {
            error $message
        }
        set file [open $log]
        set text [read $file]
        close $file
        set added 0
        foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            # The database keeps the escapes of the names, as the log prints them.
            set name $pin
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || $name in $released} {
                continue
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend released $name
            incr added
        }
        if {$added == 0} {
            error $message
        }
        utl::warn FLW 979 "Detailed routing stopped at a pin without access; its net is routed again ([llength $released] so far)."
    }
    if {![design_is_routed]} {
        utl::error FLW 978 "Nets are left unrouted after the $change."
    }
}
