// East-edge output register with the round-robin pick among the bank result buffers.
module result_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       buffer_valid,
  input  logic [3:0][95:0] buffer_head,
  output logic [3:0]       buffer_pop,
  output logic             mc_req_valid,
  output logic [95:0]      mc_req_data,
  input  logic             mc_req_ready
);

  logic [1:0]  last;        // bank of the last request loaded
  logic [3:0]  upper;
  logic [3:0]  choice;
  logic [3:0]  grant;
  logic [95:0] grant_request;
  logic        load;

  // ROUND-ROBIN PICK
  assign upper = buffer_valid & (4'b1110 << last);
  assign choice = |upper ? upper : buffer_valid;
  assign grant = choice & (~choice + 4'd1);

  always_comb begin
    grant_request = 96'd0;
    for (int bank = 0; bank < 4; bank++)
      grant_request = grant_request | ({96{grant[bank]}} & buffer_head[bank]);
  end

  // OUTPUT REGISTER
  // mc_req_ready arrives late in the cycle, so it only reaches the load enable and the pops.
  assign load = !mc_req_valid || mc_req_ready;
  assign buffer_pop = grant & {4{load}};

  always_ff @(posedge clk)
    if (!rst_n)
      mc_req_valid <= 1'b0;
    else if (load)
      mc_req_valid <= |buffer_valid;

  always_ff @(posedge clk)
    if (load && |buffer_valid)
      mc_req_data <= grant_request;

  always_ff @(posedge clk)
    if (!rst_n)
      last <= 2'd0;
    else if (load && |buffer_valid)
      last <= {grant[2] || grant[3], grant[1] || grant[3]};

endmodule
