# CLOCK LEAVES NEAR THEIR REGISTERS
# The tree builder puts each leaf buffer at a node of its H-tree, which can lie far from the registers that the
# leaf drives. At the top, clknet_3_1_0_core_clk_regs drove 18 port registers at x = 57 to 61 um from a buffer at
# x = 93.8 um, and clknet_3_3_0_core_clk_regs drove registers at x = 58 um and x = 171 to 203 um from one buffer;
# such leaves gave the top's clock pins up to 81.0 ps of slew against 60 at the typical corner
# (snoop_filter_route_8). Sourced after the tree and before timing repair: the registers of each leaf are grouped,
# a register joining a group when it lies within CLOCK_LEAF_LINK_UM of one of its members. A leaf whose buffer
# lies more than CLOCK_LEAF_REACH_UM from any of its registers is mended: the buffer moves towards the centre of
# its largest group, and each other group gets a copy of the buffer at its own centre, driven from the buffer's
# input net. The tree builder's dummy loads move with the buffer. Detailed placement legalizes the moved and new cells.
source $::env(PROJECT_DIR)/flow/clock_groups.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set link [expr {$::env(CLOCK_LEAF_LINK_UM) * $micron}]
set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * $micron}]

# Places an instance with its centre at a point, inside the core.
proc leaf_place {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$inst getMaster]
    set x [expr {[lindex $point 0] - [$master getWidth] / 2}]
    set y [expr {[lindex $point 1] - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set moved 0
set copies 0
set leaves [list]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers [list]
    set dummies [list]
    set other 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
            lappend registers $iterm
        } else {
            incr other
        }
    }
    if {$driver eq "" || $other > 0 || [llength $registers] == 0} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
    }
    set far 0
    foreach iterm $registers {
        if {[clock_distance [clock_point $buffer] [clock_point [$iterm getInst]]] > $reach} {
            set far 1
        }
    }
    if {$far} {
        lappend leaves [list $net $buffer $registers $dummies]
    }
}

foreach leaf $leaves {
    lassign $leaf net buffer registers dummies
    set groups [clock_groups $registers $link]
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

    # The buffer and its dummy loads move towards the centre of the largest group, only as far as brings every
    # register of the group within CLOCK_LEAF_REACH_UM, so that the wire it leaves behind on its input net stays
    # short and the leaf's registers arrive no later than they must.
    set before [clock_point $buffer]
    set target [clock_centre [lindex $groups 0]]
    set low 0.0
    set high 1.0
    for {set step 0} {$step < 20} {incr step} {
        set middle [expr {($low + $high) / 2}]
        set point [list [expr {[lindex $before 0] + $middle * ([lindex $target 0] - [lindex $before 0])}] \
            [expr {[lindex $before 1] + $middle * ([lindex $target 1] - [lindex $before 1])}]]
        set farthest 0
        foreach iterm [lindex $groups 0] {
            set farthest [expr {max($farthest, [clock_distance $point [clock_point [$iterm getInst]]])}]
        }
        if {$farthest <= $reach} {
            set high $middle
        } else {
            set low $middle
        }
    }
    set centre [list [expr {[lindex $before 0] + $high * ([lindex $target 0] - [lindex $before 0])}] \
        [expr {[lindex $before 1] + $high * ([lindex $target 1] - [lindex $before 1])}]]
    leaf_place $buffer $centre
    foreach dummy $dummies {
        leaf_place $dummy $centre
    }
    incr moved
    utl::info FLW 986 [format "Clock leaf %s: buffer moved %.1f um to %d of %d registers, %d copies." \
        [$net getName] [expr {[clock_distance $before $centre] / double($micron)}] \
        [llength [lindex $groups 0]] [llength $registers] [expr {[llength $groups] - 1}]]

    # Each other group gets a copy of the buffer on the buffer's input net.
    set input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        }
    }
    set index 0
    foreach group [lrange $groups 1 end] {
        set name "[$buffer getName]_leaf[incr index]"
        set copy [odb::dbInst_create $block [$buffer getMaster] $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
        $copy_net setSigType CLOCK
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $copy_net
            }
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        leaf_place $copy [clock_centre $group]
        incr copies
    }
}
global_connect
utl::info FLW 987 "$moved clock leaves mended with $copies buffer copies."
