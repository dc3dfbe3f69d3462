// Check bits of one tag set.
module bank_secded_encode
  import snoop_filter_pkg::*;
  import bank_secded_pkg::*;
(
  input  logic [SET_DATA_BITS-1:0] data,
  output logic [CHECK_BITS-1:0]    check
);

  for (genvar row = 0; row < CHECK_BITS; row++) begin : g_row
    assign check[row] = ^(data & secded_row(row));
  end

endmodule
