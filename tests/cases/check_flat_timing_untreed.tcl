# Writes a sign-off output folder of the placed bank, which has no clock tree and only estimated parasitics:
# openroad -exit -no_init tests/cases/check_flat_timing_untreed.tcl with ODB and OUT in the environment.
# check_power_idle_free_clock.sh uses it as well.
# The estimate does not depend on the corner, so one SPEF serves all three.
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $libraries/asap7sc7p5t_*_RVT_TT_nldm_2*.lib* $libraries/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*] {
    read_liberty $file
}
read_liberty $libraries/fakeram_256x64.lib
read_db $::env(ODB)
file mkdir $::env(OUT)/layout $::env(OUT)/parasitics
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUT)/layout/final.v
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT)/parasitics/SS.spef
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/FF.spef
file copy -force $::env(OUT)/parasitics/SS.spef $::env(OUT)/parasitics/TT.spef
