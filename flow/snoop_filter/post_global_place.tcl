# AFTER GLOBAL PLACEMENT
# Until now each scan flop's SI takes its own D (flow/scan_swap.tcl), so the chains do not pull on the placement.
# They are stitched here in the order of the placed flops, and detailed placement and repair see them.

# Global placement has put buffers on the ports and, in its timing mode, on long nets such as those between the
# partitions' scan pins. The stitcher follows each scan port through the partition chains net by net, so the
# buffers on the nets of the scan ports and of the partitions' scan pins come out first. The repair buffers the
# chains again where they need it.
set block [ord::get_db_block]
proc scan_path_nets {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {([string match scan_in* $pin] || [string match scan_out* $pin]) && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [lsort -unique $nets]
}
set removed 0
set found 1
while {$found} {
    set found 0
    foreach net [scan_path_nets $block] {
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            # Port buffers are HB1xp67, repair buffers BUF*.
            if {![string match BUF* [[$buffer getMaster] getName]] && ![string match HB* [[$buffer getMaster] getName]]} {
                continue
            }
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            # The two nets become one. A port keeps its own net, so that the net still bears the port's name.
            set far [expr {$input eq $net ? $output : $input}]
            set keep $net
            set drop $far
            if {[llength [$far getBTerms]] > 0} {
                set keep $far
                set drop $net
            }
            set members {}
            foreach member [$drop getITerms] {
                if {[$member getInst] ne $buffer} {
                    lappend members $member
                }
            }
            set ports [$drop getBTerms]
            odb::dbInst_destroy $buffer
            foreach member $members {
                $member disconnect
                $member connect $keep
            }
            foreach port $ports {
                $port disconnect
                $port connect $keep
            }
            odb::dbNet_destroy $drop
            incr removed
            set found 1
            break
        }
        if {$found} {
            break
        }
    }
}
utl::info FLW 1003 "$removed buffers removed from the scan ports and the partitions' scan pins before stitching."

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/snoop_filter/release_fences.tcl
