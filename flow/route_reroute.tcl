# ROUTING VIOLATIONS AFTER THE HOLD REPAIR
# The hold buffers of the top land in the west channel beside the port registers, and the detailed routing of
# the changed nets alone, with every other wire kept, ended at 471 violations (296 shorts, mostly M2, at x = 8
# to 130 um in the channel) and stopped improving after its fourth iteration (snoop_filter_route_16). Where the
# repair's report lists violations, every signal net with a pin in the area around them loses its wires, and
# detailed routing joins them again from their guides, for up to three rounds.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(3.0 * $micron)}]

proc violations {report} {
    set boxes {}
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $file
    return [list $boxes [lsort -unique $nets]]
}

set report $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
    lassign [violations $report] boxes names
    if {[llength $boxes] == 0} {
        break
    }

    # Area around the violations
    set x0 [expr {round([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] * $micron) - $margin}]
    set y0 [expr {round([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] * $micron) - $margin}]
    set x1 [expr {round([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] * $micron) + $margin}]
    set y1 [expr {round([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] * $micron) + $margin}]

    set released 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set near [expr {[$net getName] in $names}]
        foreach iterm [$net getITerms] {
            if {$near} {
                break
            }
            set box [[$iterm getInst] getBBox]
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                set near 1
            }
        }
        if {$near} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    utl::info FLW 1013 [format "Round %d: %d routing violations in (%.1f, %.1f) to (%.1f, %.1f) um, %d nets routed again." \
        $round [llength $boxes] [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
        [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] $released]
    set report $::env(REPORTS_DIR)/5_2_route_reroute_$round.rpt
    detailed_route -output_drc $report -verbose 1
}
if {![design_is_routed]} {
    utl::error FLW 1014 "Nets are left unrouted after the routing of the violations."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
