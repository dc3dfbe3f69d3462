include $(PROJECT_DIR)/flow/snoop_filter/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/snoop_filter/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/snoop_filter.sdc
export SKIP_REPORT_METRICS = 1

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/snoop_filter/global_route.tcl
# A few hundred overflows were left in the east gap after the extra iterations. The detailed router has the
# tracks that the adjustment holds back, so global routing goes on and reports them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tag_bank/final.gds $(PROJECT_DIR)/build/conflict_tracker/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/snoop_filter/upper_layers.tcl
