# PARTITION CLOCK ARRIVALS
# Each partition's clock pin is set to arrive one internal latency (from its view) ahead of the mean arrival at
# the top's own core_clk registers, plus the partition's skew budget, whatever shape the tree builder gave the
# root. A pin that comes too late has its root gate driven from one tree level higher, and one that comes too
# early gets delay buffers next to its gate. Arrivals are the slow corner's, with placement parasitics and the
# clock wires on M5.
# The bank results reach the tracker through the four-bank OR in about 280 ps against the 200 ps that the port
# budgets give the top, so the banks' registers are clocked 35 ps before the top's and the tracker's 35 ps
# after (Snoop filter specification, Clock skew budgets).
set skew_budgets {tag_bank -35 conflict_tracker 35}
source $::env(PROJECT_DIR)/flow/clock_groups.tcl
set block [ord::get_db_block]
set balance_tolerance 10.0
set delay_cell BUFx12f_ASAP7_75t_R
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc top_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc pin_arrival {name} {
    estimate_parasitics -placement
    return [get_property [get_pins $name] arrival_max_rise]
}

# The root gate of a partition lies behind its clock repeaters.
proc partition_gate {clock_pin} {
    set net [$clock_pin getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 960 "No root gate drives [[$clock_pin getInst] getName]."
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

set register_mean [top_register_mean]
utl::info FLW 961 [format "Top registers arrive at %.1f ps on average after the tree." $register_mean]
foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock] || [string match fake* [[$partition getMaster] getName]]} {
        continue
    }
    set level [[$partition getMaster] getName]
    set view [lsearch -inline -glob $::env(PARTITION_VIEWS) */$level]
    set file [open ${view}_slow.latency]
    set latency [lindex [read $file] 0]
    close $file
    set pin_name [$partition getName]/core_clk
    set target [expr {$register_mean - $latency + [dict get $skew_budgets $level]}]
    set gate [partition_gate [$partition findITerm core_clk]]
    set arrival [pin_arrival $pin_name]
    set start $arrival

    set raised 0
    while {$arrival > $target + $balance_tolerance} {
        set higher ""
        foreach term [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$term isOutputSignal] && [[$term getInst] findITerm A] ne "NULL"} {
                set higher [[[$term getInst] findITerm A] getNet]
            }
        }
        # The gate never moves onto the port's own net.
        if {$higher eq "" || [llength [$higher getBTerms]] > 0} {
            break
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $higher
        incr raised
        set arrival [pin_arrival $pin_name]
    }

    set delays 0
    lassign [clock_point $gate] gate_x gate_y
    while {$arrival < $target - $balance_tolerance && $delays < 12} {
        incr delays
        set micron [$block getDbUnitsPerMicron]
        insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $delay_cell \
            -buffer_name [$partition getName]_clock_delay_$delays -net_name [$partition getName]_clock_delay_$delays \
            -location [list [expr {double($gate_x) / $micron}] [expr {double($gate_y) / $micron}]]
        set arrival [pin_arrival $pin_name]
    }
    utl::info FLW 962 [format "%s clock pin from %.1f to %.1f ps against %.1f ps (internal latency %.1f ps, skew\
        budget %+d ps), gate raised %d levels, %d delay buffers." [$partition getName] $start $arrival $target $latency \
        [dict get $skew_budgets $level] $raised $delays]
}

# Far clock leaves are mended before the port budgets are found (flow/clock_leaves.tcl).
if {[info exists ::env(CLOCK_LEAF_LINK_UM)]} {
    source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
}
source $::env(PROJECT_DIR)/flow/snoop_filter/hold_budget.tcl
source $::env(PROJECT_DIR)/flow/post_cts.tcl
