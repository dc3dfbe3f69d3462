# REQUEST REPAIR ON THE ROUTED TOP
# The request ports are timed at 590 ps on the database with the south pins, and only the top's cells on their
# paths are repaired. New and changed nets are routed again, and the block is filled afresh.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/eco/south_pins.tcl
source $::env(PROJECT_DIR)/eco/detail_route.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/eco_1_pins.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# START STATE
set own_cells 0
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr own_cells
    dict set start_masters [$inst getName] [$master getName]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers

# PARASITICS
# Every routed net keeps the parasitics extracted from this database in a session of its own (ECO_SPEF), because
# extraction drops the router's patches from the database it runs on. The placement estimate is loaded first so
# that the nets the repair makes or changes get one.
# The platform's 0.173 fF/um read 10 to 50% under the extraction of the moved memory-controller wires, taken
# over the distance between their pins, so the estimate uses 0.25 fF/um.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 0.25
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

proc timing_line {label} {
    utl::info FLW 985 [format "%s: setup %.1f ps, hold %.1f ps." $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
timing_line "South pins, before repair"

# REPAIR SCOPE
# Only the combinational cells between the request ports and their first registers may change, so the tree, the
# registers, the partitions and the rest of the top stay as signed off.
proc stops_cone {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}]
}

# Cells and nets from the given nets to the first registers, towards the loads or towards the drivers.
proc request_cone {nets direction} {
    set insts [dict create]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set toward [expr {$direction eq "loads" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$toward || [stops_cone $inst] || [dict exists $insts [$inst getName]]} {
                    continue
                }
                dict set insts [$inst getName] 1
                foreach other [$inst getITerms] {
                    set away [expr {$direction eq "loads" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$away && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [list $insts $seen]
}

proc port_nets {patterns} {
    set block [ord::get_db_block]
    return [lmap port [get_ports $patterns] {[$block findBTerm [get_name $port]] getNet}]
}

lassign [request_cone [port_nets {m2s_req_valid m2s_req_data[*] mc_req_ready}] loads] input_insts input_nets
lassign [request_cone [port_nets {m2s_req_ready mc_req_valid mc_req_data[*]}] drivers] output_insts output_nets
set scope_insts [dict merge $input_insts $output_insts]

# Registers keep their pins free, so that buffers can go in before them. A net is repaired only if every cell
# it feeds may change.
set free_insts $scope_insts
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set free_insts [$inst getName] 1
    }
}
set scope_nets [dict create]
dict for {name seen} [dict merge $input_nets $output_nets] {
    set free 1
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $free_insts [[$iterm getInst] getName]]} {
            set free 0
        }
    }
    if {$free} {
        dict set scope_nets $name 1
    }
}

set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $free_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $scope_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
utl::info FLW 986 "Repair scope: [dict size $scope_insts] cells and [dict size $scope_nets] nets on the request paths."

# REPAIR TARGETS
# Setup repair is shown only the paths that end at a request port or at a register that an input cone reaches.
# Any other miss, such as one that the base left, would hold up the resizer without a cell it may change. Hold
# repair sees every path, since a cell made faster on a request path can also feed a scan link (seen at
# u_egress.slot_request[17]/SI). The false paths belong to this session alone, after the SDC was written.
set request_ends [dict create]
foreach port [get_ports {m2s_req_ready mc_req_valid mc_req_data[*]}] {
    dict set request_ends [get_full_name $port] 1
}
dict for {name seen} $input_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
        if {[stops_cone [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
            dict set request_ends [get_full_name $pin] 1
        }
    }
}
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "direction == input && name != CLK"]
set other_ends {}
foreach pin [concat [all_registers -data_pins] $gate_enables [all_outputs]] {
    if {![dict exists $request_ends [get_full_name $pin]]} {
        lappend other_ends $pin
    }
}
set_false_path -setup -to $other_ends
utl::info FLW 991 "Repair targets: [dict size $request_ends] request endpoints, [llength $other_ends] others set aside."

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/snoop_filter/global_route.tcl

# PORT BUFFERS AT THE CHANNEL MOUTH
# Each memory-controller port buffer moves to the west end of the east channel, beside the gap that its wire
# runs down to the pin. The resizer's buffers then go on the straight line from the port logic to the port
# buffer, inside the channel, and no cell is added to the narrow gap. Left where they were, a buffer on the
# port net would go on the line to the pin, which crosses u_bank3.
set micron [expr {double([$block getDbUnitsPerMicron])}]
set bank_box [[$block findInst u_bank3] getBBox]
set mouth_x [expr {[$bank_box xMin] / $micron + 8.0}]
set mouth_y [expr {([$bank_box yMax] + [[[$block findInst u_bank2] getBBox] yMin]) / 2.0 / $micron}]
set port_buffers {}
foreach name [south_pin_names] {
    set iterms [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $iterms] != 1} {
        utl::error FLW 989 "Port $name has [llength $iterms] cell pins on its net, where its buffer alone is expected."
    }
    lappend port_buffers [[lindex $iterms 0] getInst]
}

# Global routing counts the wires that stand when it starts, so the port nets, which run down the gap, lose
# theirs first. Otherwise the gap looks full and the new routes went round u_bank3 or through the west gap.
set buffer_nets {}
foreach buffer $port_buffers {
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend buffer_nets [$iterm getNet]
        }
    }
}
eco_clear_wires $buffer_nets
global_route -start_incremental

set moved 0
foreach buffer $port_buffers {
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {round($mouth_x * $micron)}] [expr {round($mouth_y * $micron)}]
    incr moved
}
utl::info FLW 990 "Moved $moved port buffers to the channel mouth at ([format %.1f $mouth_x], [format %.1f $mouth_y]) um."

# The moved buffers' nets still carry their extracted parasitics, so they are estimated again.
foreach net $buffer_nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
}
sta::delays_invalid
timing_line "Port buffers moved"

# REPAIR
# Setup keeps 30 ps in hand for routing. With 15 ps, as in the base's routed repair, the memory-controller
# outputs came out short once their new wires were extracted.
set setup_margin 30
set hold_margin 12
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
timing_line "Repaired, placement estimates on the changed nets"

# LEGALIZATION
# Resized cells are legalized with the new ones and the moved port buffers, around the cells that stayed.
foreach inst $locked {
    set name [$inst getName]
    if {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CELL COUNT
# Added and moved cells together stay within 4% of the top's own cells in the base.
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {![dict exists $start_masters $name]} {
        incr added
        continue
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
    if {[dict get $start_masters $name] ne [$master getName]} {
        incr resized
    }
}
set removed 0
dict for {name master} $start_masters {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
utl::info FLW 992 "Cells: $added added, $moved moved, $resized resized, $removed removed, of $own_cells in the base."
if {$added + $moved > 0.04 * $own_cells} {
    utl::error FLW 993 "[expr {$added + $moved}] cells added or moved, more than 4% of $own_cells."
}

# ROUTING
# Nets whose pins changed, or whose cells moved or took another footprint, are routed again. A threshold swap
# keeps the footprint and the pin shapes.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set touched [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {[dict exists $start_places $cell] && ([dict get $start_places $cell] ne [list {*}[$inst getLocation] [$inst getOrient]] \
                || [footprint [dict get $start_masters $cell]] ne [footprint [[$inst getMaster] getName]])} {
            set touched 1
        }
    }
    if {$touched && [$net getSigType] eq "SIGNAL"} {
        lappend changed $net
    }
}
eco_clear_wires $changed
utl::info FLW 994 "[llength $changed] nets changed by the repair."
global_connect
global_route -end_incremental -congestion_iterations 40 -congestion_report_file $::env(REPORTS_DIR)/eco_2_congestion.rpt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
    orfs_write_db $::env(RESULTS_DIR)/eco_2_global_route.odb
    exit
}

# The long memory-controller wires, from each pin through its buffers to the port logic, clear their
# neighbours as in the pin move. Elsewhere the repair changed single cells, and nets are cleared only where the
# router stops on them.
set corridor {}
foreach name [south_pin_names] {
    set frontier [list [[$block findBTerm $name] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[lsearch -exact $corridor $net] >= 0} {
                continue
            }
            lappend corridor $net
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
                continue
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
                    foreach other [[$iterm getInst] getITerms] {
                        if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
}
set cleared [eco_clear_wires [eco_neighbour_nets $corridor]]
utl::info FLW 984 "Cleared the wires of $cleared nets beside the memory-controller wires."
eco_detailed_route $::env(REPORTS_DIR)/eco_2_requests_drc.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
