# PORT BUDGETS AFTER THE TREE
# The SDC finds the mean clock arrival at the port registers only once the tree exists, so it is read again
# before timing repair. The flow has dropped SDC_FILE by now, so the path comes in LEVEL_SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
