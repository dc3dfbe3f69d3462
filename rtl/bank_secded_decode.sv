// Syndrome check and single-bit correction of one tag set.
module bank_secded_decode
  import snoop_filter_pkg::*;
  import bank_secded_pkg::*;
(
  input  logic [CODE_BITS-1:0]     code,
  output logic [SET_DATA_BITS-1:0] data,
  output logic                     corrected,
  output logic                     uncorrectable
);

  logic [CHECK_BITS-1:0] expected;
  logic [CHECK_BITS-1:0] syndrome;

  bank_secded_encode u_encode (
    .data  (code[SET_DATA_BITS-1:0]),
    .check (expected)
  );

  assign syndrome = expected ^ code[CODE_BITS-1:SET_DATA_BITS];

  // CORRECTION
  for (genvar position = 0; position < SET_DATA_BITS; position++) begin : g_bit
    assign data[position] = code[position] ^ (syndrome == secded_column(position));
  end

  // Every column has odd weight, so one flipped bit gives an odd syndrome and two give an even one.
  assign corrected = ^syndrome;
  assign uncorrectable = syndrome != '0 && !corrected;

endmodule
