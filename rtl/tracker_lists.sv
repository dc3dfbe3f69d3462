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

  logic [REPLAY_SLOTS-1:0]                slot_spare;      // free slots other than slot
  logic [REPLAY_SLOTS-1:0]                slot_current;
  logic [REPLAY_SLOTS-1:0]                slot_given;
  logic [REPLAY_SLOTS-1:0]                spare_first;
  logic [SLOT_BITS-1:0]                   second;
  logic [REPLAY_SLOTS-1:0]                spare_next;
  logic [REPLAY_SLOTS-1:0][SLOT_BITS-1:0] next_slot;

  // SPARE SLOT MAP
  // The map leaves out the slot for the next take, so the pick of the slot after it reads flops alone.
  // A given slot below the next one takes its place, and the next one returns to the map.
  always_comb
    for (int index = 0; index < REPLAY_SLOTS; index++) begin
      slot_current[index] = slot == SLOT_BITS'(index);
      slot_given[index] = give_slot == SLOT_BITS'(index);
    end

  always_comb
    if (take)
      spare_next = slot_spare & ~spare_first;
    else if (free_slots == '0)
      spare_next = slot_spare;
    else if (give_slot < slot)
      spare_next = slot_spare | slot_current;
    else
      spare_next = slot_spare | slot_given;

  always_ff @(posedge core_clk)
    if (!core_rst_n || take || give)
      slot_spare <= core_rst_n ? spare_next : ~REPLAY_SLOTS'(1);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      free_slots <= 8'(REPLAY_SLOTS);
    else if (take != give)
      free_slots <= take ? free_slots - 1'b1 : free_slots + 1'b1;

  // NEXT FREE SLOT
  // The slot for the next take is kept in a register, so the register file write address comes from a flop.
  tracker_lowest #(
    .WIDTH (REPLAY_SLOTS)
  ) u_slot_pick (
    .request (slot_spare),
    .grant   (spare_first)
  );

  always_comb begin
    second = '0;
    for (int index = 0; index < REPLAY_SLOTS; index++)
      if (spare_first[index])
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
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (core_rst_n && $time > 0) begin
      assert (!slot_spare[slot]);
      assert (!give || !slot_spare[give_slot]);
      assert (!(take && give));
    end
`endif

endmodule
