# PORT REGISTERS AND CLOCK ROOT
# The west and east port registers are fenced into their channels next to the pins.
# The root clock gates stand fixed just north of the tracker at the die centre, and their enable registers are fenced beside them.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set row_height 0.27
set site_width 0.054
# The port registers spread along most of each channel. Packed into 40 um of the west channel, they
# reached a density of 0.67 and its global route overflowed there.
set west_fence_width 90.0
set east_fence_width 40.0

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {pins} {
    set names {}
    foreach cell [get_cells -of_objects $pins] {
        lappend names [[sta::sta_to_db_inst $cell] getName]
    }
    return [lsort -unique $names]
}

proc fence {name box instances} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    set group [odb::dbGroup_create $region $name]
    foreach instance $instances {
        $group addInst [$block findInst $instance]
    }
    utl::info FLW 951 "Fence $name holds [llength $instances] instances."
}

proc registers_among {names} {
    set registers {}
    foreach name [instances_of [all_registers -clock_pins]] {
        if {![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} {
            lappend registers $name
        }
    }
    return [lmap name $names {if {$name in $registers} {set name} else continue}]
}

# ROOT CLOCK GATES
# They are the gate wrappers on the port net of core_clk (synthesis infers further gates there), and their enable registers drive ENA.
set root_gates {}
set enable_pins {}
foreach pin [get_pins -of_objects [get_nets core_clk]] {
    set instance [[sta::sta_to_db_pin $pin] getInst]
    if {[string match ICG* [[$instance getMaster] getName]] && [string match *_gate.u_cell [$instance getName]]} {
        lappend root_gates [$instance getName]
        foreach gate_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $gate_pin lib_pin_name] eq "ENA"} {
                lappend enable_pins $gate_pin
            }
        }
    }
}
set root_gates [lsort -dictionary $root_gates]
set enable_registers [registers_among [instances_of [get_fanin -to $enable_pins -startpoints_only -flat]]]

# Synchronizers keep their own place, since their flops have asynchronous resets.
set excluded $enable_registers
foreach name [instances_of [all_registers -clock_pins]] {
    if {[string match DFFASRHQN* [[[$block findInst $name] getMaster] getName]]} {
        lappend excluded $name
    }
}

proc port_registers {inputs outputs excluded} {
    set names {}
    if {[llength $inputs]} {
        lappend names {*}[instances_of [get_fanout -from [get_ports $inputs] -endpoints_only -flat]]
    }
    if {[llength $outputs]} {
        lappend names {*}[instances_of [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
    }
    return [lmap name [lsort -unique [registers_among $names]] {if {$name ni $excluded} {set name} else continue}]
}

# CHANNELS
set bank_height [expr {[[[ord::get_db] findMaster tag_bank] getHeight] / $micron}]
set channel_bottom [expr {[$core yMin] / $micron + $bank_height + 1.0}]
set channel_top [expr {[$core yMax] / $micron - $bank_height - 1.0}]
set left [expr {[$core xMin] / $micron}]
set right [expr {[$core xMax] / $micron}]

# The west registers are split into slices along the channel, a group of ports to each slice. In one fence
# they all pulled to its east end (density 0.79 over 10 um), so every port wire and every register output
# crossed the same 10 um of channel and global routing overflowed there. Nine slices of 10 um made global
# placement diverge (GPL-0307) on the netlist since commit 2f9834d, with the lower step and with the
# default one; three slices of 30 um converged with either (scratch trials on that netlist).
set west_ports {}
foreach pattern {m2s_req_valid m2s_req_ready m2s_req_data* m2s_birsp_valid m2s_birsp_ready m2s_birsp_data*
                 s2m_bisnp_credit s2m_bisnp_valid s2m_bisnp_data*} {
    foreach port [get_ports $pattern] {
        lappend west_ports [get_name $port]
    }
}
set west_slices 3
set slice_width [expr {$west_fence_width / $west_slices}]
set taken {}
set index 0
foreach name $west_ports {
    set slice [expr {$index * $west_slices / [llength $west_ports]}]
    if {[get_property [get_ports $name] direction] eq "input"} {
        set found [port_registers [list $name] {} $excluded]
    } else {
        set found [port_registers {} [list $name] $excluded]
    }
    foreach register $found {
        if {$register ni $taken} {
            lappend taken $register
            dict lappend slice_registers $slice $register
        }
    }
    incr index
}
foreach slice [lsort -integer [dict keys $slice_registers]] {
    set x [expr {$left + $slice * $slice_width}]
    fence west_ports_$slice [list $x $channel_bottom [expr {$x + $slice_width}] $channel_top] [dict get $slice_registers $slice]
}

# mc_req_ready also reaches the result buffers' pointers, so the east fence takes only the output register.
set east_registers [port_registers {} {mc_req_valid mc_req_data*} $excluded]
fence east_ports [list [expr {$right - $east_fence_width}] $channel_bottom $right $channel_top] $east_registers

# CLOCK ROOT
set tracker_box [[$block findInst u_tracker] getBBox]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set row_y [expr {ceil(([$tracker_box yMax] / $micron + 1.0 - [$core yMin] / $micron) / $row_height - 1e-6) * $row_height + [$core yMin] / $micron}]
set gates_width 0.0
foreach gate $root_gates {
    set gates_width [expr {$gates_width + [[[$block findInst $gate] getMaster] getWidth] / $micron}]
}
set x [expr {floor(($centre_x - $gates_width / 2.0) / $site_width) * $site_width}]
foreach gate $root_gates {
    place_inst -name $gate -location [list $x $row_y] -status FIRM
    set x [expr {$x + [[[$block findInst $gate] getMaster] getWidth] / $micron}]
}
fence clock_root [list [expr {$centre_x - 8.0}] [expr {$row_y + $row_height}] [expr {$centre_x + 8.0}] [expr {$row_y + 5 * $row_height}]] $enable_registers
utl::info FLW 952 "Root clock gates [join $root_gates {, }] placed at y = [format %.2f $row_y] um."
