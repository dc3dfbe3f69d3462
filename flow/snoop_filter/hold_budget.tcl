# HOLD BUFFER BUDGET
# Hold repair on the top's scan links needs about one buffer a flop, above the resizer's default cap of 20% of
# the instances (RSZ-0060 in a scratch run), so the cap is raised for the top, after the tree and after global
# routing alike.
if {[info commands ::repair_timing_helper_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_stock
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_stock -max_buffer_percent 50 {*}$args
    }
}
