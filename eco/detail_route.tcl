# DETAILED ROUTING OF AN ECO
# The router rips up nets next to its new wires, and a pin whose net was routed before it started has no access
# point, which stops the run with DRT-1231 (seen here on a result buffer flop at the channel mouth). Nets with
# a pin under the guides of the changed nets therefore lose their wires first and are routed from their guides.

# Signal nets with an instance pin in a global routing cell that one of the given nets passes.
proc eco_neighbour_nets {nets} {
    set block [ord::get_db_block]
    set step [expr {[$block getDbUnitsPerMicron] * 0.57}] ;# global routing cell
    set cells [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            for {set x [expr {int([$box xMin] / $step)}]} {$x <= int(([$box xMax] - 1) / $step)} {incr x} {
                for {set y [expr {int([$box yMin] / $step)}]} {$y <= int(([$box yMax] - 1) / $step)} {incr y} {
                    dict set cells $x,$y 1
                }
            }
        }
    }
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {int(([$box xMin] + [$box xMax]) / 2 / $step)}]
        set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $step)}]
        if {![dict exists $cells $x,$y]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set found [$net getName] $net
            }
        }
    }
    return [dict values $found]
}

proc eco_clear_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# A run that still stops on a pin without access point is repeated with that pin's net cleared, a few times.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set_thread_count $::env(NUM_CORES)
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            error $message
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error $message
        }
        utl::warn FLW 987 "Routing again after clearing net [[$iterm getNet] getName] of pin $pin."
        eco_clear_wires [list [$iterm getNet]]
    }
    if {$failed} {
        error $message
    }
    if {![design_is_routed]} {
        utl::error FLW 988 "Nets are left unrouted after detailed routing."
    }
}
