yosys -import

# READ
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set liberty_args {}
foreach file $::env(LIB_FILES) {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# GENERIC SYNTHESIS
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS)
chformal -remove
delete {t:$print}
opt -purge

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints $::env(OBJECTS_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_IN_FF)"
close $channel
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

# NETLIST
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
