include $(PROJECT_DIR)/flow/snoop_filter/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/snoop_filter/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/snoop_filter.sdc
export SKIP_REPORT_METRICS = 1

# ROUTING AND FINISH
# The repair after global routing is skipped. In run snoop_filter_route_1 it inserted 615 buffers in 239 nets with
# global-route parasitics, and 45 of them (named wire*) found no legal site within the legalizer's reach, so
# global routing stopped with DPL-0036. Where they stood was not read. The top keeps the repairs made after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/snoop_filter/global_route.tcl
# Global routing ends with overflow only after 40 extra iterations. It goes on then and reports the overflow, so
# that the detailed router and sign-off show where it lies.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -verbose -allow_congestion
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/tag_bank/final.gds $(PROJECT_DIR)/build/conflict_tracker/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/snoop_filter/upper_layers.tcl
