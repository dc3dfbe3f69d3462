# Every fifth flop behind a clock gate is moved onto the free clock of the port.
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]
set index 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {[incr index] % 5 == 0} {
        $pin disconnect
        $pin connect $clock
    }
}
