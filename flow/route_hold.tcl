# HOLD REPAIR ON THE ROUTED BLOCK
# Hold buffers go in on the routed database, timed with the extracted parasitics named by ROUTE_SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/route_eco.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(ROUTE_SPEF)

set block [ord::get_db_block]
set setup_margin 15
set hold_margin 12
utl::info FLW 976 [format "Routed, before hold repair: setup %.1f ps, hold %.1f ps." \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# REPAIR
# Setup takes threshold swaps only, since an LVT twin keeps the RVT cell's footprint and pins. The margins
# cover what sign-off read worse than this timing on the top: 6.2 ps of setup (snoop_filter_route_5), and
# after hold buffers placed to a margin of 5 ps, 7.7 ps of hold at the typical corner (snoop_filter_route_6).
eco_begin
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50 -verbose
# The hold buffers and the clock ECO before them can take the last picoseconds from a path that the swaps had
# met: bisnp_data[27] of the tracker missed its output budget by 1.3 ps at sign-off (conflict_tracker_route_6).
# The swaps therefore run once more after the hold buffers.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_size_down -skip_last_gasp -verbose
eco_finish "hold repair" $::env(REPORTS_DIR)/5_2_route_hold_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
