include $(PROJECT_DIR)/flow/tag_bank/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/tag_bank.sdc
export SKIP_REPORT_METRICS = 1

# ROUTING AND FINISH
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
