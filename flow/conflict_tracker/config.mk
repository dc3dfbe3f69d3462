# DESIGN
export DESIGN_NAME = conflict_tracker
export DESIGN_NICKNAME = conflict_tracker
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/conflict_tracker.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ASAP7_USE_VT = RVT LVT

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
# The tracker is as tall as a bank, so that the west and east channels open straight into the top logic
# above it. A square tracker of the same area (116.1 um) blocked the channel mouths, and the top's global
# route overflowed there.
export DIE_AREA = 0 0 146.934 89.1
export CORE_AREA = 0.54 0.54 146.394 88.56
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/conflict_tracker/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/conflict_tracker/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
# Margins for the repairs after the tree and at global route. The routed bank lost 8 to 10 ps of hold
# and 10 to 60 ps of setup against these estimates, and its widest nets came out 7% over the slew limit.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
