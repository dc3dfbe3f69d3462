# SCAN ENABLE PORT BUFFER
# The flow's port buffering runs while the placer holds scan_en under case analysis (scan_enable_hold.tcl),
# and skips a port held so, which left scan_en with no port buffer (snoop_filter_route_4). The buffer goes in
# before repair_design, which then builds the fanout tree behind it. After global placement, with the
# placer's parasitics in place, insert_buffer stopped with EST-0104.
set block [ord::get_db_block]
set pin_box [[$block findBTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered -location [list $pin_x $pin_y]
global_connect
utl::info FLW 956 "Port buffer inserted on scan_en at ($pin_x, $pin_y)."

# SCAN ENABLE GROUPS
# Without timing on scan_en until this step, repair_design chained its buffers across the die: 22 BUFx8 in a
# row from the pin to the west channel, 3.1 ns in flat timing of snoop_filter_route_12, where the bound from the
# pin is 1 ns. The loads are therefore split by place into the cells of a grid over the die, each cell's loads
# behind a BUFx16f at their centre, and each partition's pin behind a BUFx16f of its own next to the pin.
# repair_design then builds short trees behind these.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# insert_buffer appends a number to the net name, so the buffered net is found from the port.
foreach term [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$term isInputSignal]} {
        set buffered [[[$term getInst] findITerm Y] getNet]
    }
}
set columns 6
set rows 2
set column_width [expr {[$die dx] / double($columns)}]
set row_height [expr {[$die dy] / double($rows)}]
set groups [dict create]
foreach term [$buffered getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set inst [$term getInst]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[[$inst getMaster] isBlock]} {
        set group [$inst getName]
    } else {
        set column [expr {min($columns - 1, int(($x - [$die xMin]) / $column_width))}]
        set row [expr {min($rows - 1, int(($y - [$die yMin]) / $row_height))}]
        set group cell_${column}_$row
    }
    dict lappend groups $group [list [string map {\\ {}} [$term getName]] $x $y]
}
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
        lassign $member name member_x member_y
        lappend pins [get_pins $name]
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
    }
    set x [expr {$x / [llength $members] / $micron}]
    set y [expr {$y / [llength $members] / $micron}]
    insert_buffer -net [$buffered getName] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R \
        -buffer_name scan_en_$group -net_name scan_en_$group -location [list $x $y]
    utl::info FLW 958 [format "scan_en group %s: %d loads behind a buffer at (%.1f, %.1f)." $group [llength $pins] $x $y]
}
global_connect
