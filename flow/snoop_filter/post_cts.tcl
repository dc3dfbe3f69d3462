source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl
source $::env(PROJECT_DIR)/flow/post_cts.tcl
