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
# The constraints are read without their driving cells. On the clock port write_timing_model would count the
# cell into every arc (about 25 ps), and the data inputs are timed below at set transitions instead.
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
if {![info exists ::input_transition_budget]} {
    utl::error FLW 987 "The constraints set no input_transition_budget."
}

# The clock-to-output arcs are written at the slew that the top's last clock repeater gives the clock pin
# (25 to 29 ps at the slow corner, 15 to 18 at the fast one, snoop_filter_route_12).
set clock_pin_slew [dict get {slow 30 typical 22 fast 18} $corner]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set_input_transition $clock_pin_slew [get_ports [get_full_name $source]]
    }
}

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
set view_lib $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view_lib

# INTERNAL LATENCY
# The top sets each partition's clock pin arrival from this mean register arrival.
set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
set latency_sum 0.0
set latency_count 0
foreach pin $register_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        set latency_sum [expr {$latency_sum + $arrival}]
        incr latency_count
    }
}
if {$latency_count == 0} {
    utl::error FLW 988 "No register clock arrival found."
}
set file [open $views/${level}_$corner.latency w]
puts $file [format "%.1f %d" [expr {$latency_sum / $latency_count}] $latency_count]
close $file

# DERATED CHECK ARCS
# write_timing_model leaves out the SDC's derates. The top derates a view's delay arcs itself, but not its
# setup and hold arcs, so these came out short by 5% of the path inside the block and of its clock latency: the
# tracker's slow view gave result_victim_address[0] a setup arc of 211.7 ps where the derated path needs
# 255.3 ps, and hold arcs were 25 to 39 ps short as well. Each input's arcs are found again here, path by path,
# with the derates: with no uncertainty and the input delay at zero, a setup arc is the period less the worst
# setup slack from the pin, and a hold arc the worst hold slack from it, negated.
# The model writes one value for each arc, at a single input transition. A slow input costs the first cells
# inside about a quarter of its transition (24.7 ps on average over the bank's inputs at 100 ps), so each arc
# is found at three transitions up to the budget and written as a table over the input's transition.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set data_ports [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $data_ports
set input_transitions [list 10 [expr {$::input_transition_budget / 2}] $::input_transition_budget]
set derated [dict create]
foreach transition $input_transitions {
    set_input_transition $transition $data_ports
    foreach port $data_ports {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {type delay} {setup_rising max hold_rising min} {
                set worst ""
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
                    # A path to an output port is a delay arc of the view, not a check.
                    if {[string first / [get_full_name [get_property $path_end endpoint]]] < 0} {
                        continue
                    }
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                if {$worst ne ""} {
                    dict lappend derated "$name $type $edge" [expr {$type eq "setup_rising" ? $period - $worst : -$worst}]
                }
            }
        }
    }
}

# The model's constraint values are replaced line by line. Every setup or hold value in it must get one.
set file [open $view_lib]
set lines [split [read $file] "\n"]
close $file
set pin ""
set type ""
set edge ""
set replaced 0
set limited 0
set largest 0.0
set patched {}
set clock_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_names [get_full_name $source]
    }
}
set template_written 0
foreach line $lines {
    if {!$template_written && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
        lappend patched "${indent}lu_table_template(input_transition_table) \{"
        lappend patched "${indent}  variable_1 : constrained_pin_transition;"
        lappend patched "${indent}  index_1(\"[join $input_transitions {, }]\");"
        lappend patched "${indent}\}"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clock_names} {
        lappend patched $line
        lappend patched "${indent}max_transition : $::input_transition_budget;"
        incr limited
        continue
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
        set line "${indent}${edge}_constraint(input_transition_table) \{"
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)values\("([-0-9.]+)"\);} $line -> indent value]} {
        if {![dict exists $derated "$pin $type $edge"] || [llength [dict get $derated "$pin $type $edge"]] != [llength $input_transitions]} {
            utl::error FLW 984 "No derated $type arc for $edge at $pin at every input transition."
        }
        set arcs [dict get $derated "$pin $type $edge"]
        set largest [expr {max($largest, abs([lindex $arcs 0] - $value))}]
        lappend patched "${indent}index_1(\"[join $input_transitions {, }]\");"
        set line "${indent}values(\"[join [lmap arc $arcs {format %.5f $arc}] {, }]\");"
        incr replaced
    }
    lappend patched $line
}
if {!$template_written} {
    utl::error FLW 990 "The model has no table template to place the input transition table beside."
}
set file [open $view_lib w]
puts -nonewline $file [join $patched "\n"]
close $file
utl::info FLW 985 [format "%d check arcs of the %s view carry the derates; the largest change is %.1f ps." \
    $replaced $corner $largest]
utl::info FLW 989 "$limited input pins of the $corner view are limited to $::input_transition_budget ps of transition."
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
