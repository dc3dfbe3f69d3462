# CLOCK REGISTER GROUPS
proc clock_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc clock_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [clock_point [$iterm getInst]] px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Single linkage: a register joins every group that has a member within the link distance.
proc clock_groups {iterms link} {
    set groups [list]
    foreach iterm $iterms {
        set point [clock_point [$iterm getInst]]
        set joined [list $iterm]
        set rest [list]
        foreach group $groups {
            set near 0
            foreach member $group {
                if {[clock_distance $point [clock_point [$member getInst]]] <= $link} {
                    set near 1
                    break
                }
            }
            if {$near} {
                set joined [concat $joined $group]
            } else {
                lappend rest $group
            }
        }
        set groups [concat $rest [list $joined]]
    }
    return $groups
}
