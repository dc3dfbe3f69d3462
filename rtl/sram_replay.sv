// Replay slot storage in two 128 x 64 register files side by side.
module sram_replay
  import snoop_filter_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [95:0]          write_data,
  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [95:0]          read_data
);

  logic [31:0] unused_data;   // upper half of the high macro is never written

  fakeregfile_128x64 u_regfile_low (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_128x64 u_regfile_high (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_slot),
    .waddr_in  (write_slot),
    .wdata_in  ({32'b0, write_data[95:64]}),
    .wmask_in  ({{32{1'b0}}, {32{1'b1}}}),
    .rdata_out ({unused_data, read_data[95:64]})
  );

endmodule
