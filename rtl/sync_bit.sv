// Two-flop synchronizer for a level from another clock domain.
module sync_bit (
  input  logic clk,
  input  logic level_in,
  output logic level_out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= level_in;
    level_out <= first;
  end

endmodule
