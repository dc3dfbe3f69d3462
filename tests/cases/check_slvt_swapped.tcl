# Every second RVT or LVT cell is swapped to its SLVT twin, about half of the cells.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} {
        continue
    }
    if {[incr index] % 2 == 0} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
        }
    }
}
