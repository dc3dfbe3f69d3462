# SUPPLIES OF NEW CELLS
global_connect

# FENCES
# The fences steer global placement only. Port and repair buffers join no group, and the legalizer keeps them out of
# a fence, so the groups and regions are removed before detailed placement and the fenced cells stay where they are.
set block [ord::get_db_block]

# The west port registers are listed for the detailed placement, which pads them (detail_place.tcl).
set listing [open $::env(RESULTS_DIR)/west_port_registers.txt w]
foreach group [$block getGroups] {
    if {[string match west_ports_* [$group getName]]} {
        foreach inst [$group getInsts] {
            puts $listing [$inst getName]
        }
    }
}
close $listing

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# SCAN ENABLE
unset_dont_touch [get_nets scan_en]
unset_case_analysis [get_ports scan_en]

# The flow's port buffering ran while scan_en was held, and skips a port under case analysis, so scan_en
# reached its logic with no port buffer (snoop_filter_route_4). Its buffer goes beside the pin, and
# repair_design builds the fanout tree behind it in the next step.
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered -location [list $pin_x $pin_y]
global_connect
utl::info FLW 956 "Port buffer inserted on scan_en at ($pin_x, $pin_y)."
