# Far clock leaves are mended before the port budgets are found (flow/clock_leaves.tcl).
if {[info exists ::env(CLOCK_LEAF_LINK_UM)]} {
    source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
}
source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl
source $::env(PROJECT_DIR)/flow/post_cts.tcl
