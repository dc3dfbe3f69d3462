# CONGESTION PROBE
# Global routing of a clock-tree database with no rip-up iterations, so that the congestion report shows the
# demand as placed. NDR=none takes the non-default rules off every net first, to weigh their share.
# Usage: ODB=... OUT=report THREADS=n [ADJUSTMENT=0.25] [NDR=none] openroad -exit -no_init congestion_map.tcl
foreach name {ODB OUT THREADS} {
    if {![info exists ::env($name)]} {
        error "congestion_map.tcl needs $name"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[info exists ::env(NDR)] && $::env(NDR) eq "none"} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    puts "probe: non-default rule taken off $count nets"
}
set adjustment [expr {[info exists ::env(ADJUSTMENT)] ? $::env(ADJUSTMENT) : 0.25}]
set_thread_count $::env(THREADS)
set_global_routing_layer_adjustment M2-M6 $adjustment
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(OUT) -verbose
