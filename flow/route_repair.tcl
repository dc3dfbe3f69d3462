# TIMING ON THE ROUTED BLOCK
# The routed slack is measured with extracted parasitics before fill. Repair on the routed wires is not done
# yet: threshold swaps inside an incremental global route left the swapped cells' nets open (10 nets on the
# bank), and swaps without it stop the resizer (signal 11). The database goes on unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database, so the database is written first.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Extracted parasitics reach every corner only when read back from SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::info FLW 971 [format "Routed slack: setup %.1f ps, hold %.1f ps." [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup < 0 || $hold < 0} {
    utl::warn FLW 976 "The routed block misses timing, and no repair is made on routed wires."
}
