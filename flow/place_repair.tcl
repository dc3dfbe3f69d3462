# SUPPLIES OF NEW CELLS
global_connect

# SETUP REPAIR
# The stock flow repairs setup only after the tree, so placement is judged here with repair already done.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_connect
estimate_parasitics -placement
