# SRAM OFF THE SUPPLY NETS
set block [ord::get_db_block]
foreach name {u_sram2.u_macro} {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm disconnect
        }
    }
}
