// Register port handshake on reg_clk, carrying each access to the core half by a level pair.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  output logic        request_level,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  // States are idle (both flops low), request (request_level) and done (csr_ack).
  logic ack_seen;
  logic start;
  logic finish;
  logic release_ack;

  sync_bit u_ack_sync (
    .clk       (reg_clk),
    .level_in  (ack_level),
    .level_out (ack_seen)
  );

  // HANDSHAKE
  assign start = csr_req && !request_level && !csr_ack && !ack_seen;
  assign finish = request_level && ack_seen;
  assign release_ack = csr_ack && !csr_req;

  always_ff @(posedge reg_clk)
    if (!reg_rst_n)
      request_level <= 1'b0;
    else if (start || finish)
      request_level <= start;

  always_ff @(posedge reg_clk)
    if (!reg_rst_n)
      csr_ack <= 1'b0;
    else if (finish || release_ack)
      csr_ack <= finish;

  // HOLDING AND READ DATA REGISTERS
  always_ff @(posedge reg_clk)
    if (start) begin
      request_write <= csr_write;
      request_address <= csr_addr;
      request_wdata <= csr_wdata;
    end

  // The core half holds its read data from its acknowledge until the next request.
  always_ff @(posedge reg_clk)
    if (finish)
      csr_rdata <= read_data;

  // The error flag is reset with the handshake, so that no control output is unknown before the first access.
  always_ff @(posedge reg_clk)
    if (!reg_rst_n)
      csr_error <= 1'b0;
    else if (finish)
      csr_error <= read_error;

endmodule
