# SOUTH PIN SLOTS
# The memory-controller pins stand on the south edge below the gap between u_tracker and u_bank3, one on each M7
# track, and run west to east in the order below. Global routing gives M7 over a partition no room, so
# their wires rise through the gap, where M7 is almost free. Tracks that a supply via stack blocks in the
# gap are skipped.
set south_pin_layer M7
set south_pin_size {0.032 0.32}

proc south_pin_names {} {
    set names {mc_req_valid mc_req_ready}
    for {set bit 0} {$bit < 96} {incr bit} {
        lappend names "mc_req_data\[$bit\]"
    }
    return $names
}

# Pin name and the x of its track (um), for the block loaded.
proc south_pin_slots {} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set layer [[ord::get_db_tech] findLayer $::south_pin_layer]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    set west [[[$block findInst u_tracker] getBBox] xMax]
    set east [[[$block findInst u_bank3] getBBox] xMin]
    set top [[[$block findInst u_bank3] getBBox] yMax]

    # Supply shapes on the layer between the two partitions
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box xMax] < $west || [$box xMin] > $east || [$box yMin] > $top} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set on_layer [expr {[$via getBottomLayer] eq $layer || [$via getTopLayer] eq $layer}]
                } else {
                    set on_layer [expr {[$box getTechLayer] eq $layer}]
                }
                if {$on_layer} {
                    lappend blocked [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
                }
            }
        }
    }

    set tracks {}
    set first [expr {int(ceil(double($west + $half - $origin) / $step))}]
    for {set x [expr {$origin + $first * $step}]} {$x + $half <= $east} {incr x $step} {
        set free 1
        foreach span $blocked {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
                set free 0
            }
        }
        if {$free} {
            lappend tracks $x
        }
    }

    # The run of free tracks whose middle lies nearest the middle of the gap
    set names [south_pin_names]
    set count [llength $names]
    if {[llength $tracks] < $count} {
        utl::error FLW 980 "The gap has [llength $tracks] free $::south_pin_layer tracks for $count pins."
    }
    set middle [expr {($west + $east) / 2.0}]
    set start 0
    set best Inf
    for {set index 0} {$index + $count <= [llength $tracks]} {incr index} {
        set centre [expr {([lindex $tracks $index] + [lindex $tracks [expr {$index + $count - 1}]]) / 2.0}]
        if {abs($centre - $middle) < $best} {
            set best [expr {abs($centre - $middle)}]
            set start $index
        }
    }

    set slots {}
    foreach name $names x [lrange $tracks $start [expr {$start + $count - 1}]] {
        lappend slots $name [expr {$x / $micron}]
    }
    return $slots
}
