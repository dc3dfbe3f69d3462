# REQUEST PATHS
# Worst setup and hold of the request ports at both corners, on parasitics extracted from the routed layout.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(REQUEST_ODB)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REQUEST_SPEF)
read_spef $::env(REQUEST_SPEF)

set ::clock_tree_built 1
source $::env(REQUEST_SDC)
set_propagated_clock [all_clocks]

# GROUPS
set groups [dict create \
    m2s_req_in [list -from [get_ports {m2s_req_valid m2s_req_data[*]}]] \
    m2s_req_ready_out [list -to [get_ports m2s_req_ready]] \
    mc_req_out [list -to [get_ports {mc_req_valid mc_req_data[*]}]] \
    mc_req_ready_in [list -from [get_ports mc_req_ready]]]

set table [open $::env(REQUEST_REPORT).txt w]
set paths [open $::env(REQUEST_REPORT).rpt w]
dict for {group selection} $groups {
    foreach {check delay} {setup max hold min} {
        foreach scene {slow fast} {
            set path [lindex [find_timing_paths {*}$selection -path_delay $delay -scenes $scene] 0]
            if {$path eq ""} {
                puts $table [format "%-18s %-5s %-4s %8s" $group $check $scene none]
                continue
            }
            puts $table [format "%-18s %-5s %-4s %8.1f %s -> %s" $group $check $scene \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        sta::redirect_string_begin
        report_checks {*}$selection -path_delay $delay -scenes [expr {$check eq "setup" ? "slow" : "fast"}] \
            -fields {slew cap fanout} -digits 1
        puts $paths "$group $check\n[sta::redirect_string_end]"
    }
}
close $paths

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
    foreach scene {slow fast} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene] 0]
        puts $table [format "%-18s %-5s %-4s %8.1f %s -> %s" all $check $scene [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $table
report_check_types -max_slew -max_capacitance -violators > $::env(REQUEST_REPORT)_electrical.rpt
