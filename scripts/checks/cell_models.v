// Behavioural models of the ASAP7 clock gate and tag SRAM for the own benches.

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg open;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      open = ENA | SE;
    else if (CLK !== 1'b1)
      open = 1'bx;

  assign GCLK = CLK & open;

endmodule

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  integer    row;

  // An unknown enable or address spoils the array and the read data, as the kit's model does.
  always @(posedge clk)
    if ((ce_in !== 1'b0 && ce_in !== 1'b1) || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (row = 0; row < 256; row = row + 1)
        memory[row] <= 64'bx;
      rd_out <= 64'bx;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end

endmodule
