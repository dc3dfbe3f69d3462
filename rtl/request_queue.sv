// Four-entry request queue, used for the bank queues and the result buffers.
module request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [95:0] push_request,
  input  logic        pop,
  output logic [95:0] head_request,
  output logic [2:0]  count,
  output logic        not_empty
);

  logic [95:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  // STORAGE
  always_ff @(posedge clk)
    if (push)
      entries[write_pointer] <= push_request;

  assign head_request = entries[read_pointer];

  // POINTERS AND COUNT
  always_ff @(posedge clk)
    if (!rst_n)
      write_pointer <= 2'd0;
    else if (push)
      write_pointer <= write_pointer + 2'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      read_pointer <= 2'd0;
    else if (pop)
      read_pointer <= read_pointer + 2'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      count <= 3'd0;
    else if (push != pop)
      count <= push ? count + 3'd1 : count - 3'd1;

  assign not_empty = count != 3'd0;

  // ASSERTIONS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(push && count == 3'd4 && !pop));
      assert (!(pop && !not_empty));
    end

endmodule
