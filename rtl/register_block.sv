// Core half of the register port: control and status registers, event counters and accesses.
module register_block
  import snoop_filter_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  port_ready,            // the reg_clk half has left its reset
  input  logic                  request_seen,          // synchronized request level
  input  logic                  request_write,
  input  logic [7:0]            request_address,
  input  logic [31:0]           request_wdata,
  output logic                  ack_level,
  output logic [31:0]           read_data,
  output logic                  read_error,

  input  logic                  clear_finished,
  input  logic [7:0]            credits,
  input  logic [ENTRY_BITS-1:0] free_entries,
  input  logic [7:0]            free_slots,

  input  logic                  request_accepted,
  input  logic                  lookup_hit,
  input  logic                  lookup_miss,
  input  logic                  lookup_victim,
  input  logic                  bisnp_sent,
  input  logic                  lookup_blocked,
  input  logic                  lookup_ecc_corrected,
  input  logic                  lookup_ecc_uncorrectable,
  input  logic                  birsp_unexpected,
  input  logic                  lookup_error,

  output logic [HOSTS-1:0]      host_present,
  input  logic [BANKS-1:0]      ecc_injected,
  output logic [BANKS-1:0]      ecc_inject,
  output logic                  ecc_inject_double,
  output logic [7:0]            ecc_inject_first,
  output logic [7:0]            ecc_inject_second
);

  localparam int COUNTERS = 10;
  localparam logic [5:0] WORD_CONTROL = 6'h00;
  localparam logic [5:0] WORD_STATUS = 6'h01;
  localparam logic [5:0] WORD_OCCUPANCY = 6'h02;
  localparam logic [5:0] WORD_ECC_INJECT = 6'h03;
  localparam logic [5:0] WORD_CONFIG = 6'h04;
  localparam logic [5:0] WORD_FIRST_COUNTER = 6'h08;

  // ACCESS HANDSHAKE
  logic access;
  logic access_done;

  // The acknowledge level is reset with the reg_clk half and not by a core reset, so an access acknowledged
  // before a core reset completes its handshake and is not performed again. A request level seen before the
  // reg_clk half has been reset is a power-up value and starts no access.
  assign access = rst_n && port_ready && request_seen && !ack_level;
  assign access_done = !request_seen && ack_level;

  always_ff @(posedge clk)
    if (!port_ready)
      ack_level <= 1'b0;
    else if (access || access_done)
      ack_level <= access;

  // ADDRESS DECODE
  logic [5:0]  word;
  logic [3:0]  counter_index;
  logic        is_counter;
  logic        mapped;
  logic        writable;
  logic        error;
  logic [31:0] selected;

  assign word = request_address[7:2];
  assign counter_index = 4'(word - WORD_FIRST_COUNTER);
  assign is_counter = word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 6'(COUNTERS);
  assign mapped = word <= WORD_CONFIG || is_counter;
  assign writable = word == WORD_CONTROL || word == WORD_ECC_INJECT;
  assign error = request_address[1:0] != 2'b00 || !mapped || (request_write && !writable);

  // CONTROL
  logic write_control;

  assign write_control = access && request_write && !error && word == WORD_CONTROL;

  always_ff @(posedge clk)
    if (!rst_n)
      host_present <= 4'hF;
    else if (write_control)
      host_present <= request_wdata[3:0];

  // ECC INJECTION
  logic       write_ecc;
  logic       ecc_armed;
  logic [1:0] ecc_bank;

  assign write_ecc = access && request_write && !error && word == WORD_ECC_INJECT;

  always_ff @(posedge clk)
    if (!rst_n)
      ecc_armed <= 1'b0;
    else if (write_ecc || ecc_injected[ecc_bank])
      ecc_armed <= write_ecc && request_wdata[0];

  always_ff @(posedge clk)
    if (!rst_n) begin
      ecc_bank <= 2'd0;
      ecc_inject_double <= 1'b0;
      ecc_inject_first <= 8'd0;
      ecc_inject_second <= 8'd0;
    end else if (write_ecc) begin
      ecc_bank <= request_wdata[2:1];
      ecc_inject_double <= request_wdata[3];
      ecc_inject_first <= request_wdata[11:4];
      ecc_inject_second <= request_wdata[19:12];
    end

  assign ecc_inject = {4{ecc_armed}} & (4'b0001 << ecc_bank);

  // OCCUPANCY
  logic [ENTRY_BITS-1:0] entries_used;
  logic [ENTRY_BITS-1:0] entries_peak;     // highest count before this cycle
  logic [ENTRY_BITS-1:0] entries_highest;
  logic [7:0]            slots_used;

  assign entries_used = ENTRY_BITS'(TRACKER_ENTRIES) - free_entries;
  assign entries_highest = entries_used > entries_peak ? entries_used : entries_peak;
  assign slots_used = 8'(REPLAY_SLOTS) - free_slots;

  always_ff @(posedge clk)
    if (!rst_n)
      entries_peak <= '0;
    else if (entries_used > entries_peak)
      entries_peak <= entries_used;

  // EVENT COUNTERS
  logic [COUNTERS-1:0] events;
  logic [31:0]         counters [COUNTERS];

  assign events = {lookup_error, birsp_unexpected, lookup_ecc_uncorrectable, lookup_ecc_corrected,
                   lookup_blocked, bisnp_sent, lookup_victim, lookup_miss, lookup_hit, request_accepted};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk)
      if (!rst_n)
        counters[index] <= 32'd0;
      else if (events[index])
        counters[index] <= counters[index] + 32'd1;
  end

  // READ DATA
  always_comb begin
    selected = 32'd0;
    case (word)
      WORD_CONTROL: selected[3:0] = host_present;
      WORD_STATUS: begin
        selected[0] = clear_finished;
        selected[15:8] = credits;
      end
      WORD_OCCUPANCY: begin
        selected[ENTRY_BITS-1:0] = entries_used;
        selected[8+:ENTRY_BITS] = entries_highest;
        selected[23:16] = slots_used;
      end
      WORD_ECC_INJECT: selected[19:0] = {ecc_inject_second, ecc_inject_first, ecc_inject_double, ecc_bank, ecc_armed};
      WORD_CONFIG: selected[15:0] = {8'(REPLAY_SLOTS), 8'(TRACKER_ENTRIES)};
      default:
        if (is_counter)
          selected = counters[counter_index];
    endcase
  end

  always_ff @(posedge clk)
    if (access) begin
      read_data <= error ? 32'd0 : selected;
      read_error <= error;
    end

endmodule
