// Parity-check matrix of the Hsiao SECDED code over one tag set.
package bank_secded_pkg;

  import snoop_filter_pkg::SET_DATA_BITS;
  import snoop_filter_pkg::CHECK_BITS;

  localparam int TABLE_BITS = SET_DATA_BITS * CHECK_BITS;

  // Data columns are the odd-weight words of weight 3, then 5, then 7, in increasing value.
  // This keeps every row at 120 to 123 data bits, and the all-zero word stays a code word.
  function automatic logic [TABLE_BITS-1:0] secded_columns();
    logic [TABLE_BITS-1:0] columns;
    int count;
    int ones;
    columns = '0;
    count = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_BITS; value++) begin
        ones = 0;
        for (int position = 0; position < CHECK_BITS; position++)
          ones += (value >> position) & 1;
        if (ones == weight && count < SET_DATA_BITS) begin
          columns[count*CHECK_BITS +: CHECK_BITS] = value[CHECK_BITS-1:0];
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [TABLE_BITS-1:0] SECDED_COLUMNS = secded_columns();

  function automatic logic [CHECK_BITS-1:0] secded_column(input int position);
    return SECDED_COLUMNS[position*CHECK_BITS +: CHECK_BITS];
  endfunction

  function automatic logic [TABLE_BITS-1:0] secded_rows();
    logic [TABLE_BITS-1:0] rows;
    for (int row = 0; row < CHECK_BITS; row++)
      for (int position = 0; position < SET_DATA_BITS; position++)
        rows[row*SET_DATA_BITS + position] = SECDED_COLUMNS[position*CHECK_BITS + row];
    return rows;
  endfunction

  localparam logic [TABLE_BITS-1:0] SECDED_ROWS = secded_rows();

  function automatic logic [SET_DATA_BITS-1:0] secded_row(input int row);
    return SECDED_ROWS[row*SET_DATA_BITS +: SET_DATA_BITS];
  endfunction

endpackage
