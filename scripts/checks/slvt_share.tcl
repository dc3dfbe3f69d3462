source [file join [file dirname [info script]] common.tcl]

set level [need_env slvt_share LEVEL]
read_db [need_file slvt_share [need_env slvt_share ODB]]
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    source [need_file slvt_share $::env(DAMAGE)]
    puts "note: database edited by [file tail $::env(DAMAGE)]"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot slvt_share "no block in $::env(ODB)"
}

# FLAVOURS
# Fill is left out. Macros and partitions are no standard cells.
set counts {R 0 L 0 SL 0}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend other [$master getName]
    }
}
if {[llength $other] > 0} {
    cannot slvt_share "[llength $other] cells of no known flavour, such as [lindex [lsort -unique $other] 0]"
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    cannot slvt_share "no standard cells in [$block getName]"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "note: %s, %d standard cells: RVT %d, LVT %d, SLVT %d" $level $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
verdict slvt_share [expr {$share <= 35.0}] [format "%s SLVT share %.1f%% of standard cells (at most 35%%)" $level $share]
finish slvt_share
