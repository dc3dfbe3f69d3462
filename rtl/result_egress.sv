// East-edge output slots with the round-robin pick among the bank result buffers.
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

  logic [1:0]       last;         // bank of the last request taken
  logic [3:0]       upper;
  logic [3:0]       choice;
  logic [3:0]       grant;
  logic [95:0]      grant_request;
  logic [1:0]       slot_valid;
  logic [1:0][95:0] slot_request;
  logic             head;         // slot that holds the older request
  (* keep *)
  logic [7:0]       data_head;    // copies of head, one for each 12 data bits
  logic             fill;         // slot that the next request goes to
  logic             take;
  logic             transfer;

  // ROUND-ROBIN PICK
  assign upper = buffer_valid & (4'b1110 << last);
  assign choice = |upper ? upper : buffer_valid;
  assign grant = choice & (~choice + 4'd1);

  always_comb begin
    grant_request = 96'd0;
    for (int bank = 0; bank < 4; bank++)
      grant_request = grant_request | ({96{grant[bank]}} & buffer_head[bank]);
  end

  // OUTPUT SLOTS
  // Two slots hold the requests on their way out. A request is taken only while a slot is free before
  // the edge, so mc_req_ready reaches only the slot valid and head flops and no clock gate enable.
  assign take = |buffer_valid && !(&slot_valid);
  assign fill = slot_valid[head] ? !head : head;
  assign buffer_pop = grant & {4{take}};

  assign mc_req_valid = |slot_valid;

  // The output multiplexer is selected by eight copies of head, so that no buffer tree stands between
  // the select flops and the 96 outputs. The copies must survive synthesis as separate flops.
  always_comb
    for (int group = 0; group < 8; group++)
      mc_req_data[group * 12 +: 12] = data_head[group] ? slot_request[1][group * 12 +: 12]
                                                       : slot_request[0][group * 12 +: 12];
  assign transfer = mc_req_valid && mc_req_ready;

  always_ff @(posedge clk)
    for (int slot = 0; slot < 2; slot++)
      if (!rst_n)
        slot_valid[slot] <= 1'b0;
      else
        slot_valid[slot] <= (slot_valid[slot] && !(transfer && head == slot)) || (take && fill == slot);

  always_ff @(posedge clk)
    for (int slot = 0; slot < 2; slot++)
      if (take && fill == slot)
        slot_request[slot] <= grant_request;

  always_ff @(posedge clk)
    if (!rst_n)
      head <= 1'b0;
    else
      head <= head ^ transfer;

  always_ff @(posedge clk)
    if (!rst_n)
      data_head <= '0;
    else
      data_head <= data_head ^ {8{transfer}};

  always_ff @(posedge clk)
    if (!rst_n)
      last <= 2'd0;
    else if (take)
      last <= {grant[2] || grant[3], grant[1] || grant[3]};

endmodule
