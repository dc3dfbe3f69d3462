source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
if {$::env(CHECK_DAMAGE) ne ""} {
    source $::env(CHECK_DAMAGE)
}
set failures 0

proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "CI FAIL: $message"
}

# UNMATCHED CONSTRAINTS
# Each object query of the SDC must find something, so the queries are wrapped while it is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::ci_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::ci_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            fail "the constraint query 'QUERY $args' matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
    rename ::$query {}
    rename ::ci_$query ::$query
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock -no_input_delay -no_output_delay
set report [sta::redirect_string_end]
puts $report
if {[string trim $report] ne ""} {
    fail "check_setup reports unconstrained or unclocked objects"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
puts "Checked [llength $macros] macros."

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
            }
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid on $net: $message"
    }
}

if {$failures} {
    puts "CI PLACE FAIL ($failures)"
    exit 1
}
puts "CI PLACE PASS"
