include $(PROJECT_DIR)/flow/conflict_tracker/config.mk

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_wires.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/conflict_tracker.sdc
export SKIP_REPORT_METRICS = 1
# The tracker's 532 clock gates each get a tree of their own, and the trees of the wide registers all start
# near (45, 44) um and fan out east and west on their root nets. With the tree builder's default rule those
# 1,078 root and trunk nets take double spacing. Global routing on the clock-tree database overflowed by
# 2,089 before rip-up, and its congestion report put two thirds of the overflow in one band at y = 40 to
# 45 um. Detailed routing then took 1.5 to 2.2 hours an iteration and still had 6,274 violations in its
# fourth. The same database routed with default spacing on those nets overflows by 1,105 before rip-up,
# 124 of it in that band.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none

# CLOCK ECO AFTER ROUTING
# Only the leaf splits run. On conflict_tracker_route_9 the block met setup and hold before the ECO, and the
# gate moves and branch copies of its two rounds took the worst register from 103.2 to 248.6 ps off the mean
# and setup and hold to -22.1 and -57.1 ps (flow STA). The same repair stage with the leaf splits alone gave a
# port skew of 99.0 ps and register clock slew within 60 ps at sign-off, and without the ECO 97.9 ps and 73.9 ps
# (conflict_tracker_route_10 and _11).
export CLOCK_ECO_RULES = none

# ROUTING AND FINISH
# The repair after global routing runs again. On the tree with the double-spacing rule it had spent over 40
# minutes on one net inside incremental rerouting; on the tree without it, it took 4 minutes, and routed
# timing before the swaps went from -173.5 ps of setup and -18.4 ps of hold to -67.4 ps and -0.3 ps.
# The SRAM views have no layout, so the GDS merge must accept them empty.
export GDS_ALLOW_EMPTY = fake.*
