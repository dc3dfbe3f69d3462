# DESIGN
export DESIGN_NAME = snoop_filter
export DESIGN_NICKNAME = snoop_filter
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/snoop_filter.sdc
export ASAP7_USE_VT = RVT LVT

# PARTITION VIEWS
# Placement-stage views written by abstracts-LEVEL.
# Synthesis takes only the partitions' ports from their RTL and needs only the views of the memories inside them.
export SYNTH_BLACKBOXES = tag_bank conflict_tracker
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/snoop_filter/blackboxes.tcl
export PARTITION_VIEWS = $(PROJECT_DIR)/build/tag_bank/views/tag_bank $(PROJECT_DIR)/build/conflict_tracker/views/conflict_tracker
ifeq ($(FLOW_STAGE),synth)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
else
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_LIBS = $(addsuffix _slow.lib,$(PARTITION_VIEWS))
endif

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _slow.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _fast.lib,$(PARTITION_VIEWS))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
# State registers keep their RTL encoding, so the final netlist compares register by register with the RTL.
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_MIN_FLOPS = 2

# FLOORPLAN
export DIE_AREA = 0 0 414.18 191.16
export CORE_AREA = 0.54 0.54 413.64 190.62
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/snoop_filter/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/snoop_filter/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/snoop_filter/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
# Global placement diverged in the small west port fences (GPL-0307), and fell back to a snapshot at 18%
# overflow, after its routability mode had inflated the cells in them and given up on its congestion target.
# Placement here is therefore not routability-driven, with a lower step. The top's congestion comes from
# the floorplan's gaps and channels, which global routing reports. Its timing mode sees scan_en under case
# analysis (scan_enable_hold.tcl).
export MAX_PLACE_STEP_COEF = 1.02
export GPL_ROUTABILITY_DRIVEN = 0
# Margins for the repairs after the tree and at global route, as in the partitions.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/snoop_filter/regions.tcl
# The chains are stitched after the main global placement, in the order of its flop locations
# (post_global_place.tcl). Stitched in the order of the stitcher's own placement before it, 201 scan nets
# crossed the west channel at x = 87 um after the main placement had moved the flops, of 628 nets there, and
# global routing overflowed by 266 in and beside that channel (placement of the top on the
# conflict_tracker_route_6 and tag_bank_route_6 views; 139 scan nets of 500 in snoop_filter_route_12).
# The constraints time scan_in[7] against reg_clk, so the register port's reg_clk flops lead chain 7 wherever
# they are placed. Chosen by nearness, they led chain 4 after the placement of this session, whose scan_in is
# timed against core_clk, and the crossing bound of 1 ns failed at their first flop (-345.5 ps after the tree).
export SCAN_HEAD_CHAINS = reg_clk 7
export SCAN_PARTITION_MAPS = tag_bank $(PROJECT_DIR)/build/tag_bank/results/asap7/tag_bank/base/scan_chains.txt \
  conflict_tracker $(PROJECT_DIR)/build/conflict_tracker/results/asap7/conflict_tracker/base/scan_chains.txt
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/snoop_filter/scan_enable_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/snoop_filter/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/snoop_filter/scan_enable_buffer.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/snoop_filter/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
