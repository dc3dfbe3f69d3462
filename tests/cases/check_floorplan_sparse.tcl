# Two of every five standard cells are removed, which leaves the partition far under its target.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    if {[incr index] % 5 < 2} {
        odb::dbInst_destroy $inst
    }
}
