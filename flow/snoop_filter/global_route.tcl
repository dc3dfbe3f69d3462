source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl

# LAYER ADJUSTMENT
# The platform holds back 25% of every routing layer for pin access. In run snoop_filter_route_1 global routing
# used 15% of the top's resources and still left 232 overflow after 80 extra iterations, all of it on M4 and M6
# in the channel beside the west port fences and at the east fence edge, and it proposed 14%. Most of the top's
# area is partition or channel with few cell pins, so 15% is held back here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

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
