include $(PROJECT_DIR)/flow/snoop_filter/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/snoop_filter/partition_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/snoop_filter/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/snoop_filter.sdc
export SKIP_REPORT_METRICS = 1
# The tree's root and trunk nets route without the tree builder's double-spacing rule, as in the tracker,
# where that rule packed them into one band and detailed routing did not end (conflict_tracker_route_3).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
# The tree builder left leaf buffers of the top's register tree up to 67 um from their registers, and the
# west ports' ready and valid registers saw up to 81.0 ps of clock slew (snoop_filter_route_8). Such leaves are
# mended after the tree (flow/clock_leaves.tcl): on the placed database of snoop_filter_route_9, with placement
# parasitics and the clock wires on M5, the worst slew at a register went from 83.4 to 28.9 ps and the latest
# register from 40.3 to 46.5 ps after the mean (runs/snoop_filter_route_10.rst).
export CLOCK_LEAF_LINK_UM = 20
export CLOCK_LEAF_REACH_UM = 25

# ROUTING AND FINISH
# The repair after global routing runs. It was skipped after run snoop_filter_route_1, where global routing
# overflowed by 232 with the platform's layer adjustment and 45 of the repair's 615 buffers found no legal
# site (DPL-0036). The routing there has since had no overflow (global_route.tcl), and without the repair
# 485 pins missed the slew limit and 84 endpoints missed hold after routing (snoop_filter_route_4).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/snoop_filter/global_route.tcl
# Global routing ends with overflow only after 40 extra iterations. It goes on then and reports the overflow, so
# that the detailed router and sign-off show where it lies.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose -allow_congestion
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tag_bank/final.gds $(PROJECT_DIR)/build/conflict_tracker/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/snoop_filter/upper_layers.tcl
