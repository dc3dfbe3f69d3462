# LEVELS
# Reads every level's final netlist and parasitics from its sign-off output folder, and links the top with the
# partitions' netlists in place of their views. partitions is a dict of instance and folder.
proc load_levels {check corner top top_out partitions out} {
    set corners {slow SS fast FF typical TT}
    if {![dict exists $corners $corner]} {
        cannot $check "corner $corner is none of [dict keys $corners]"
    }
    set kit_corner [dict get $corners $corner]
    file mkdir $out

    # LIBERTY
    # The kit's clock gates time CLK to GCLK falling under a condition that scan_en meets. Held at 1 in the shift
    # mode, that condition leaves the gate no rising arc, so every flop behind a gate goes untimed. The copies
    # read here drop the condition.
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            set file [need_file $check $libraries/asap7sc7p5t_[format $part $flavour $kit_corner]]
            if {[string match SEQ_* $part]} {
                set channel [open $file]
                set text [read $channel]
                close $channel
                set mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                if {$mended == 0} {
                    cannot $check "no conditional clock gate arc in [file tail $file], which this script expects"
                }
                set file $out/[file tail $file]
                set channel [open $file w]
                puts -nonewline $channel $text
                close $channel
            }
            read_liberty $file
        }
    }
    foreach memory {fakeram_256x64 fakeregfile_128x64} {
        read_liberty [need_file $check $libraries/$memory.lib]
    }

    # NETLISTS
    set read {}
    dict for {instance folder} $partitions {
        set netlist [need_file $check $folder/layout/final.v]
        if {$netlist ni $read} {
            lappend read $netlist
            read_verilog $netlist
        }
    }
    read_verilog [need_file $check $top_out/layout/final.v]
    link_design $top

    # PARASITICS
    read_parasitics $check $top_out/parasitics/$kit_corner.spef
    dict for {instance folder} $partitions {
        if {[get_cells -quiet $instance] eq ""} {
            cannot $check "no instance $instance in $top"
        }
        read_parasitics $check $folder/parasitics/$kit_corner.spef -path $instance
    }
    check_annotation $check $out/annotation.txt
}

# PARTITIONS holds INSTANCE=FOLDER for each partition instance, the folder being its level's sign-off output.
proc partition_folders {check} {
    set partitions {}
    if {[info exists ::env(PARTITIONS)]} {
        foreach entry $::env(PARTITIONS) {
            if {![regexp {^([^=]+)=(.+)$} $entry -> instance folder]} {
                cannot $check "partition entry '$entry' is not INSTANCE=FOLDER"
            }
            dict set partitions $instance $folder
        }
    }
    return $partitions
}

# signoff writes '|' as the divider where a flat layout has slashes in its names.
proc read_parasitics {check file args} {
    set channel [open [need_file $check $file]]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}

# Every loaded net carries parasitics. A driver whose net has no load is left out, as the sign-off does.
proc check_annotation {check file} {
    report_parasitic_annotation -report_unannotated > $file
    set channel [open $file]
    set annotation [read $channel]
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
        cannot $check "no count of unannotated drivers in $file"
    }
    set loaded {}
    set listed 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            cannot $check "unannotated driver $name is neither pin nor port"
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    if {$listed < $count} {
        cannot $check "$count unannotated drivers counted but $listed listed in $file"
    }
    puts "note: [expr {$count - [llength $loaded]}] unannotated drivers have no load"
    verdict $check [expr {[llength $loaded] == 0}] "[llength $loaded] loaded nets without parasitics [lrange $loaded 0 4]"
}

# The top's SDC, read from the project's root in the given mode, with clocks propagated.
proc constrain {root sdc mode corner} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF typical TT} $corner]
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    set here [pwd]
    cd $root
    uplevel #0 [list source $sdc]
    cd $here
    set_propagated_clock [all_clocks]
}
