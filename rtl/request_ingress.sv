// West-edge input registers for M2S requests and BIRsp, with the request skid register.
module request_ingress
  import snoop_filter_pkg::*;
#(
  parameter int PASS_DEPTH = 2
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [3:0]                               clear_done,
  input  logic                                     top_running,      // top clock gate open at the next edge

  input  logic                                     m2s_req_valid,
  input  logic [95:0]                              m2s_req_data,
  output logic                                     m2s_req_ready,
  input  logic                                     m2s_birsp_valid,
  input  logic [23:0]                              m2s_birsp_data,
  output logic                                     m2s_birsp_ready,

  input  logic [3:0][2:0]                          queue_count,
  input  logic [3:0][$clog2(PASS_DEPTH+1)-1:0]     pass_count,
  output logic                                     request_valid,
  output logic [95:0]                              request,
  output logic [3:0]                               request_push,     // one-hot bank queue write
  output logic [3:0]                               pass_push,        // one-hot pass queue write
  output logic [95:0]                              pass_request,
  output logic [2:0]                               request_order,    // bank queue writes so far to the pass request's bank
  output logic                                     skid_valid,
  output logic                                     birsp_arrived,
  output logic                                     birsp_valid,
  output logic [23:0]                              birsp_data,
  output logic                                     clear_finished
);

  localparam int PASS_COUNT_BITS = $clog2(PASS_DEPTH + 1);

  logic [95:0] skid_request;
  logic        accept;
  logic [1:0]  request_bank;
  logic        request_passes;
  logic        request_move;
  logic        input_free;
  logic [1:0]  skid_bank;
  logic        skid_passes;
  logic        pass_bypass;

  // STEERING
  // Pass and Error requests never wait for the tracker, so they go to a queue of their own and are
  // not held behind new requests of their bank.
  // The queues sit behind the top clock gate, so a request waits in the input register until the
  // gate is open at the next edge. Waking from idle costs one cycle.
  assign request_bank = bank_of(request[ADDRESS_BITS-1:0]);
  assign request_passes = request_class(request) inside {CLASS_PASS, CLASS_ERROR};

  always_comb
    if (!top_running)
      request_move = 1'b0;
    else if (request_passes)
      request_move = request_valid && pass_count[request_bank] != PASS_COUNT_BITS'(PASS_DEPTH);
    else
      request_move = request_valid && queue_count[request_bank] != 3'(QUEUE_DEPTH);

  // PASS BYPASS
  // A Pass or Error request in the skid register goes to its pass queue past a new request that waits
  // in the input register for room in its bank queue. A BIConflict then never waits behind a request
  // that needs a tracker entry while the tracker is full of entries awaiting its host (finding 14).
  assign skid_bank = bank_of(skid_request[ADDRESS_BITS-1:0]);
  assign skid_passes = request_class(skid_request) inside {CLASS_PASS, CLASS_ERROR};
  assign pass_bypass = top_running && skid_valid && skid_passes && request_valid && !request_passes &&
                       !request_move && pass_count[skid_bank] != PASS_COUNT_BITS'(PASS_DEPTH);

  assign request_push = {4{request_move && !request_passes}} & (4'b0001 << request_bank);
  assign pass_push = pass_bypass ? 4'b0001 << skid_bank : {4{request_move && request_passes}} & (4'b0001 << request_bank);
  assign pass_request = pass_bypass ? skid_request : request;

  // ARRIVAL ORDER
  // Each pass queue entry keeps the count of bank queue writes to its bank before it. The scheduler
  // compares it with its count of bank queue pops to tell which of the two heads arrived first. At
  // most four requests of the bank queue can be ahead, so three bits do not alias.
  logic [3:0][2:0] bank_writes;

  always_ff @(posedge clk)
    for (int bank = 0; bank < BANKS; bank++)
      if (!rst_n)
        bank_writes[bank] <= 3'd0;
      else if (request_push[bank])
        bank_writes[bank] <= bank_writes[bank] + 3'd1;

  assign request_order = bank_writes[pass_bypass ? skid_bank : request_bank];

  // INPUT AND SKID REGISTERS
  // m2s_req_valid reaches only the D pins of valid flops. The data registers load whenever they are
  // free, so their clock gate enables never wait for the port.
  assign accept = m2s_req_valid && m2s_req_ready;
  assign input_free = !request_valid || request_move;

  always_ff @(posedge clk)
    if (!rst_n)
      request_valid <= 1'b0;
    else if (input_free)
      request_valid <= skid_valid || accept;

  always_ff @(posedge clk)
    if (input_free)
      request <= skid_valid ? skid_request : m2s_req_data;

  always_ff @(posedge clk)
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= !input_free && !pass_bypass && (skid_valid || accept);

  always_ff @(posedge clk)
    if (!input_free && !skid_valid)
      skid_request <= m2s_req_data;

  // READY
  // The ready flop copies the skid state one edge ahead, so that the port sees a flop output.
  always_ff @(posedge clk)
    if (!rst_n)
      m2s_req_ready <= 1'b0;
    else
      m2s_req_ready <= &clear_done && (input_free || pass_bypass ? 1'b1 : !(skid_valid || accept));

  always_ff @(posedge clk)
    if (!rst_n)
      clear_finished <= 1'b0;
    else
      clear_finished <= &clear_done;

  // BIRSP INPUT REGISTERS
  // The port register takes the port every cycle, so m2s_birsp_valid reaches no clock gate enable.
  // The second register gives the tracker clock gate one edge to open.
  logic [23:0] birsp_port_data;

  assign m2s_birsp_ready = clear_finished;

  always_ff @(posedge clk)
    if (!rst_n)
      birsp_arrived <= 1'b0;
    else
      birsp_arrived <= m2s_birsp_valid && m2s_birsp_ready;

  always_ff @(posedge clk)
    birsp_port_data <= m2s_birsp_data;

  always_ff @(posedge clk)
    if (!rst_n)
      birsp_valid <= 1'b0;
    else
      birsp_valid <= birsp_arrived;

  always_ff @(posedge clk)
    if (birsp_arrived)
      birsp_data <= birsp_port_data;

  // ASSERTIONS
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && $time > 0)
      assert (!(accept && skid_valid));
`endif

endmodule
