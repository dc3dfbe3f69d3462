source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] levels.tcl]

set root [file normalize [file join [file dirname [info script]] .. ..]]
set mode [need_env flat_timing MODE]
set corner [need_env flat_timing CORNER]
set check "flat_timing $mode/$corner"
set sdc [need_file $check [need_env flat_timing SDC]]
set out [need_env flat_timing OUT]

load_levels $check $corner [need_env flat_timing TOP] [need_env flat_timing TOP_OUT] [partition_folders $check] $out
constrain $root $sdc $mode $corner

# The partitions' own SDCs give their memories, which have a typical view only, twice the cells' derate.
foreach memory {fakeram_256x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$memory]
    if {$cells ne ""} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# GATED FLOPS
# Flops behind clock gates, 200 spread over the design, must have a timed input, to show that the gates pass
# the clock. After the tree a gate reaches its flops through clock buffers, so each clock pin is traced back
# through buffers and inverters to the first other cell.
proc clock_source_cell {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {![regexp {^(BUF|INV|CKINV|HB)} $ref]} {
            return $ref
        }
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    return ""
}
set gated {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match ICG* [clock_source_cell $pin]]} {
        lappend gated [get_cells -of_objects $pin]
    }
}
if {[llength $gated] == 0} {
    cannot $check "no flop behind a clock gate found"
}
set step [expr {max(1, [llength $gated] / 200)}]
set sampled 0
set untimed {}
for {set index 0} {$index < [llength $gated]} {incr index $step} {
    set cell [lindex $gated $index]
    set inputs [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
    if {$inputs eq ""} {
        set inputs [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    }
    if {$inputs eq ""} {
        continue
    }
    incr sampled
    if {[llength [find_timing_paths -to $inputs -path_delay max]] == 0} {
        lappend untimed [get_full_name $inputs]
    }
}
verdict $check [expr {$sampled > 0 && [llength $untimed] == 0}] \
    "[llength $untimed] of $sampled sampled flops behind clock gates have no timed input [lrange $untimed 0 2]"

# SLACK
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict $check [expr {$setup >= 0}] [format "worst setup slack %+.1f ps ($out/setup.rpt)" $setup]
verdict $check [expr {$hold >= 0}] [format "worst hold slack %+.1f ps ($out/hold.rpt)" $hold]

# BOUNDARY SLACKS
# Worst setup and hold through each partition's inputs and outputs, for comparison with the top's timing on the
# views. A report only.
set boundary [open $out/boundary.txt w]
foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_tracker} {
    foreach direction {input output} {
        set pins [get_pins $partition/* -filter "direction == $direction && name != core_clk"]
        foreach {type delay} {setup max hold min} {
            set path_end [lindex [find_timing_paths -sort_by_slack -path_delay $delay -through $pins] 0]
            if {$path_end ne ""} {
                puts $boundary [format "%s %s %s %.1f %s %s" $partition $direction $type [get_property $path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
}
close $boundary

# SLEW
# A partition is signed off with a strong driver on each input, so only the flat design shows the slew that the
# top's wire and driver leave on a partition's internal nets. The views carry an input transition limit for it.
report_check_types -max_slew -violators -digits 1 > $out/max_slew.rpt
set slew_violations [sta::max_slew_violation_count]
verdict $check [expr {$slew_violations == 0}] "$slew_violations pins over their slew limit ($out/max_slew.rpt)"
finish $check
