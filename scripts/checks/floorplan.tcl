source [file join [file dirname [info script]] common.tcl]

set level [need_env floorplan LEVEL]
read_db [need_file floorplan [need_env floorplan ODB]]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source [need_file floorplan $::env(DAMAGE)]
    puts "note: database edited by [file tail $::env(DAMAGE)]"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot floorplan "no block in $::env(ODB)"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set partitions {}
set cell_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master isFiller]} {
        incr fillers
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] in {tag_bank conflict_tracker}} {
            lappend partitions $inst
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
puts [format "note: %s, core %.1f um2, cells %.1f um2, macros %.1f um2, %d filler cells left out" \
    [$block getName] $core_area $cell_area $macro_area $fillers]

# PARTITION UTILIZATION
# Cells (taps and buffers included, fill and decap left out) and macros over the core.
set targets {tag_bank 52 conflict_tracker 50}
if {[dict exists $targets $level]} {
    # The targets are whole percents, so the routed figure to one decimal must round to the target.
    set target [dict get $targets $level]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set shown [format %.1f $utilization]
    verdict floorplan [expr {abs($shown - $target) < 0.5}] \
        [format "%s utilization %s%% (target %d%% to the nearest percent)" $level $shown $target]
}

if {$level eq "snoop_filter"} {
    # DIE ASPECT
    set width [expr {[$die dx] / $micron}]
    set height [expr {[$die dy] / $micron}]
    set aspect [expr {$width / $height}]
    verdict floorplan [expr {$aspect >= 1.8 && $aspect <= 2.2}] \
        [format "die %.3f x %.3f um, aspect %.2f (1.80 to 2.20)" $width $height $aspect]

    # CHANNELS
    # Two partitions that face each other with nothing between them leave a channel, unless the gap is both
    # wider than 40 um and wider than the length over which they face. That is open floor for the top's logic.
    if {[llength $partitions] < 2} {
        cannot floorplan "[llength $partitions] partition instances in [$block getName], no channel to measure"
    }
    set boxes {}
    foreach inst $partitions {
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set channels 0
    foreach first [dict keys $boxes] {
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        foreach second [dict keys $boxes] {
            lassign [dict get $boxes $second] bx0 by0 bx1 by1
            set spaces {}
            set along_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            if {$along_y > 0 && $bx0 >= $ax1} {
                lappend spaces [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] [expr {$bx0 - $ax1}] $along_y east]
            }
            set along_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            if {$along_x > 0 && $by0 >= $ay1} {
                lappend spaces [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 [expr {$by0 - $ay1}] $along_x north]
            }
            foreach space $spaces {
                lassign $space x0 y0 x1 y1 gap length side
                set blocked 0
                foreach other [dict keys $boxes] {
                    if {$other in [list $first $second]} {
                        continue
                    }
                    lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
                    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                        set blocked 1
                    }
                }
                if {$blocked} {
                    continue
                }
                set text [format "%s to %s (%s): %.3f um across, %.2f um long" $first $second $side \
                    [expr {$gap / $micron}] [expr {$length / $micron}]]
                if {$gap < $length || $gap / $micron < 40.0} {
                    incr channels
                    verdict floorplan [expr {$gap / $micron <= 12.0}] "channel $text (at most 12 um)"
                } else {
                    puts "note: open floor, not a channel, $text"
                }
            }
        }
    }
    if {$channels == 0} {
        cannot floorplan "no channel found between [llength $partitions] partitions"
    }
}

if {$::check_count == 0} {
    cannot floorplan "no floorplan target for level $level"
}
finish floorplan
