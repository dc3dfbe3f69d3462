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
set view_lib $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view_lib

# DERATED CHECK ARCS
# write_timing_model leaves out the SDC's derates. The top derates a view's delay arcs itself, but not its
# setup and hold arcs, so these came out short by 5% of the path inside the block and of its clock latency: the
# tracker's slow view gave result_victim_address[0] a setup arc of 211.7 ps where the derated path needs
# 255.3 ps, and hold arcs were 25 to 39 ps short as well. Each input's arcs are found again here, path by path,
# with the derates: with no uncertainty and the input delay at zero, a setup arc is the period less the worst
# setup slack from the pin, and a hold arc the worst hold slack from it, negated.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set derated [dict create]
foreach port [all_inputs -no_clocks] {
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
                dict set derated $name $type $edge [expr {$type eq "setup_rising" ? $period - $worst : -$worst}]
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
set largest 0.0
set patched {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
        if {![dict exists $derated $pin $type $edge]} {
            utl::error FLW 984 "No derated $type arc for $edge at $pin."
        }
        set arc [dict get $derated $pin $type $edge]
        set largest [expr {max($largest, abs($arc - $value))}]
        set line [format {%s%.5f%s} $head $arc $tail]
        incr replaced
    }
    lappend patched $line
}
set file [open $view_lib w]
puts -nonewline $file [join $patched "\n"]
close $file
utl::info FLW 985 [format "%d check arcs of the %s view carry the derates; the largest change is %.1f ps." \
    $replaced $corner $largest]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
