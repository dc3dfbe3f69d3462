# The same report serves placement (3_place) and the routed block (6_final, with its extracted parasitics).
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
    set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
# Read once for all corners, the SPEF left fast-corner hold a few ps off, so each corner reads it.
if {$stage eq "6_final"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} else {
    estimate_parasitics -placement
}

set out $::env(PLACE_REPORTS)
file mkdir $out

# TIMING
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/worst_endpoints.rpt
report_checks -scenes slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -endpoint_path_count 1 -format end > $out/worst_internal.rpt
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/worst_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end > $out/hold_endpoints.rpt
set summary [open $out/summary.txt w]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
close $summary
puts [exec cat $out/summary.txt]

# PICTURE
write_def $out/layout.def
set ::env(IMAGE_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(IMAGE_DEF) $out/layout.def
set ::env(IMAGE_PNG) $out/layout.png
exec klayout -zz -r $::env(PROJECT_DIR)/flow/layout_image.py
