# SOUTH PINS ON THE ROUTED TOP
# The memory-controller pins move from the east edge to the south edge, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/south_pins.tcl
source $::env(PROJECT_DIR)/eco/detail_route.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# GLOBAL ROUTING SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/snoop_filter/global_route.tcl

# PINS
# Incremental global routing does not see a pin that only moves, so each port is taken off its net and put
# back, which marks the net for routing.
global_route -start_incremental
set south [expr {[[$block getDieArea] yMin] / $micron + [lindex $south_pin_size 1] / 2.0}]
foreach {name x} [south_pin_slots] {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x $south] -pin_size $south_pin_size \
        -force_to_die_boundary
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $port disconnect
    $port connect $net
}
utl::info FLW 981 "Moved [llength [south_pin_names]] memory-controller pins to the south edge."
global_route -end_incremental -congestion_iterations 40 -congestion_report_file $::env(REPORTS_DIR)/eco_1_congestion.rpt

# Every moved net must have left its east-edge guides behind.
foreach name [south_pin_names] {
    set net [[$block findBTerm $name] getNet]
    set low [expr {1e9}]
    foreach guide [$net getGuides] {
        set low [expr {min($low, [[$guide getBox] yMin])}]
    }
    if {$low > 2 * $micron} {
        utl::error FLW 982 "Net [$net getName] has no global route to its south pin."
    }
}

# DETAILED ROUTING
set moved [lmap name [south_pin_names] {[$block findBTerm $name] getNet}]
set cleared [eco_clear_wires [eco_neighbour_nets $moved]]
utl::info FLW 984 "Cleared the wires of $cleared nets beside the new routes."
eco_detailed_route $::env(REPORTS_DIR)/eco_1_pins_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/eco_1_pins.odb
