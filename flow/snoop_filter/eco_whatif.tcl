# ECO WHAT-IF ON THE BASE
# The memory-controller pins move to the south edge, east half, and the M2S and memory-controller request budgets
# go to 590 ps (REQUEST_BUDGET_PS), timed on the database after the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WHATIF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, as in the flow from the tree on (flow/cts_wires.tcl).
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set out $::env(WHATIF_REPORTS)
file mkdir $out

# BASE FIGURES
estimate_parasitics -placement
set request_ports [get_ports {mc_req_valid mc_req_data[*] mc_req_ready m2s_req_valid m2s_req_data[*] m2s_req_ready}]
report_checks -scenes slow -path_delay max -through $request_ports -group_path_count 5 -format end > $out/base_endpoints.rpt

# SOUTH PINS
# The east channel is open to the south edge through the gap between the tracker and u_bank3, so the pins are
# centred under that gap, on every second M7 track.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set tracker [[$block findInst u_tracker] getBBox]
set bank [[$block findInst u_bank3] getBBox]
set gap_middle [expr {([$tracker xMax] + [$bank xMin]) / 2.0 / $micron}]
set south [expr {[[$block getDieArea] yMin] / $micron}]
set names [lsort -dictionary [lmap port [get_ports {mc_req_valid mc_req_ready mc_req_data[*]}] {get_name $port}]]
set pitch 0.128
set x [expr {0.016 + round(($gap_middle - [llength $names] * $pitch / 2.0 - 0.016) / 0.064) * 0.064}]
foreach name $names {
    place_pin -pin_name $name -layer M7 -location [list $x $south] -pin_size {0.032 0.32} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
utl::info FLW 961 "Moved [llength $names] memory-controller pins to the south edge around x = [format %.2f $gap_middle] um."

# BUFFERED ROUTES TO THE NEW PINS
# The ECO may add buffers on these nets, so long wires are repaired before the paths are read.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# WHAT-IF BEFORE REPAIR
report_checks -scenes slow -path_delay max -through $request_ports -group_path_count 5 -format end > $out/whatif_endpoints.rpt
report_checks -scenes slow -path_delay max -through $request_ports -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/whatif_paths.rpt
report_checks -scenes fast -path_delay min -through $request_ports -group_path_count 5 -format end > $out/whatif_hold.rpt

proc request_slacks {label} {
    set lines {}
    foreach {group pattern} {mc_req_out {mc_req_valid mc_req_data[*]} mc_req_ready_in mc_req_ready m2s_req_in {m2s_req_valid m2s_req_data[*]} m2s_req_ready_out m2s_req_ready} {
        foreach {check scene} {setup slow hold fast} {
            set path [lindex [find_timing_paths -through [get_ports $pattern] -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $scene] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
            lappend lines "$label $group ${check}_slack_ps $slack"
        }
    }
    return $lines
}
set figures [request_slacks whatif]

# DELAY CELLS ON THE MOVED INPUT
# Hold repair put HB delay cells behind the east mc_req_ready pin. The wire from the south pin delays the input
# as much, so the ECO removes them before its setup repair, and hold is repaired again after it.
set delay_cells {}
set frontier [list [[$block findBTerm mc_req_ready] getNet]]
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match HB* [[$inst getMaster] getName]]} {
                lappend delay_cells [$inst getName]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set frontier $next
}
set port_buffer [lsearch -inline -glob $delay_cells input*]
set delay_cells [lsearch -all -inline -not -exact $delay_cells $port_buffer]
utl::info FLW 962 "Removing [llength $delay_cells] delay cells behind mc_req_ready ([join $delay_cells { }])."
if {[llength $delay_cells] > 0} {
    remove_buffers {*}$delay_cells
}

# The port's own input buffer stays, as a plain buffer.
if {$port_buffer ne ""} {
    replace_cell $port_buffer BUFx2_ASAP7_75t_R
    utl::info FLW 963 "Port buffer $port_buffer is now a BUFx2."
}

# REPAIR OF TOP CELLS
# The ECO may resize and buffer the top's own cells, but the clock tree and the partitions are frozen.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 5
estimate_parasitics -placement
lappend figures {*}[request_slacks repaired]

# REPORTS
report_checks -scenes slow -path_delay max -through $request_ports -group_path_count 5 -format end > $out/repaired_endpoints.rpt
report_checks -scenes slow -path_delay max -through $request_ports -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/repaired_paths.rpt
report_checks -scenes fast -path_delay min -through $request_ports -group_path_count 5 -format end > $out/repaired_hold.rpt
report_worst_slack -max > $out/repaired_worst.rpt
report_worst_slack -min >> $out/repaired_worst.rpt
report_check_types -max_slew -max_capacitance -violators >> $out/repaired_worst.rpt
set summary [open $out/summary.txt w]
puts $summary [join $figures "\n"]
close $summary
