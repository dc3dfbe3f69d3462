// Reset and idle bench that reports unknown values on the control outputs.
`timescale 1ns/1ps

module four_state_tb;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        m2s_req_ready;
  logic        m2s_birsp_ready;
  logic        s2m_bisnp_valid;
  logic [63:0] s2m_bisnp_data;
  logic        mc_req_valid;
  logic [95:0] mc_req_data;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_error;
  logic [7:0]  scan_out;

  snoop_filter dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .m2s_req_valid   (1'b0),
    .m2s_req_data    (96'b0),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_birsp_valid (1'b0),
    .m2s_birsp_data  (24'b0),
    .m2s_birsp_ready (m2s_birsp_ready),
    .s2m_bisnp_valid (s2m_bisnp_valid),
    .s2m_bisnp_data  (s2m_bisnp_data),
    .s2m_bisnp_credit(1'b0),
    .mc_req_valid    (mc_req_valid),
    .mc_req_data     (mc_req_data),
    .mc_req_ready    (1'b1),
    .csr_req         (1'b0),
    .csr_write       (1'b0),
    .csr_addr        (8'b0),
    .csr_wdata       (32'b0),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'b0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  real core_half_ns = 0.588;
  always #(core_half_ns) core_clk = !core_clk;
  always #5.0 reg_clk = !reg_clk;

  // WATCHED OUTPUTS
  localparam int WATCHED = 14;
  string names [WATCHED] = '{"m2s_req_ready", "m2s_birsp_ready", "s2m_bisnp_valid", "mc_req_valid", "csr_ack",
                             "csr_error", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                             "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  logic [WATCHED-1:0] values;
  assign values = {scan_out, csr_error, csr_ack, mc_req_valid, s2m_bisnp_valid, m2s_birsp_ready, m2s_req_ready};

  int clear_cycles;
  int run_cycles;
  int cycle;
  int ready_cycle;
  int known_from [WATCHED];     // first cycle of the last known stretch
  int unknown_late [WATCHED];   // unknown samples after the clear time

  // Each output is sampled at the falling edge, half a period after the core flops have settled.
  always @(negedge core_clk)
    if (core_rst_n === 1'b1) begin
      cycle++;
      for (int index = 0; index < WATCHED; index++) begin
        if (values[index] === 1'bx || values[index] === 1'bz) begin
          known_from[index] = -1;
          if (cycle > clear_cycles)
            unknown_late[index]++;
        end else if (known_from[index] < 0) begin
          known_from[index] = cycle;
        end
      end
      if (ready_cycle < 0 && m2s_req_ready === 1'b1)
        ready_cycle = cycle;
    end

  // RESET SEQUENCE
  initial begin
    clear_cycles = 259;
    run_cycles = 600;
    void'($value$plusargs("clear_cycles=%d", clear_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    cycle = 0;
    ready_cycle = -1;
    for (int index = 0; index < WATCHED; index++) begin
      known_from[index] = -1;
      unknown_late[index] = 0;
    end

    repeat (8) @(posedge core_clk);
    #40.0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    wait (cycle == run_cycles);
    $display("RUN clear_cycles %0d run_cycles %0d ready_cycle %0d", clear_cycles, run_cycles, ready_cycle);
    for (int index = 0; index < WATCHED; index++)
      $display("OUTPUT %s known_from %0d unknown_after_clear %0d", names[index], known_from[index],
               unknown_late[index]);
    $display("FOUR_STATE DONE");
    $finish;
  end

endmodule
