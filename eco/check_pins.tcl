# SOUTH PIN CHECK
# Every memory-controller port has one pin, on M7 at the die's south edge in the east half, and the pins run
# from west to east in the order of eco/south_pins.tcl. The check fails on the first port out of place.
source $::env(PROJECT_DIR)/eco/south_pins.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set failures {}
set last_x -1
foreach name [south_pin_names] {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        lappend failures "$name: no such port"
        continue
    }
    set pins [$port getBPins]
    set boxes [lindex [lmap pin $pins {$pin getBoxes}] 0]
    if {[llength $pins] != 1 || [llength $boxes] != 1} {
        lappend failures "$name: [llength $pins] pins"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$layer ne $south_pin_layer || [$box yMin] != [$die yMin] || $x <= $middle} {
        lappend failures [format "%s: %s at (%.3f, %.3f) um" $name $layer [expr {$x / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    } elseif {$x <= $last_x} {
        lappend failures [format "%s: at x = %.3f um, west of the pin before it" $name [expr {$x / 1000.0}]]
    }
    set last_x $x
}
if {[llength $failures] > 0} {
    puts "FAIL eco pins: [llength $failures] of [llength [south_pin_names]] memory-controller pins out of place"
    foreach failure [lrange $failures 0 4] {
        puts "  $failure"
    }
    exit 1
}
puts "PASS eco pins: [llength [south_pin_names]] memory-controller pins on the south edge, west to east"
