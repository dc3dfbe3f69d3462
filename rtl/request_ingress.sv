// West-edge input registers for M2S requests and BIRsp, with the request skid register.
module request_ingress
  import snoop_filter_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      clear_done,

  input  logic            m2s_req_valid,
  input  logic [95:0]     m2s_req_data,
  output logic            m2s_req_ready,
  input  logic            m2s_birsp_valid,
  input  logic [23:0]     m2s_birsp_data,
  output logic            m2s_birsp_ready,

  input  logic [3:0][2:0] queue_count,
  output logic            request_valid,
  output logic [95:0]     request,
  output logic [3:0]      request_push,     // one-hot bank queue write
  output logic            skid_valid,
  output logic            birsp_valid,
  output logic [23:0]     birsp_data,
  output logic            clear_finished
);

  logic [95:0] skid_request;
  logic        accept;
  logic [1:0]  request_bank;
  logic        request_move;
  logic        input_free;

  // STEERING
  assign request_bank = bank_of(request[ADDRESS_BITS-1:0]);
  assign request_move = request_valid && queue_count[request_bank] != 3'(QUEUE_DEPTH);
  assign request_push = {4{request_move}} & (4'b0001 << request_bank);

  // INPUT AND SKID REGISTERS
  assign accept = m2s_req_valid && m2s_req_ready;
  assign input_free = !request_valid || request_move;

  always_ff @(posedge clk)
    if (!rst_n)
      request_valid <= 1'b0;
    else if (input_free)
      request_valid <= skid_valid || accept;

  always_ff @(posedge clk)
    if (input_free && (skid_valid || accept))
      request <= skid_valid ? skid_request : m2s_req_data;

  always_ff @(posedge clk)
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (input_free || accept)
      skid_valid <= !input_free;

  always_ff @(posedge clk)
    if (accept && !input_free)
      skid_request <= m2s_req_data;

  // READY
  // The ready flop copies the skid state one edge ahead, so that the port sees a flop output.
  always_ff @(posedge clk)
    if (!rst_n)
      m2s_req_ready <= 1'b0;
    else
      m2s_req_ready <= &clear_done && (input_free ? 1'b1 : !(skid_valid || accept));

  always_ff @(posedge clk)
    if (!rst_n)
      clear_finished <= 1'b0;
    else
      clear_finished <= &clear_done;

  // BIRSP INPUT REGISTER
  assign m2s_birsp_ready = clear_finished;

  always_ff @(posedge clk)
    if (!rst_n)
      birsp_valid <= 1'b0;
    else
      birsp_valid <= m2s_birsp_valid && m2s_birsp_ready;

  always_ff @(posedge clk)
    if (m2s_birsp_valid && m2s_birsp_ready)
      birsp_data <= m2s_birsp_data;

  // ASSERTIONS
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(accept && skid_valid));

endmodule
