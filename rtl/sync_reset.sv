// Reset synchronizer: asynchronous assertion, release after two clock edges.
module sync_reset (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge reset_in_n)
    if (!reset_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end

  // Scan tests drive the reset straight from the pin.
  assign reset_out_n = test_mode ? reset_in_n : second;

endmodule
