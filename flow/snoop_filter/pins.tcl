# PIN ORDER
# West and east pins stand inside the channels between the banks, listed here from north to south.
# North pins are listed from west to east.
set west_groups {
    {m2s_req_valid m2s_req_ready m2s_req_data*}
    {core_clk core_rst_n}
    {m2s_birsp_valid m2s_birsp_ready m2s_birsp_data*}
    {s2m_bisnp_credit s2m_bisnp_valid s2m_bisnp_data*}
}
set east_groups {
    {mc_req_valid mc_req_ready mc_req_data*}
}
set north_groups {
    {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    {reg_clk reg_rst_n}
    {csr_req csr_write csr_addr* csr_wdata*}
    {csr_ack csr_error csr_rdata*}
    {test_mode scan_en scan_out*}
    {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
}

# CHANNELS
# The banks fill the core from its north and south edges, so each channel is the core height that they leave.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank_height [expr {[[[ord::get_db] findMaster tag_bank] getHeight] / double($micron)}]
set channel_bottom [expr {[$core yMin] / double($micron) + $bank_height}]
set channel_top [expr {[$core yMax] / double($micron) - $bank_height}]
set west [expr {[$die xMin] / double($micron)}]
set east [expr {[$die xMax] / double($micron)}]
set north [expr {[$die yMax] / double($micron)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]
set margin 0.3

proc ordered_ports {groups} {
    set ordered {}
    foreach group $groups {
        foreach pattern $group {
            set names {}
            foreach port [get_ports $pattern] {
                lappend names [get_name $port]
            }
            foreach name [lsort -dictionary $names] {
                if {$name ni $ordered} {
                    lappend ordered $name
                }
            }
        }
    }
    return $ordered
}

# Track slots from the top of a span downwards, every second track of each layer, merged by height.
proc channel_slots {layers bottom top} {
    set slots {}
    foreach {layer offset pitch} $layers {
        set y [expr {$offset + floor(($top - $offset) / $pitch) * $pitch}]
        while {$y >= $bottom} {
            lappend slots [list $y $layer]
            set y [expr {$y - $pitch}]
        }
    }
    return [lsort -real -decreasing -index 0 $slots]
}

# WEST EDGE
set ports [ordered_ports $west_groups]
set slots [channel_slots {M4 0.012 0.096 M6 0.016 0.128} [expr {$channel_bottom + $margin}] [expr {$channel_top - $margin}]]
if {[llength $slots] < [llength $ports]} {
    utl::error FLW 931 "The west channel has [llength $slots] pin slots for [llength $ports] ports."
}
set first [expr {([llength $slots] - [llength $ports]) / 2}]
foreach name $ports slot [lrange $slots $first [expr {$first + [llength $ports] - 1}]] {
    lassign $slot y layer
    set size [dict get {M4 {0.24 0.024} M6 {0.24 0.032}} $layer]
    place_pin -pin_name $name -layer $layer -location [list $west $y] -pin_size $size -force_to_die_boundary
}
set placed $ports

# EAST EDGE
set ports [ordered_ports $east_groups]
set slots [channel_slots {M4 0.012 0.096} [expr {$channel_bottom + $margin}] [expr {$channel_top - $margin}]]
if {[llength $slots] < [llength $ports]} {
    utl::error FLW 932 "The east channel has [llength $slots] pin slots for [llength $ports] ports."
}
set first [expr {([llength $slots] - [llength $ports]) / 2}]
foreach name $ports slot [lrange $slots $first [expr {$first + [llength $ports] - 1}]] {
    place_pin -pin_name $name -layer M4 -location [list $east [lindex $slot 0]] -pin_size {0.24 0.024} -force_to_die_boundary
}
lappend placed {*}$ports

# NORTH EDGE
# Centred on the die, over the top logic.
set ports [ordered_ports $north_groups]
set pitch 0.096
set x [expr {0.012 + round(($middle - [llength $ports] * $pitch / 2.0 - 0.012) / $pitch) * $pitch}]
foreach name $ports {
    place_pin -pin_name $name -layer M5 -location [list $x $north] -pin_size {0.024 0.24} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
lappend placed {*}$ports

foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 933 "Port [get_name $port] has no place on the die edge."
    }
}
utl::info FLW 934 "Placed [llength $placed] pins, west and east between y = [format %.2f $channel_bottom] and [format %.2f $channel_top] um."
