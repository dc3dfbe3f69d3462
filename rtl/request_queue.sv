// Request queue, used for the bank queues, the pass queues and the result buffers.
module request_queue #(
  parameter int DEPTH = 4,   // a power of two
  parameter int WIDTH = 96
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_request,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_request,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                       not_empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // STORAGE
  always_ff @(posedge clk)
    if (push)
      entries[write_pointer] <= push_request;

  assign head_request = entries[read_pointer];

  // POINTERS AND COUNT
  always_ff @(posedge clk)
    if (!rst_n)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      read_pointer <= '0;
    else if (pop)
      read_pointer <= read_pointer + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      count <= '0;
    else if (push != pop)
      count <= push ? count + 1'b1 : count - 1'b1;

  assign not_empty = count != '0;

  // ASSERTIONS
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && $time > 0) begin
      assert (!(push && count == COUNT_BITS'(DEPTH) && !pop));
      assert (!(pop && !not_empty));
    end
`endif

endmodule
