include $(PROJECT_DIR)/flow/conflict_tracker/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/conflict_tracker.sdc
export SKIP_REPORT_METRICS = 1

# ROUTING AND FINISH
# The repair after global routing spent over 40 minutes on one net and did not finish it: every repeater it
# placed sent the incremental global router into its search for congested nets near the repeater (a stack
# sample showed updateDirtyRoutes, getCongestionNets, findNetsNearPosition). The tracker keeps the repairs
# made after the tree, which time with placement parasitics, and the routed sign-off judges the rest.
export SKIP_INCREMENTAL_REPAIR = 1
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
