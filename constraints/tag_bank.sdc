set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CORE_CLK
set period [dict get {func 1176 shift 10000} $mode]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan_en in the shift mode only, so that the flow times and repairs the shift paths too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# INPUT TRANSITION BUDGET
# The top must bring every input in within this transition, because it may drive a pin over a long wire
# rather than from the BUFx4 above. The views carry it as the limit of each input pin.
set input_transition_budget 100
set_max_transition $input_transition_budget [all_inputs -no_clocks]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]

# Inputs from top and tracker flops
set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs

# Outputs from bank flops
set_output_delay {*}$outside -max 891 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# CLOCK GATING
set_clock_gating_check -setup 0 -hold 0
