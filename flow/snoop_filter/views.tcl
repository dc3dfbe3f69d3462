# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded every view gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set level $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set cell_libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($cell_libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The clock port is read without its driving cell, which write_timing_model would otherwise add to every arc (about 25 ps).
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set data_ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_ports $port
        }
    }
    ::view_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell

# PARASITICS
# Views come from the routed block with its extracted parasitics. An early view of a block with its clock tree
# but no wires (VIEW_SPEF empty) takes placement estimates.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# The arcs carry the block's own tree, so that the top times its ports against the block's registers.
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
