// Lowest set bit of a request vector as a one-hot grant.
module tracker_lowest #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The prefix OR doubles its span at each step, so the depth is log2(WIDTH) rather than WIDTH.
  always_comb begin
    logic [WIDTH-1:0] below;
    below = request << 1;
    for (int span = 1; span < WIDTH; span = span * 2)
      below = below | (below << span);
    grant = request & ~below;
  end

endmodule
