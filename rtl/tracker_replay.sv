// Replay and release offer, one in flight from the pick until its WR.
module tracker_replay
  import snoop_filter_pkg::*;
(
  input  logic                                           core_clk,
  input  logic                                           core_rst_n,

  input  logic [TRACKER_ENTRIES-1:0]                     entry_ready,
  input  logic [TRACKER_ENTRIES-1:0]                     entry_occupied,
  input  logic [TRACKER_ENTRIES-1:0][SLOT_BITS-1:0]      entry_head,
  input  logic [TRACKER_ENTRIES-1:0][ADDRESS_BITS-1:0]   entry_key,
  input  logic                                           entry_free,      // a victim of a replay could be tracked
  input  logic                                           done,            // the replay or release is in WR

  output logic                                           read_enable,
  output logic [SLOT_BITS-1:0]                           read_slot,
  input  logic [95:0]                                    read_data,
  output logic [SLOT_BITS-1:0]                           replay_slot,     // head slot of the replay
  output logic [TRACKER_ENTRIES-1:0]                     replay_select,
  output logic                                           active,

  output logic                                           replay_valid,
  output logic [1:0]                                     replay_kind,
  output logic [ENTRY_BITS-1:0]                          replay_entry,
  output logic [95:0]                                    replay_request,
  input  logic                                           replay_ready
);

  logic                           choosing;
  logic                           reading;
  logic                           flight;
  logic                           start;
  logic [TRACKER_ENTRIES-1:0]     pick_ready;
  logic                           pick_free;
  logic [TRACKER_ENTRIES-1:0]     above_pick;
  logic [TRACKER_ENTRIES-1:0]     after_last;      // entries above the last pick
  logic [2*TRACKER_ENTRIES-1:0]   turn_request;
  logic [2*TRACKER_ENTRIES-1:0]   turn_grant;
  logic [TRACKER_ENTRIES-1:0]     turn_first;
  logic [ENTRY_BITS-1:0]          chosen_entry;
  logic [SLOT_BITS-1:0]           chosen_head;
  logic                           chosen_occupied;
  logic [ADDRESS_BITS-1:0]        release_key;
  logic [95:0]                    release_request;

  // A replay can evict a victim, which needs a free entry, so an entry with a list is picked only while one
  // is free. A release needs no entry and must not wait behind such a replay: with every entry in use,
  // releases are the only way entries become free again.
  assign pick_ready = entry_ready & (entry_free ? '1 : ~entry_occupied);
  assign active = choosing || reading || replay_valid || flight;
  assign start = !active && pick_ready != '0;

  // PICK
  // Entries take turns: the search starts above the last pick and wraps to the lowest ready entry.
  // One pick serves both, over the ready entries above the last pick followed by all ready entries.
  assign turn_request = {pick_ready, pick_ready & after_last};

  tracker_lowest #(
    .WIDTH (2 * TRACKER_ENTRIES)
  ) u_turn_pick (
    .request (turn_request),
    .grant   (turn_grant)
  );

  assign turn_first = turn_grant[TRACKER_ENTRIES +: TRACKER_ENTRIES] | turn_grant[TRACKER_ENTRIES-1:0];

  // The pick is registered before its head is selected, so the register file pins are driven
  // through a short path from flops.
  always_ff @(posedge core_clk)
    if (!core_rst_n || start)
      replay_select <= core_rst_n ? turn_first : '0;

  always_ff @(posedge core_clk)
    if (start)
      pick_free <= entry_free;

  // The mask above the last pick is loaded in the cycle after the pick, which keeps it out of the pick
  // path. No pick starts in that cycle.
  always_comb
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      above_pick[index] = (replay_select & ((TRACKER_ENTRIES'(1) << index) - 1'b1)) != '0;

  always_ff @(posedge core_clk)
    if (!core_rst_n || choosing)
      after_last <= core_rst_n ? above_pick : '0;

  always_comb begin
    chosen_entry = '0;
    chosen_head = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      if (replay_select[index]) begin
        chosen_entry = chosen_entry | ENTRY_BITS'(index);
        chosen_head = chosen_head | entry_head[index];
      end
  end

  assign chosen_occupied = (replay_select & entry_occupied) != '0;
  assign read_enable = choosing && chosen_occupied;
  assign read_slot = chosen_head;

  always_ff @(posedge core_clk)
    if (choosing) begin
      replay_entry <= chosen_entry;
      replay_kind <= chosen_occupied ? KIND_REPLAY : KIND_RELEASE;
      replay_slot <= chosen_head;
    end

  // OFFER
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      choosing <= 1'b0;
      reading <= 1'b0;
    end
    else begin
      choosing <= start;
      reading <= choosing;
    end

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      replay_valid <= 1'b0;
    else if (reading)
      replay_valid <= 1'b1;
    else if (replay_ready)
      replay_valid <= 1'b0;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      flight <= 1'b0;
    else if (replay_valid && replay_ready)
      flight <= 1'b1;
    else if (done)
      flight <= 1'b0;

  // REQUEST
  always_comb begin
    release_key = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      if (replay_select[index])
        release_key = release_key | entry_key[index];
  end

  always_comb begin
    release_request = '0;
    release_request[REQ_ADDRESS_LSB +: ADDRESS_BITS] = {release_key[ADDRESS_BITS-1:2], low_bits_of(release_key[1:0], release_key[ADDRESS_BITS-1:2])};
  end

  always_ff @(posedge core_clk)
    if (reading)
      replay_request <= replay_kind == KIND_REPLAY ? read_data : release_request;

  // ASSERTIONS
  // An entry picked for a release can gain a list only from a new lookup, and new lookups leave the last
  // free entry to replays, so with no entry free none is in flight. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (core_rst_n && $time > 0)
      assert (!(choosing && chosen_occupied && !pick_free));
`endif

endmodule
