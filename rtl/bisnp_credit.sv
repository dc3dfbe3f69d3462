// BISnp credit counter and the west-edge BISnp output register.
module bisnp_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_finished,
  input  logic        s2m_bisnp_credit,
  input  logic        bisnp_valid,
  input  logic [63:0] bisnp_data,
  output logic        bisnp_ready,
  output logic        s2m_bisnp_valid,
  output logic [63:0] s2m_bisnp_data,
  output logic [7:0]  credits
);

  logic       send;
  logic       returned;
  logic       held;
  logic [7:0] credits_next;

  // CREDIT COUNTER
  // Credits are ignored until the tag clear has finished, because the hosts grant them again
  // once m2s_req_ready has risen.
  assign send = bisnp_valid && bisnp_ready;
  assign returned = s2m_bisnp_credit && clear_finished;
  assign held = returned && !send && credits == 8'hFF;
  assign credits_next = held ? credits : credits + 8'(returned) - 8'(send);

  // A credit beyond 255 is dropped, so the count saturates instead of wrapping.
  always_ff @(posedge clk)
    if (!rst_n)
      credits <= 8'd0;
    else if (returned != send)
      credits <= credits_next;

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

  always_ff @(posedge clk)
    if (send)
      s2m_bisnp_data <= bisnp_data;

endmodule
