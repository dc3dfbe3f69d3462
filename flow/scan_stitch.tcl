# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
set unscanned 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match DFF* $master]} {
        incr unscanned
    }
}
if {[llength $flops] == 0} {
    utl::error FLW 961 "No SDFH scan flops found."
}

# PLACEMENT FOR THE ORDER
# Every pin is placed by the floorplan, so ORFS skips the global placement of this step and no cell has a location yet.
# The chains are ordered by a global placement of their own, and the next step places the whole design again.
if {![[lindex $flops 0] isPlaced]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Edge of the die that a port is on
proc scan_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin reaches back through gates and buffers.
proc scan_clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set clock_of [dict create]
set port_of_net [dict create]
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $port_of_net $net]} {
        dict set port_of_net $net [scan_clock_port $net]
    }
    set port [dict get $port_of_net $net]
    if {$port eq ""} {
        utl::error FLW 962 "The clock of [$flop getName] reaches no clock port."
    }
    dict set clock_of $flop $port
}

# SYNCHRONIZERS
# A first stage takes its D from a flop of another clock domain, through buffers or inverters only, and drives the D of
# exactly one flop of its own domain. The pair stays together in the chain, so the first stage feeds only its second.
proc scan_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set second_of [dict create]
foreach flop $flops {
    set source [scan_source [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || ![dict exists $clock_of $source] || [dict get $clock_of $source] eq [dict get $clock_of $flop]} {
        continue
    }
    set seconds {}
    foreach iterm [scan_loads [[$flop findITerm QN] getNet]] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $clock_of $load] && [dict get $clock_of $load] eq [dict get $clock_of $flop]} {
            lappend seconds $load
        }
    }
    if {[llength $seconds] == 1} {
        dict set second_of $flop [lindex $seconds 0]
        utl::info FLW 963 "Synchronizer [$flop getName] then [[lindex $seconds 0] getName], [dict get $clock_of $flop]."
    }
}

# CHAIN UNITS
# A unit is a flop, or a synchronizer pair, at the location of its first flop.
set paired [dict create]
dict for {first second} $second_of {
    dict set paired $second 1
}
set units_of [dict create]
foreach flop $flops {
    if {[dict exists $paired $flop]} {
        continue
    }
    set members [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend members [dict get $second_of $flop]
    }
    dict lappend units_of [dict get $clock_of $flop] [list {*}[scan_centre $flop] $members]
}

# Units in a serpentine that starts and ends on the side of the scan ports. Each band runs away from that side and the
# next one back. The number of bands is even and balances the length of the sweeps against the steps between bands.
proc scan_serpentine {units side} {
    if {[llength $units] == 0} {
        return {}
    }
    if {$side in {east west}} {
        set along 0
        set across 1
    } else {
        set along 1
        set across 0
    }
    set along_values [lmap unit $units {lindex $unit $along}]
    set across_values [lmap unit $units {lindex $unit $across}]
    set length [expr {max(1, [tcl::mathfunc::max {*}$along_values] - [tcl::mathfunc::min {*}$along_values])}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$across_values] - [tcl::mathfunc::min {*}$across_values])}]
    set bands [expr {max(2, 2 * round(sqrt([llength $units] * double($width) / (3.0 * $length)) / 2.0))}]
    set per_band [expr {int(ceil([llength $units] / double($bands)))}]

    set descending [expr {$side in {east north}}]
    set ordered {}
    set sorted [lsort -integer -index $across $units]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $sorted [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        set outward [expr {($band % 2) == 0}]
        if {$outward == $descending} {
            lappend ordered {*}[lsort -integer -decreasing -index $along $members]
        } else {
            lappend ordered {*}[lsort -integer -increasing -index $along $members]
        }
    }
    return $ordered
}

# Units cut into stripes across the side of the scan ports, one stripe a chain, with exactly the given flop counts.
# A synchronizer pair that would cross a cut changes place with the next single flop.
proc scan_stripes {units side sizes} {
    set sorted [lsort -integer -index [expr {$side in {east west} ? 1 : 0}] $units]
    set stripes {}
    set position 0
    foreach size [lrange $sizes 0 end-1] {
        set stripe {}
        set count 0
        while {$count < $size} {
            if {$position >= [llength $sorted]} {
                utl::error FLW 964 "Too few flops for chains of $sizes."
            }
            if {$count + [llength [lindex $sorted $position 2]] > $size} {
                set single [lsearch -start $position -index 2 -regexp $sorted {^\S+$}]
                if {$single < 0} {
                    utl::error FLW 964 "No single flop is left to fill a chain of $size."
                }
                set sorted [linsert [lreplace $sorted $single $single] $position [lindex $sorted $single]]
            }
            lappend stripe [lindex $sorted $position]
            incr count [llength [lindex $sorted $position 2]]
            incr position
        }
        lappend stripes $stripe
    }
    lappend stripes [lrange $sorted $position end]
    return $stripes
}

proc scan_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getName]]
        $iterm connect $net
    }
    return $net
}

proc scan_link {net flop} {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
}

# SCAN PORTS
set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
    if {[$block findBTerm scan_out\[$chains\]] eq "NULL"} {
        utl::error FLW 965 "scan_in\[$chains\] has no scan_out\[$chains\]."
    }
    incr chains
}
if {$chains == 0} {
    utl::error FLW 965 "The block has no scan_in port."
}
set side [scan_edge [$block findBTerm scan_in\[0\]]]
set pin_index [expr {$side in {east west} ? 1 : 0}]
set chain_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    lappend chain_order [list $chain [expr {$pin_index ? [$box yMin] : [$box xMin]}]]
}
set chain_order [lmap pair [lsort -integer -index 1 $chain_order] {lindex $pair 0}]

# PARTITION CHAINS
# At the top, each scan_in port already runs through a chain of a bank and one of the tracker to a scan_out port.
# Their lengths come from the chain maps of the partitions.
set partition_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        lappend partition_masters [[$inst getMaster] getName]
    }
}
set partition_maps [dict create]
foreach master [lsort -unique $partition_masters] {
    if {![info exists ::env(SCAN_PARTITION_MAPS)] || ![dict exists $::env(SCAN_PARTITION_MAPS) $master]} {
        utl::error FLW 966 "SCAN_PARTITION_MAPS names no chain map for $master."
    }
    set file [dict get $::env(SCAN_PARTITION_MAPS) $master]
    if {![file readable $file]} {
        utl::error FLW 966 "The chain map $file of $master cannot be read."
    }
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\d+) (\S+) (\S+)$} $line -> index name clock]} {
            utl::error FLW 966 "Unreadable line in $file: $line"
        }
        dict lappend partition_maps $master,$index [list $name $clock]
    }
    close $channel
}

set inherited [dict create]
set fixed [dict create]
set entry [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    dict set inherited $chain {}
    dict set fixed $chain 0
    while {[llength $partition_masters]} {
        set inputs {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                lappend inputs $iterm $index
            }
        }
        if {[llength $inputs] == 0} {
            break
        }
        if {[llength $inputs] != 2} {
            utl::error FLW 967 "Net [$net getName] reaches more than one partition scan input."
        }
        lassign $inputs iterm index
        set partition [$iterm getInst]
        set master [[$partition getMaster] getName]
        if {![dict exists $entry $chain]} {
            dict set entry $chain $iterm
        }
        if {![dict exists $partition_maps $master,$index]} {
            utl::error FLW 966 "The chain map of $master has no chain $index."
        }
        set segment [dict get $partition_maps $master,$index]
        foreach element $segment {
            lassign $element name clock
            set clock_net [[$partition findITerm $clock] getNet]
            if {![dict exists $port_of_net $clock_net]} {
                dict set port_of_net $clock_net [scan_clock_port $clock_net]
            }
            dict lappend inherited $chain "$chain [$partition getName]/$name [dict get $port_of_net $clock_net]"
        }
        dict incr fixed $chain [llength $segment]
        set net [[$partition findITerm scan_out\[$index\]] getNet]
    }
    if {[llength $partition_masters] && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_out\[$chain\]] < 0} {
        utl::error FLW 967 "The partition chains from scan_in\[$chain\] do not end at scan_out\[$chain\]."
    }
}

# CLOCK DOMAIN SEGMENTS
# The domain with the most flops fills every chain. Each other domain is a segment at the head of the chain whose
# scan_in port is nearest, and a lockup latch joins it to the rest of that chain. SCAN_HEAD_CHAINS (domain and
# chain, in pairs) fixes the chain of a domain instead, where the constraints time that chain's scan_in port
# against the domain's clock.
set fixed_heads [dict create]
if {[info exists ::env(SCAN_HEAD_CHAINS)]} {
    set fixed_heads $::env(SCAN_HEAD_CHAINS)
}
set domains [lsort -command [list apply {{units first second} {
    expr {[llength [dict get $units $second]] - [llength [dict get $units $first]]}
}} $units_of] [dict keys $units_of]]
set main_domain [lindex $domains 0]
set heads [dict create]
set head_flops [dict create]
foreach domain [lrange $domains 1 end] {
    set units [dict get $units_of $domain]
    if {[dict exists $fixed_heads $domain]} {
        set chain [dict get $fixed_heads $domain]
        if {$chain >= $chains || [dict exists $heads $chain]} {
            utl::error FLW 968 "SCAN_HEAD_CHAINS gives $domain chain $chain, which does not exist or is taken."
        }
    } else {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 0}]] / [llength $units]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $units {lindex $unit 1}]] / [llength $units]}]
        set nearest {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            if {[dict exists $heads $chain]} {
                continue
            }
            set box [[$block findBTerm scan_in\[$chain\]] getBBox]
            lappend nearest [list $chain [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
        }
        if {[llength $nearest] == 0} {
            utl::error FLW 968 "More clock domains than chains."
        }
        set chain [lindex [lsort -integer -index 1 $nearest] 0 0]
    }
    dict set heads $chain [list $domain [scan_serpentine $units $side]]
    dict set head_flops $chain [llength [concat {*}[lmap unit $units {lindex $unit 2}]]]
    utl::info FLW 968 "$domain flops lead chain $chain through a lockup latch."
}

# CHAIN LENGTHS
# Every full chain gets the same length within one flop, and the main domain makes up the difference.
set main_units [dict get $units_of $main_domain]
set total [llength $flops]
dict for {chain length} $fixed {
    incr total $length
}
set sizes {}
foreach chain $chain_order {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set size [expr {$length - [dict get $fixed $chain]}]
    if {[dict exists $head_flops $chain]} {
        incr size -[dict get $head_flops $chain]
    }
    if {$size < 0} {
        utl::error FLW 969 "Chain $chain would need $size flops of $main_domain."
    }
    lappend sizes $size
}
set stripes [scan_stripes $main_units $side $sizes]

# STITCHING
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lines [dict create]
foreach chain $chain_order stripe $stripes {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {[dict exists $entry $chain]} {
        [dict get $entry $chain] disconnect
    }

    if {[dict exists $heads $chain]} {
        lassign [dict get $heads $chain] domain units
        foreach unit $units {
            foreach flop [lindex $unit 2] {
                scan_link $previous $flop
                set previous [scan_output $flop QN]
                dict lappend lines $chain "$chain [$flop getName] $domain"
            }
        }
        # The latch is transparent while its clock is low. On the clock of the last flop before it, it holds that
        # flop's old value through the high phase, so the next flop takes it on the following core_clk edge.
        set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$flop findITerm CLK] getNet]
        $lockup setLocation {*}[$flop getLocation]
        $lockup setPlacementStatus PLACED
        set previous [odb::dbNet_create $block scan_lockup_${chain}_out]
        [$lockup findITerm Q] connect $previous
    }

    foreach unit [scan_serpentine $stripe $side] {
        foreach flop [lindex $unit 2] {
            scan_link $previous $flop
            set previous [scan_output $flop QN]
            dict lappend lines $chain "$chain [$flop getName] $main_domain"
        }
    }

    # Into the partitions, or out through scan_out
    if {[dict exists $entry $chain]} {
        [dict get $entry $chain] connect $previous
    } else {
        set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL"} {
            set tie [$driver getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                utl::error FLW 970 "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell."
            }
            $driver disconnect
            odb::dbInst_destroy $tie
        }
        # The output net of the last flop joins the port net, unless it already drives a port
        if {[llength [$previous getBTerms]] == 0} {
            foreach iterm [$previous getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            odb::dbNet_destroy $previous
        } else {
            set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $port_net
        }
    }
    foreach line [dict get $inherited $chain] {
        dict lappend lines $chain $line
    }
}

# CHAIN MAP
if {[info exists ::env(SCAN_CHAIN_MAP)]} {
    set map_file $::env(SCAN_CHAIN_MAP)
} else {
    set map_file $::env(RESULTS_DIR)/scan_chains.txt
}
set channel [open $map_file w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set chain_lines [expr {[dict exists $lines $chain] ? [dict get $lines $chain] : {}}]
    foreach line $chain_lines {
        puts $channel $line
    }
    lappend lengths [llength $chain_lines]
    utl::info FLW 971 "Scan chain $chain has [llength $chain_lines] flops, [dict get $fixed $chain] of them in partitions."
}
close $channel

if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 972 "Scan chains differ by more than one flop: [join $lengths {, }]."
}
utl::info FLW 973 "Stitched [llength $flops] scan flops into $chains chains, map in $map_file. $unscanned flops without a scan twin stay out."
