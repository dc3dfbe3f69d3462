source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] levels.tcl]

set root [file normalize [file join [file dirname [info script]] .. ..]]
set test [need_env power_idle TEST]
set check "power_idle $test"
set sdc [need_file $check [need_env power_idle SDC]]
set vcd [need_file $check [need_env power_idle VCD]]
set scope [need_env power_idle SCOPE]
set out [need_env power_idle OUT]

load_levels $check typical [need_env power_idle TOP] [need_env power_idle TOP_OUT] [partition_folders $check] $out
constrain $root $sdc func typical

# PORTS
# read_vcd finds the level's own ports in the dump, and nothing inside the flat netlists.
read_vcd -scope $scope $vcd
if {[get_ports -quiet m2s_req_valid] ne ""} {
    lassign [get_property [get_ports m2s_req_valid] activity] density duty origin
    puts "LOAD $test m2s_req_valid $duty $origin"
}

# REGISTERS
# Flop and memory outputs take the rate and duty of the RTL register of the same name in the dump.
set cells_file $out/cells_$test.txt
set channel [open $cells_file w]
set pins {}
foreach cell [all_registers -edge_triggered -cells] {
    set kind [expr {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]] ? "flop" : "memory"}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        puts $channel "[llength $pins] $kind [get_full_name $cell] [get_property $pin lib_pin_name]"
        lappend pins $pin
    }
}
close $channel
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set activity_file $out/activity_$test.txt
if {[catch {exec python3 [file join [file dirname [info script]] power_activity.py] --vcd $vcd \
        --scope [string map {/ .} $scope] --cells $cells_file --period-ps $period --out $activity_file} message]} {
    cannot $check "power_activity.py: $message"
}
puts $message
set channel [open $activity_file]
set matched 0
while {[gets $channel line] >= 0} {
    lassign $line index activity duty
    set_power_activity -pins [lindex $pins $index] -activity $activity -duty $duty
    incr matched
}
close $channel
puts "note: [expr {[llength $pins] - $matched}] of [llength $pins] flop and memory outputs had no RTL register and were propagated"

# ANNOTATION
set annotation [sta::redirect_string_begin; report_activity_annotation; sta::redirect_string_end]
foreach line [split [string trim $annotation] "\n"] {
    puts "note: pins by activity source: $line"
}
puts "note: vcd is the dump's ports, input the flop and memory outputs set from its registers, unannotated the propagated pins"

# POWER
report_power -digits 4 > $out/power_$test.rpt
set channel [open $out/power_$test.rpt]
set report [read $channel]
close $channel
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        cannot $check "no $group row in $out/power_$test.rpt"
    }
    dict set groups $group $total
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "POWER %s cells_mw %.4f macros_mw %.4f total_mw %.4f" $test [expr {$cells * 1e3}] \
    [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]
finish $check
