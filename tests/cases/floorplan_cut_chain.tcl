# Ties SI of one scan flop back to its own D, which cuts its chain.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm D] getNet]
        break
    }
}
