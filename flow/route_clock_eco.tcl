# CLOCK ECO ON THE ROUTED BLOCK
# The tracker's gated trees span the whole match array, and after routing some of their registers come late and
# their clock edges slow (conflict_tracker_route_4: port registers up to 64.4 ps after the mean, clock slew up
# to 106.1 ps). Timed with the extracted parasitics named by ROUTE_SPEF, a clock gate whose registers come too
# late takes its clock from the input of the buffer that drove it, a leaf with too slow an edge splits its
# far registers onto new buffers fed one level higher, and a long net above the leaves gives its far half to a
# copy of its buffer. Only the nets whose pins change are routed again, and
# the block is extracted afresh for the next step.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/route_eco.tcl
source $::env(PROJECT_DIR)/flow/clock_groups.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(ROUTE_SPEF)
utl::info FLW 994 [format "Routed, before the clock ECO: setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set late_limit 40.0
set enable_margin 10.0
set slew_limit 60.0
set link [expr {20 * $micron}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# The leaf splits always run. CLOCK_ECO_RULES names the other rules that run (gates, branches), both when it is unset.
set rules {gates branches}
if {[info exists ::env(CLOCK_ECO_RULES)]} {
    set rules $::env(CLOCK_ECO_RULES)
}

proc eco_register {iterm} {
    set name [[[$iterm getInst] getMaster] getName]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* $name] || [string match SDF* $name])}]
}

# Arrival or slew of an instance pin at the slow corner; 0 for a pin that the timer does not find.
proc eco_value {iterm property} {
    set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
    if {$pin eq ""} {
        return 0.0
    }
    set value [get_property $pin $property]
    return [expr {$value eq "" ? 0.0 : $value}]
}

# Registers below a clock net, through buffers and clock gates.
proc eco_registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[eco_register $iterm]} {
            lappend found $iterm
            continue
        }
        foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK"} {
                set found [concat $found [eco_registers_below [$out getNet]]]
            }
        }
    }
    return $found
}

# A new clock buffer of the given master, fed from feed, that takes the given register or buffer inputs onto a
# net of its own, centred at x, y.
proc eco_clock_buffer {master name feed members x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach member $members {
        $member disconnect
        $member connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
}

# MEAN ARRIVAL
set sum 0.0
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[eco_register $iterm]} {
            set sum [expr {$sum + [eco_value $iterm arrival_max_rise]}]
            incr count
        }
    }
}
set mean [expr {$sum / $count}]
utl::info FLW 988 [format "Mean clock arrival at %d registers: %.1f ps at the slow corner." $count $mean]

eco_begin

# LATE CLOCK GATES
set gates 0
if {"gates" in $rules} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        set gated [$inst findITerm GCLK]
        if {[$gated getNet] eq "NULL"} {
            continue
        }
        set latest 0.0
        foreach iterm [eco_registers_below [$gated getNet]] {
            set latest [expr {max($latest, [eco_value $iterm arrival_max_rise])}]
        }
        if {$latest - $mean <= $late_limit} {
            continue
        }
        set driver ""
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        set higher [[$buffer findITerm A] getNet]

        # The gate's enable checks come earlier by the delay that the move skips, so a gate whose enable would
        # then miss stays (conflict_tracker_route_5: _47507_ moved and its enable missed by 6.2 ps).
        set skipped [expr {[eco_value $clock arrival_max_rise] - [eco_value [$buffer findITerm A] arrival_max_rise]}]
        set enable_slack [expr {min([eco_value [$inst findITerm ENA] slack_max], [eco_value [$inst findITerm SE] slack_max])}]
        if {$enable_slack - $skipped < $enable_margin} {
            utl::info FLW 995 [format "Clock gate %s: registers up to %.1f ps after the mean, kept, since its enable slack is %.1f ps against %.1f ps earlier." \
                [$inst getName] [expr {$latest - $mean}] $enable_slack $skipped]
            continue
        }
        utl::info FLW 989 [format "Clock gate %s: registers up to %.1f ps after the mean; clock taken from %s." \
            [$inst getName] [expr {$latest - $mean}] [$higher getName]]
        $clock disconnect
        $clock connect $higher
        incr gates
    }
}

# SLOW LEAVES
set repeaters 0
set fed [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[eco_register $iterm]} {
            lappend registers $iterm
            set worst [expr {max($worst, [eco_value $iterm slew_max_rise])}]
        }
    }
    if {$driver eq "" || $worst <= $slew_limit} {
        continue
    }
    set groups [clock_groups $registers $link]
    # Registers strung out in one group are halved along their longer extent.
    if {[llength $groups] == 1} {
        set xs [lmap iterm $registers {lindex [clock_point [$iterm getInst]] 0}]
        set ys [lmap iterm $registers {lindex [clock_point [$iterm getInst]] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [clock_point [$a getInst]] $axis] - [lindex [clock_point [$b getInst]] $axis]}
        }} $axis] $registers]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    # The group nearest the driver stays on the net.
    set origin [clock_point [$driver getInst]]
    set nearest ""
    set best ""
    foreach group $groups {
        foreach member $group {
            set distance [clock_distance $origin [clock_point [$member getInst]]]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $group
            }
        }
    }
    # Far groups take their clock from the net above the leaf's buffer, so that the long wire to them is paid
    # for by the buffer they skip.
    set feed $net
    set feeder [$driver getInst]
    if {[string match BUF* [[$feeder getMaster] getName]]} {
        set feed [[$feeder findITerm A] getNet]
    }
    set index 0
    foreach group $groups {
        if {$group eq $nearest} {
            continue
        }
        incr index
        set suffix 1
        while {[$block findInst "[$net getName]_repeater$suffix"] ne "NULL"} {
            incr suffix
        }
        set name "[$net getName]_repeater$suffix"
        lassign [clock_centre $group] x y
        eco_clock_buffer $repeater_master $name $feed $group $x $y
        incr repeaters
    }
    if {$index > 0} {
        dict set fed [$feed getName] 1
        utl::info FLW 990 [format "Clock net %s: %.1f ps at the slow corner; %d of %d groups moved to repeaters." \
            [$net getName] $worst $index [llength $groups]]
    }
}

# SLOW BRANCHES
# A repeater fed one level higher lengthens the net above the leaf, and a gated tree's first net can then span
# the match array. In conflict_tracker_route_6 the net below clock gate _47597_ reached six buffers over 155 um
# of wire, its far inputs saw edges of 298.6 ps at the slow corner, and the port registers below them came up to
# 110.7 ps after the mean. A clock net that drives clock cells only, whose inputs see edges slower than
# branch_slew_limit or that took a repeater in this round, and whose pins span more than branch_span, gives the
# far half of its inputs to a copy of its buffer. The copy takes the buffer's input and stands beside the
# buffer, so that the net above gains one input and no wire: placed halfway to the far half, three copies on
# the net of clock gate _47513_ (ICGx1) loaded it with 15.4 fF, its edge slowed to 237.1 ps and the registers
# below came 153 ps after the mean (conflict_tracker_route_7, the first build with these copies).
set branch_slew_limit 100.0
set branch_span [expr {40 * $micron}]
set clones 0
if {"branches" in $rules} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set sinks {}
        set registers 0
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[eco_register $iterm]} {
                incr registers
            } else {
                lappend sinks $iterm
                set worst [expr {max($worst, [eco_value $iterm slew_max_rise])}]
            }
        }
        if {$driver eq "" || $registers > 0 || [llength $sinks] < 2} {
            continue
        }
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            continue
        }
        if {$worst <= $branch_slew_limit && ![dict exists $fed [$net getName]]} {
            continue
        }
        set points [concat [list [clock_point $buffer]] [lmap iterm $sinks {clock_point [$iterm getInst]}]]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= $branch_span} {
            continue
        }
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [clock_point [$a getInst]] $axis] - [lindex [clock_point [$b getInst]] $axis]}
        }} $axis] $sinks]
        set half [expr {[llength $sorted] / 2}]
        set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set origin [clock_point $buffer]
        set nearest 0
        set best ""
        foreach index {0 1} {
            foreach member [lindex $halves $index] {
                set distance [clock_distance $origin [clock_point [$member getInst]]]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
        }
        set far [lindex $halves [expr {1 - $nearest}]]
        set master [$buffer getMaster]
        set suffix 1
        while {[$block findInst "[$buffer getName]_copy$suffix"] ne "NULL"} {
            incr suffix
        }
        set name "[$buffer getName]_copy$suffix"
        eco_clock_buffer $master $name [[$buffer findITerm A] getNet] $far {*}$origin
        incr clones
        utl::info FLW 1001 [format "Clock net %s: inputs up to %.1f ps at the slow corner over %.1f um; %d of %d inputs moved to %s." \
            [$net getName] $worst [expr {($width + $height) / double($micron)}] [llength $far] [llength $sinks] $name]
    }
}
utl::info FLW 991 "$gates clock gates moved up a level, $repeaters clock repeaters added, $clones clock buffers copied."

eco_finish "clock ECO" $::env(REPORTS_DIR)/5_2_route_clock_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it follows the write.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_clock_eco.spef
