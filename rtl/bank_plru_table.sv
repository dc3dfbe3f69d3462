// PLRU bits of the 256 sets of one bank, held in flops.
module bank_plru_table
  import snoop_filter_pkg::*;
(
  input  logic              core_clk,
  input  logic              write_enable,
  input  logic [7:0]        write_index,
  input  logic [WAYS-2:0]   write_bits,
  input  logic [7:0]        read_index,
  output logic [WAYS-2:0]   read_bits
);

  logic [WAYS-2:0] tree [SETS];

  for (genvar entry = 0; entry < SETS; entry++) begin : g_set
    always_ff @(posedge core_clk)
      if (write_enable && write_index == 8'(entry))
        tree[entry] <= write_bits;
  end

  assign read_bits = tree[read_index];

endmodule
