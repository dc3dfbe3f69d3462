# PARTITION INSTANCES
# The black boxes arrive with the partitions' local parameters on their instances, which the netlist readers of
# OpenROAD and OpenSTA reject. The partitions are hardened with their defaults, so the values are dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
    foreach cell [tee -q -s result.string select -list $::env(DESIGN_NAME)/t:$module] {
        foreach {- parameter} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} [tee -q -s result.string dump $cell]] {
            setparam -unset $parameter $cell
        }
    }
}
