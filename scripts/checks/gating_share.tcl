source [file join [file dirname [info script]] common.tcl]

set level [need_env gating_share LEVEL]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBERTY
# Typical views of every flavour, and the memories, so that each cell of the netlist is known.
foreach pattern {asap7sc7p5t_*_RVT_TT_* asap7sc7p5t_*_LVT_TT_* asap7sc7p5t_*_SLVT_TT_* fakeram_256x64.lib fakeregfile_128x64.lib} {
    set files [glob -nocomplain $libraries/$pattern]
    if {[llength $files] == 0} {
        cannot gating_share "no Liberty file $libraries/$pattern"
    }
    foreach file $files {
        read_liberty $file
    }
}

# DESIGN
# A database needs openroad. A netlist is read by sta, with the partitions as black boxes.
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    if {[info commands read_db] eq ""} {
        cannot gating_share "a database needs openroad"
    }
    read_db [need_file gating_share $::env(ODB)]
    set source $::env(ODB)
    if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
        source [need_file gating_share $::env(DAMAGE)]
        puts "note: database edited by [file tail $::env(DAMAGE)]"
    }
} else {
    read_verilog [need_file gating_share [need_env gating_share NETLIST]]
    link_design $level
    set source $::env(NETLIST)
}

# CLOCK WALK
# From each flop's clock pin back through buffers and inverters to the first cell that is no buffer.
proc clock_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return "open"
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            if {[llength [get_ports -quiet -of_objects $net]] > 0} {
                return "port"
            }
            return "undriven"
        }
        set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $driver]]
        if {$cell eq ""} {
            return "black box"
        }
        set name [get_property $cell name]
        if {[regexp {^ICG} $name]} {
            return "gate"
        }
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return $name
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return $name
        }
        set pin [lindex $inputs 0]
    }
    return "too deep"
}

set flops 0
set gated 0
set sources {}
set macros 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell eq "" || ![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell name]]} {
        incr macros
        continue
    }
    incr flops
    set found [clock_source $pin]
    if {$found eq "gate"} {
        incr gated
    } else {
        dict incr sources $found
    }
}
if {$flops == 0} {
    cannot gating_share "no flops in $source"
}

set share [expr {100.0 * $gated / $flops}]
puts "note: $level from [file tail $source], $flops flops, $macros memories or partitions left out"
dict for {found count} $sources {
    puts "note: $count flops clocked from $found with no clock gate"
}
verdict gating_share [expr {$share >= 90.0}] [format "%s %.1f%% of flops behind a clock gate (%d of %d, at least 90%%)" \
    $level $share $gated $flops]
finish gating_share
