# THRESHOLD SWAPS ON THE ROUTED DATABASE
# The list comes from flow/route_repair.tcl, which timed the block with extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set count 0
proc swap_master {name master} {
    set inst [$::block findInst $name]
    set twin [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $twin eq "NULL"} {
        utl::error FLW 974 "Swap of $name to $master names no instance or master."
    }
    $inst swapMaster $twin
    incr ::count
}
source $::env(RESULTS_DIR)/5_2_route_swaps.tcl
utl::info FLW 975 "$count cells swapped to LVT on the routed database."

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
