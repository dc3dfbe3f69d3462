# HOLD REPAIR ON THE ROUTED BLOCK
# Hold buffers go in on the routed database, timed with the extracted parasitics of flow/route_repair.tcl.
# Cells already placed stay locked, so only the new buffers are legalized, and only the nets that they split
# lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

set block [ord::get_db_block]
set setup_margin 15
set hold_margin 12
utl::info FLW 976 [format "Routed, before hold repair: setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# NETS AND CELLS BEFORE
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# REPAIR
# Setup takes threshold swaps only, since an LVT twin keeps the RVT cell's footprint and pins. The margins
# cover what sign-off read worse than this timing on the top: 6.2 ps of setup (snoop_filter_route_5), and
# after hold buffers placed to a margin of 5 ps, 7.7 ps of hold at the typical corner (snoop_filter_route_6).
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50 -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires, so that the router joins them afresh.
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
utl::info FLW 977 "$changed nets changed by the hold repair."
global_connect
global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 978 "Nets are left unrouted after the hold repair."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
