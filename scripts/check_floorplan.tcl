# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with LEVEL, ODB and CONFIG in the environment.
# DAMAGE may name a Tcl file that edits the database first, to show that a check fails.

set level $::env(LEVEL)
read_db $::env(ODB)
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source $::env(DAMAGE)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set checks 0

proc verdict {ok text} {
    global failures checks
    incr checks
    if {$ok} {
        puts "ok   $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

# TARGETS
# Utilization is the specification's (cells, taps and macros over the core) and binds the routed block.
# At placement it must leave room for the tree and the repairs, which added 6 to 12 points in the first
# routed runs, so it is held between 10 points under the target and the target.
set targets {
    tag_bank         {utilization 52 top_layer M6 pin_edge east macro fakeram_256x64 macros 4}
    conflict_tracker {utilization 50 top_layer M6 pin_edge north macro fakeregfile_128x64 macros 2}
}
set target [dict get $targets $level]

# ROUTING LAYERS
set config [read [open $::env(CONFIG)]]
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
verdict [expr {$top_layer eq [dict get $target top_layer]}] "top routing layer $top_layer (limit [dict get $target top_layer])"

# UTILIZATION
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq [dict get $target macro]} {
        lappend macros $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set goal [dict get $target utilization]
verdict [expr {$utilization >= $goal - 10.0 && $utilization <= $goal}] [format "utilization %.1f%% (target %d%%, %d%% to %d%% at placement)" $utilization $goal [expr {$goal - 10}] $goal]

# MACROS
verdict [expr {[llength $macros] == [dict get $target macros]}] "[llength $macros] [dict get $target macro] (expected [dict get $target macros])"
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getName]]
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}
set boxes [lsort -real -index 0 $boxes]
set orients [lmap box $boxes {lindex $box 4}]

if {$level eq "tag_bank"} {
    # One row along the outer (north) edge, as two mirrored pairs whose pin edges face an alley.
    set core_top [um [$core yMax]]
    set flush 1
    foreach box $boxes {
        if {abs([lindex $box 3] - $core_top) > 0.1} {
            set flush 0
        }
    }
    verdict $flush "SRAMs flush with the north core edge"
    verdict [expr {$orients eq {MY R0 MY R0}}] "SRAM orientations $orients (expected MY R0 MY R0)"
    foreach {left right} {0 1 2 3} {
        set alley [expr {[lindex $boxes $right 0] - [lindex $boxes $left 2]}]
        verdict [expr {$alley >= 6.0 && $alley <= 12.0}] [format "pin alley %.2f um between %s and %s (6 to 12 um)" $alley [lindex $boxes $left 5] [lindex $boxes $right 5]]
    }
}

if {$level eq "conflict_tracker"} {
    # Side by side on the south edge, back to back, pins facing the logic on both sides.
    set core_bottom [um [$core yMin]]
    set flush 1
    foreach box $boxes {
        if {abs([lindex $box 1] - $core_bottom) > 0.1} {
            set flush 0
        }
    }
    verdict $flush "register files flush with the south core edge"
    verdict [expr {$orients eq {R0 MY}}] "register file orientations $orients (expected R0 MY)"
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    verdict [expr {abs($gap) < 0.1}] [format "register files back to back (gap %.2f um)" $gap]
}

# KEEP-OUTS
# No standard cell may sit on a macro. Global placement is not legalized yet, so there this is not judged.
set legal [expr {![info exists ::env(GLOBAL)] || $::env(GLOBAL) eq ""}]
set overlaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr overlaps
        }
    }
}
if {$legal} {
    verdict [expr {$overlaps == 0}] "$overlaps cells on a macro"
} else {
    puts "note cells on macros not judged at global placement ($overlaps overlap)"
}

# PIN SIDES
set edge [dict get $target pin_edge]
set astray {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set on_edge [dict get [list \
        east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]] $edge]
    if {!$on_edge} {
        lappend astray [$bterm getName]
    }
}
verdict [expr {[llength $astray] == 0}] "signal pins off the $edge edge: [llength $astray] [lrange $astray 0 4]"

# SCAN CHAINS
# Each scan_in pin starts a chain that runs from SI to QN through buffers and inverters only and ends at its
# scan_out pin. Every scan flop is in exactly one chain, and chain lengths differ by at most one flop.
# The next chain element seen from a net: an SI pin or a scan_out port, searched through buffer and inverter trees.
proc chain_next {net {depth 0}} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    if {$depth >= 8} {
        return [list none {}]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [chain_next [$output getNet] [expr {$depth + 1}]]
                if {[lindex $found 0] ne "none"} {
                    return $found
                }
            }
        }
    }
    return [list none {}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chained 0
set broken {}
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        lassign [chain_next $net] kind next
        if {$kind eq "flop"} {
            incr length
            set net [[$next findITerm QN] getNet]
        } else {
            break
        }
    }
    if {$kind ne "port" || ![string match scan_out* $next]} {
        lappend broken [$bterm getName]
    }
    lappend lengths $length
    incr chained $length
}
verdict [expr {[llength $lengths] > 0 && [llength $broken] == 0}] "scan chains from [llength $lengths] scan_in pins reach scan_out; broken: [llength $broken] $broken"
verdict [expr {$chained == $scan_flops}] "scan flops in chains $chained of $scan_flops"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] "scan chain lengths $lengths (spread $spread, limit 1)"
}

puts "floorplan $level: $checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
