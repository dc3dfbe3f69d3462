// Replay list links, free slot map and request storage.
module tracker_lists
  import snoop_filter_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 take,
  input  logic [95:0]          take_request,
  output logic [SLOT_BITS-1:0] slot,            // free slot for the next take
  input  logic                 append,          // link behind an existing tail
  input  logic [SLOT_BITS-1:0] append_tail,
  input  logic                 give,
  input  logic [SLOT_BITS-1:0] give_slot,
  output logic [SLOT_BITS-1:0] give_next,

  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [95:0]          read_data,

  output logic [7:0]           free_slots
);

  logic [REPLAY_SLOTS-1:0]                slot_free;
  logic [REPLAY_SLOTS-1:0]                slot_current;
  logic [REPLAY_SLOTS-1:0]                slot_given;
  logic [REPLAY_SLOTS-1:0]                second_first;
  logic [SLOT_BITS-1:0]                   second;
  logic [REPLAY_SLOTS-1:0][SLOT_BITS-1:0] next_slot;

  // FREE SLOT MAP
  always_comb
    for (int index = 0; index < REPLAY_SLOTS; index++) begin
      slot_current[index] = slot == SLOT_BITS'(index);
      slot_given[index] = give && give_slot == SLOT_BITS'(index);
    end

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      slot_free <= '1;
    else if (take || give)
      slot_free <= (slot_free & ~(take ? slot_current : '0)) | slot_given;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      free_slots <= 8'(REPLAY_SLOTS);
    else if (take != give)
      free_slots <= take ? free_slots - 1'b1 : free_slots + 1'b1;

  // NEXT FREE SLOT
  // The slot for the next take is kept in a register, so the register file write address comes from a
  // flop. After a take it moves to the lowest other free slot, and a given slot below it replaces it.
  tracker_lowest #(
    .WIDTH (REPLAY_SLOTS)
  ) u_slot_pick (
    .request (slot_free & ~slot_current),
    .grant   (second_first)
  );

  always_comb begin
    second = '0;
    for (int index = 0; index < REPLAY_SLOTS; index++)
      if (second_first[index])
        second = second | SLOT_BITS'(index);
  end

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      slot <= '0;
    else if (take)
      slot <= second;
    else if (give && (free_slots == '0 || give_slot < slot))
      slot <= give_slot;

  // NEXT POINTERS
  always_ff @(posedge core_clk)
    for (int index = 0; index < REPLAY_SLOTS; index++)
      if (append && append_tail == SLOT_BITS'(index))
        next_slot[index] <= slot;

  assign give_next = next_slot[give_slot];

  // REQUEST STORAGE
  sram_replay u_sram (
    .core_clk     (core_clk),
    .write_enable (take),
    .write_slot   (slot),
    .write_data   (take_request),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_data    (read_data)
  );

  // ASSERTIONS
  always_ff @(posedge core_clk)
    if (core_rst_n) begin
      assert (free_slots == '0 || slot_free[slot]);
      assert (!(take && give));
    end

endmodule
