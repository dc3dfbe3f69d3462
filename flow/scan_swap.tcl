# SCAN FLOPS
# scan_replace crashes on this platform, so each DFFHQN is rebuilt as the SDFH of the same drive and threshold.
# Until the chains are stitched, SI takes the flop's own D, which leaves the function the same in either mode.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm D] connect $data
    [$flop findITerm SI] connect $data
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock
    if {$output ne "NULL"} {
        [$flop findITerm QN] connect $output
    }
    incr swapped
}
utl::info FLW 902 "Replaced $swapped flops by scan flops."

# CLOCK GATE TEST ENABLES
# Synthesis ties SE of the clock gates low. Shift needs every gate open, so SE goes to scan_en.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr rewired
}
utl::info FLW 903 "Connected $rewired clock gate test enables to scan_en."

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
        }
    }
}
