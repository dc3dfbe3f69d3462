# SLEW ON THE ROUTED ECO
# Wires that the router moved or that the repair made can take a driver past its slew limit (a net from the
# top logic to u_tracker, u_bank2 and u_bank3 came out at 321 ps against 320). Such a driver takes its LVT
# twin, which keeps the footprint and the pins, so the wires stay as they are. Clock cells are left alone,
# and so are drivers with no twin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_ROUTED_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set swapped {}
for {set pass 1} {$pass <= 4} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set master [[$inst getMaster] getName]
            set net [[$inst findITerm [get_property $driver lib_pin_name]] getNet]
            if {![string match *_ASAP7_75t_R $master] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set twin [$db findMaster [string range $master 0 end-1]L]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                lappend swapped [$inst getName]
                incr count
            }
        }
    }
    if {$count == 0} {
        break
    }
}
utl::info FLW 995 "[llength $swapped] drivers over their slew limit swapped to LVT ([join $swapped { }])."
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
