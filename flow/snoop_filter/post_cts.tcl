# TRACKER CLOCK DELAY
# With the partitions' check arcs derated, the bank results reach the tracker 33.0 ps late at the slow corner
# (snoop_filter_route_10: u_bank0/result_valid through the result multiplexers into u_tracker/result_arm), over
# wire that the top's repair had already buffered. The tracker's clock pin was reached at 345 ps and the banks'
# at 437 ps. Paths out of the tracker had setup to spare (155.3 ps at the slow corner, to u_bank2/track_match),
# and hold into it too (93.6 ps at the fast corner), so its clock is delayed after the tree. The tree builder
# balanced most of two BUFx12f put in before it away: the tracker's pin came out at 342 ps, against 378 ps with
# the same two put in after it, the banks' pins at 395 to 404 ps in both (placement estimates). Two after the
# tree left -17.4 ps after the tree's repair (snoop_filter_route_11, first and second builds), so four go in.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tracker_clock [[$block findInst u_tracker] findITerm core_clk]
set tracker_gate [$block findInst u_tracker_gate.u_cell]
set pin_box [$tracker_clock getBBox]
set gate_box [$tracker_gate getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2.0 / $micron}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2.0 / $micron}]
set delays 4
for {set step 1} {$step <= $delays} {incr step} {
    insert_buffer -net [[$tracker_clock getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_R \
        -buffer_name u_tracker_clock_delay_$step -net_name u_tracker_clock_delay_$step \
        -location [list [expr {$gate_x + $step * ($pin_x - $gate_x) / ($delays + 1.0)}] \
            [expr {$gate_y + $step * ($pin_y - $gate_y) / ($delays + 1.0)}]]
}
utl::info FLW 959 "$delays clock delay buffers on the tracker's clock pin."

# Far clock leaves are mended before the port budgets are found (flow/clock_leaves.tcl).
if {[info exists ::env(CLOCK_LEAF_LINK_UM)]} {
    source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
}
source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl
source $::env(PROJECT_DIR)/flow/post_cts.tcl
