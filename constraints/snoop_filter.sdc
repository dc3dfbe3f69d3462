set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CORE_CLK
set core_period [dict get {func 1176 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REG_CLK
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold the scan enable in the shift mode only, so that the flow times and repairs the shift paths too.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds both resets released while it shifts. In test mode they come straight from the pins,
    # and left free each one reaches the outputs it gates (reg_rst_n to csr_ack, core_rst_n to m2s_req_ready)
    # as a port-to-port path under the 1 ns reset bound, which no output budget can meet.
    set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]
}
# The reset bypass is static in either mode. Left free, it joins each reset pin to the outputs gated by the reset.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# The ECO moves the M2S and memory-controller request budgets to 590 ps. The what-if run on the base sets
# REQUEST_BUDGET_PS to time them before the ECO.
set request_budget 470
if {[info exists ::env(REQUEST_BUDGET_PS)]} {
    set request_budget $::env(REQUEST_BUDGET_PS)
}

# M2S requests
set_input_delay {*}$core_outside -max $request_budget [get_ports {m2s_req_valid m2s_req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {m2s_req_valid m2s_req_data[*]}]
set_output_delay {*}$core_outside -max $request_budget [get_ports m2s_req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports m2s_req_ready]

# BIRsp and BISnp
set_input_delay {*}$core_outside -max 530 [get_ports {m2s_birsp_valid m2s_birsp_data[*] s2m_bisnp_credit}]
set_input_delay {*}$core_outside -min 0 [get_ports {m2s_birsp_valid m2s_birsp_data[*] s2m_bisnp_credit}]
set_output_delay {*}$core_outside -max 530 [get_ports {m2s_birsp_ready s2m_bisnp_valid s2m_bisnp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {m2s_birsp_ready s2m_bisnp_valid s2m_bisnp_data[*]}]

# Memory controller requests
set_input_delay {*}$core_outside -max $request_budget [get_ports mc_req_ready]
set_input_delay {*}$core_outside -min 0 [get_ports mc_req_ready]
set_output_delay {*}$core_outside -max $request_budget [get_ports {mc_req_valid mc_req_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mc_req_valid mc_req_data[*]}]

# Register port
set_input_delay {*}$reg_outside -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {csr_ack csr_rdata[*] csr_error}]
set_output_delay {*}$reg_outside -min 0 [get_ports {csr_ack csr_rdata[*] csr_error}]

# Scan and test
set core_scan_inputs [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
# Chain 7 starts at the register port's reg_clk flops, so its scan input is timed against reg_clk.
set_input_delay {*}$reg_outside -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets assert asynchronously and leave through synchronizers, so only their spread is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]

# The resets assert asynchronously and leave through two-flop synchronizers, so they have no hold check.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# SCAN ENABLE
# The tester changes scan_en only while the functional clocks are stopped, so in func it is a static input
# like the resets. Its spread from the pin to every scan flop and clock gate, reg_clk flops included, is
# bounded to 1 ns, and it has no hold check. In shift it is held at 1 above.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# CLOCK CROSSINGS
# The register handshake crosses between the asynchronous clocks through synchronizers, so each crossing is bounded to 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge and read data cross back through a synchronizer, under the same 1 ns bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Hold is meaningless between asynchronous clocks, in this direction too.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK GATING
set_clock_gating_check -setup 0 -hold 0
