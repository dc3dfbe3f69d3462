source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl

# LAYER ADJUSTMENT
# The platform holds back 25% of every routing layer for pin access. In run snoop_filter_route_1 global routing
# used 15% of the top's resources and still left 232 overflow after 80 extra iterations, all of it on M4 and M6
# in the channel beside the west port fences and at the east fence edge, and it proposed 14%. Most of the top's
# area is partition or channel with few cell pins, so 15% is held back here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# EDGE STRIPS
# The partitions stand 0.54 um inside the die's edge, and the strip between holds a few tracks of each layer.
# On a trial top on the tag_bank_route_6 and conflict_tracker_route_6 views, global routing sent nets from the
# west channel to the centre round u_bank0 through the strips along the west and north edges, and the repair
# put their buffers in the strips, where there is no row: 6 of them found no site (DPL-0036). No signal pin
# stands in these strips, so they are closed to routing wherever a partition edge lies within 1 um of the
# die's edge. They are closed by routing obstructions, which detailed routing also keeps. A capacity adjustment
# of 1.0 over the same boxes left the strips open: on the tree of the first top built on the present partition
# views, the top's level-1 clock net to the west port registers went north round u_bank0 and down the west
# edge (about 500 um of wire), and those registers' clock arrived 425 ps later than with placement
# parasitics (snoop_filter_route_16).
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set strip_layers {}
set in_range 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
        set in_range 1
    }
    if {$in_range && [$layer getType] eq "ROUTING"} {
        lappend strip_layers [$layer getName]
    }
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
        set in_range 0
    }
}
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $micron}]
    set y0 [expr {[$box yMin] / $micron}]
    set x1 [expr {[$box xMax] / $micron}]
    set y1 [expr {[$box yMax] / $micron}]
    set dx0 [expr {[$die xMin] / $micron}]
    set dy0 [expr {[$die yMin] / $micron}]
    set dx1 [expr {[$die xMax] / $micron}]
    set dy1 [expr {[$die yMax] / $micron}]
    # Each strip reaches 1.2 um into the partition, where M2 to M6 are blocked already and M7 meets no pin.
    set boxes {}
    if {$x0 - $dx0 < 1.0} { lappend boxes [list $dx0 $y0 [expr {$x0 + 1.2}] $y1] }
    if {$dx1 - $x1 < 1.0} { lappend boxes [list [expr {$x1 - 1.2}] $y0 $dx1 $y1] }
    if {$y0 - $dy0 < 1.0} { lappend boxes [list $x0 $dy0 $x1 [expr {$y0 + 1.2}]] }
    if {$dy1 - $y1 < 1.0} { lappend boxes [list $x0 [expr {$y1 - 1.2}] $x1 $dy1] }
    # The ECO sources this script on the routed base, which has the obstructions already.
    foreach strip $boxes {
        set box [lmap value $strip {expr {round($value * $micron)}}]
        foreach layer $strip_layers {
            set layer [[[ord::get_db] getTech] findLayer $layer]
            set present 0
            foreach obstruction [$block getObstructions] {
                set shape [$obstruction getBBox]
                if {[$shape getTechLayer] eq $layer && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $box} {
                    set present 1
                }
            }
            if {!$present} {
                odb::dbObstruction_create $block $layer {*}$box
            }
        }
        incr strips
    }
}
utl::info FLW 1004 "$strips edge strips beside the partitions closed to routing on [join $strip_layers {, }]."

# CONGESTION AFTER INCREMENTAL ROUTING
# The flow's script allows the main routing to end with overflow (GLOBAL_ROUTE_ARGS), but calls
# global_route -end_incremental without -allow_congestion, so the same overflow stopped the stage with GRT-0116.
# The overflow is reported either way.
rename ::global_route ::global_route_stock
proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
}

# CELLS OVER THE PARTITIONS
# The repair at global routing buffers long wires along their routes. A route that crosses a partition, or one
# that global routing has pushed over it, puts its buffers where no row is free: 18 such buffers found no site
# and stopped the stage (DPL-0036), on the first top built on the tag_bank_route_6 and conflict_tracker_route_6
# views. Before each detailed placement, a cell whose centre lies over a partition moves to the nearest point
# just outside that partition within the core, and the legalizer places it from there.
rename ::detailed_placement ::detailed_placement_stock
proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set gap [expr {round(1.0 * $micron)}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    # A partition counts out to the die's edge where it stands within 1 um of it, so that a cell in the strip
    # between moves too.
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x0 - [$die xMin] < $micron} { set x0 [$die xMin] }
            if {$y0 - [$die yMin] < $micron} { set y0 [$die yMin] }
            if {[$die xMax] - $x1 < $micron} { set x1 [$die xMax] }
            if {[$die yMax] - $y1 < $micron} { set y1 [$die yMax] }
            lappend partitions [list $x0 $y0 $x1 $y1]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set width [$box getDX]
        set height [$box getDY]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach partition $partitions {
            lassign $partition x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            # Candidate places beside each edge that lies inside the core, by distance.
            set places {}
            if {$x0 - $gap - $width >= [$core xMin]} {
                lappend places [list [expr {$x - $x0}] [expr {$x0 - $gap - $width}] [$box yMin]]
            }
            if {$x1 + $gap + $width <= [$core xMax]} {
                lappend places [list [expr {$x1 - $x}] [expr {$x1 + $gap}] [$box yMin]]
            }
            if {$y0 - $gap - $height >= [$core yMin]} {
                lappend places [list [expr {$y - $y0}] [$box xMin] [expr {$y0 - $gap - $height}]]
            }
            if {$y1 + $gap + $height <= [$core yMax]} {
                lappend places [list [expr {$y1 - $y}] [$box xMin] [expr {$y1 + $gap}]]
            }
            if {[llength $places]} {
                lassign [lindex [lsort -integer -index 0 $places] 0] distance new_x new_y
                set new_x [expr {min(max($new_x, [$core xMin]), [$core xMax] - $width)}]
                set new_y [expr {min(max($new_y, [$core yMin]), [$core yMax] - $height)}]
                $inst setLocation $new_x $new_y
                incr moved
            }
            break
        }
    }
    utl::info FLW 1002 "$moved cells moved off the partitions before detailed placement."
    ::detailed_placement_stock {*}$args
}

# PARASITICS AFTER A CONGESTED INCREMENTAL ROUTE
# In snoop_filter_route_14 the incremental routing after the repair at global route ended with an overflow of 1
# in two routing cells of the west channel, and the stage's last estimate_parasitics -global_routing then
# stopped with EST-0005 (no global routes). The design is then routed again whole, allowing the overflow, and the
# estimate repeated.
rename ::estimate_parasitics ::estimate_parasitics_stock
proc ::estimate_parasitics {args} {
    if {"-global_routing" ni $args} {
        return [::estimate_parasitics_stock {*}$args]
    }
    if {![catch {::estimate_parasitics_stock {*}$args} message]} {
        return
    }
    if {![string match *EST-0005* $message]} {
        error $message
    }
    utl::warn FLW 1005 "No global routes to estimate from after incremental routing; the design is routed again."
    ::global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS)
    ::estimate_parasitics_stock {*}$args
}
