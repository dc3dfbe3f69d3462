# TIMING ON THE ROUTED BLOCK
# The routed block is timed with extracted parasitics before fill, and its last setup and slew misses are
# repaired by threshold swaps alone. An RVT cell and its LVT twin share one layout footprint and pin shapes, so
# the routed wires stay as they are. Repairs that move or add cells would need detailed routing again, which
# on these blocks worked over the whole die (runs/tag_bank_eco_1.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extraction drops the router's patches from the database, so the database is written first and the swaps are
# applied to it in a session of their own (flow/route_swap.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Extracted parasitics reach every corner only when read back from SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

# MARGINS
# The flow's extraction read the bank's routed setup slack within 0.1 ps of sign-off's (tag_bank_route_3).
set setup_margin [sta::time_sta_ui 5e-12]
set hold_floor [sta::time_sta_ui 5e-12]
set swap_passes 6

# SWAPS
set block [ord::get_db_block]
set db [ord::get_db]
set ::swapped [dict create]

proc lvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $name] || [string match ICG* $name]} {
        return NULL
    }
    return [$::db findMaster [string range $name 0 end-1]L]
}

proc swap_to_lvt {inst} {
    set twin [lvt_twin $inst]
    if {$twin eq "NULL"} {
        return 0
    }
    dict set ::swapped [$inst getName] [list [[$inst getMaster] getName] [$twin getName]]
    $inst swapMaster $twin
    return 1
}

proc swap_back {inst} {
    set original [lindex [dict get $::swapped [$inst getName]] 0]
    $inst swapMaster [$::db findMaster $original]
    dict unset ::swapped [$inst getName]
}

proc path_instances {path_end} {
    set instances {}
    foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
            set inst [sta::sta_to_db_inst $cell]
            if {[lsearch -exact $instances $inst] < 0} {
                lappend instances $inst
            }
        }
    }
    return $instances
}

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return $pins
}

proc timing_summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slews [llength [slew_violators]]
    utl::info FLW 971 [format "%s: setup %.1f ps, hold %.1f ps, %d slew pins over." $label \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
}

timing_summary "Routed, before swaps"

# SETUP
# Every RVT cell on a path short of the margin, launching flop included, takes its LVT twin. A pass that
# pushes hold under its floor gives the swaps on the failing hold paths back.
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set count 0
    set pass_swaps {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $setup_margin] {
        foreach inst [path_instances $path_end] {
            if {[swap_to_lvt $inst]} {
                lappend pass_swaps [$inst getName]
                incr count
            }
        }
    }
    if {$count == 0} {
        break
    }
    foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                          -slack_max $hold_floor] {
        foreach inst [path_instances $path_end] {
            if {[lsearch -exact $pass_swaps [$inst getName]] >= 0 && [dict exists $::swapped [$inst getName]]} {
                swap_back $inst
                incr count -1
            }
        }
    }
    utl::info FLW 972 "Setup pass $pass: $count cells swapped to LVT."
}

# SLEW
# A pin over its slew limit takes an LVT driver, whose stronger pull shortens the edge.
for {set pass 1} {$pass <= $swap_passes} {incr pass} {
    set count 0
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            incr count [swap_to_lvt [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
        }
    }
    if {$count == 0} {
        break
    }
    utl::info FLW 973 "Slew pass $pass: $count drivers swapped to LVT."
}

timing_summary "Routed, after [dict size $::swapped] swaps"

# SWAP LIST
set list [open $::env(RESULTS_DIR)/5_2_route_swaps.tcl w]
dict for {name masters} $::swapped {
    puts $list [list swap_master $name [lindex $masters 1]]
}
close $list
