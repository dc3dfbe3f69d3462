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
