// BISnp credit counter, the west-edge BISnp output register and the first-credit flag.
module bisnp_credit
  import snoop_filter_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_finished,
  input  logic        s2m_bisnp_credit,
  input  logic        bisnp_valid,
  input  logic [63:0] bisnp_data,
  output logic        bisnp_ready,
  output logic        s2m_bisnp_valid,
  output logic [63:0] s2m_bisnp_data,
  output logic [7:0]  credits,
  output logic        credits_granted   // a credit has been returned since core reset
);

  logic       send;
  logic       returned;
  logic       held;
  logic [7:0] credits_next;

  // CREDIT PORT REGISTER
  // Credits are ignored until the tag clear has finished, because the hosts grant them again
  // once m2s_req_ready has risen. The pulse is registered first, so that the port reaches one flop
  // and no clock gate enable, and a credit counts one cycle after it arrives.
  logic credit_arrived;

  always_ff @(posedge clk)
    if (!rst_n)
      credit_arrived <= 1'b0;
    else
      credit_arrived <= s2m_bisnp_credit && clear_finished;

  // CREDIT COUNTER
  assign send = bisnp_valid && bisnp_ready;
  assign returned = credit_arrived;
  assign held = returned && !send && credits == 8'hFF;
  assign credits_next = held ? credits : credits + 8'(returned) - 8'(send);

  // A credit beyond 255 is dropped, so the count saturates instead of wrapping.
  always_ff @(posedge clk)
    if (!rst_n)
      credits <= 8'd0;
    else if (returned != send)
      credits <= credits_next;

  // No BISnp can be outstanding before the first credit, so a BIRsp taken until then belongs to a
  // BISnp sent before the core reset and is dropped.
  always_ff @(posedge clk)
    if (!rst_n)
      credits_granted <= 1'b0;
    else if (returned)
      credits_granted <= 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      bisnp_ready <= 1'b0;
    else
      bisnp_ready <= credits_next != 8'd0;

  // OUTPUT REGISTER
  always_ff @(posedge clk)
    if (!rst_n)
      s2m_bisnp_valid <= 1'b0;
    else
      s2m_bisnp_valid <= send;

  // Address bits [51:40] and the opcode are constants, so they are driven here, not registered.
  // The tracker's view has no arcs for those pins, and flops behind them would be untimed.
  logic [63:50] sent_tag_host;
  logic [33:0]  sent_address;

  always_ff @(posedge clk)
    if (send) begin
      sent_tag_host <= bisnp_data[63:50];
      sent_address <= bisnp_data[33:0];
    end

  assign s2m_bisnp_data = {sent_tag_host, OP_BISNP_INV, 12'd0, sent_address};

endmodule
