// Conflict tracker partition: line address CAM, snoop collection and replay lists.
module conflict_tracker
  import snoop_filter_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,

  input  logic [HOSTS-1:0]           host_present,

  input  logic                       lookup_valid,
  input  logic [1:0]                 lookup_kind,
  input  logic [ENTRY_BITS-1:0]      lookup_entry,
  input  logic [1:0]                 lookup_bank,
  input  logic [95:0]                lookup_request,
  output logic                       track_match,
  output logic                       track_grant,

  input  logic                       result_valid,
  input  logic                       result_arm,
  input  logic                       result_setwait,
  input  logic [HOSTS-1:0]           result_hosts,
  input  logic                       result_victim,
  input  logic [31:0]                result_victim_address,
  input  logic [HOSTS-1:0]           result_victim_hosts,
  input  logic                       result_ecc_uncorrectable,

  output logic                       replay_valid,
  output logic [1:0]                 replay_kind,
  output logic [ENTRY_BITS-1:0]      replay_entry,
  output logic [95:0]                replay_request,
  input  logic                       replay_ready,

  output logic                       bisnp_valid,
  output logic [63:0]                bisnp_data,
  input  logic                       bisnp_ready,

  input  logic                       birsp_valid,
  input  logic [23:0]                birsp_data,
  output logic                       birsp_unexpected,

  output logic [ENTRY_BITS-1:0]      free_entries,
  output logic [7:0]                 free_slots,
  output logic                       busy
);

  // RESET REGISTER
  // The reset comes from the top late in the cycle and reaches every entry, so it is registered once
  // here. The tracker leaves reset one cycle after the rest of the core. The register is cleared
  // asynchronously, so the tracker is in reset from the moment core_rst_n falls and never runs one edge
  // on the state it powered up with. It is the tracker's only flop without a scan twin.
  logic rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      rst_n <= 1'b0;
    else
      rst_n <= 1'b1;

  // Each CAM key is A[33:2] above the bank number, which fixes A[1:0] and puts the set in bits [9:2].
  localparam int KEY_BITS = ADDRESS_BITS;

  logic                                           tm_valid;
  logic [1:0]                                     tm_kind;
  logic [1:0]                                     tm_bank;
  logic [95:0]                                    tm_request;
  logic [KEY_BITS-1:0]                            tm_key;
  request_class_t                                 tm_class;
  logic                                           tm_linkable;
  logic                                           tm_release;

  logic                                           de_valid;
  logic [1:0]                                     de_kind;
  logic [1:0]                                     de_bank;
  logic [95:0]                                    de_request;
  logic [TRACKER_ENTRIES-1:0]                     de_match;

  logic                                           wr_valid;
  logic [1:0]                                     wr_kind;
  logic [1:0]                                     wr_bank;
  logic [95:0]                                    wr_request;
  logic [TRACKER_ENTRIES-1:0]                     wr_match;
  logic                                           wr_linked;
  logic                                           wr_granted;
  logic [KEY_BITS-1:0]                            wr_key;
  logic [KEY_BITS-1:0]                            victim_key;

  logic                                           wr_new;
  logic                                           wr_replay;
  logic                                           arm;
  logic                                           allocate_new;
  logic                                           allocate_victim;
  logic                                           allocate;
  logic                                           rearm;
  logic                                           pop;
  logic [KEY_BITS-1:0]                            allocate_key;
  logic [HOSTS-1:0]                               arm_hosts;
  logic                                           bypass;

  logic [TRACKER_ENTRIES-1:0]                     allocate_select;
  logic [ENTRY_BITS-1:0]                          allocate_entry;
  logic [TRACKER_ENTRIES-1:0]                     release_select;
  logic [TRACKER_ENTRIES-1:0]                     tm_hit;
  logic [TRACKER_ENTRIES-1:0]                     match;
  logic [TRACKER_ENTRIES-1:0]                     quiet_select;
  logic [TRACKER_ENTRIES-1:0]                     quiet_free;
  logic                                           quiet_freed;

  logic [TRACKER_ENTRIES-1:0]                     entry_valid;
  logic [TRACKER_ENTRIES-1:0]                     entry_hit;
  logic [TRACKER_ENTRIES-1:0][KEY_BITS-1:0]       entry_key;
  logic [TRACKER_ENTRIES-1:0][GENERATION_BITS-1:0] entry_generation;
  logic [TRACKER_ENTRIES-1:0][HOSTS-1:0]          entry_unsent;
  logic [TRACKER_ENTRIES-1:0][SLOT_BITS-1:0]      entry_head;
  logic [TRACKER_ENTRIES-1:0][SLOT_BITS-1:0]      entry_tail;
  logic [TRACKER_ENTRIES-1:0]                     entry_occupied;
  logic [TRACKER_ENTRIES-1:0]                     entry_quiet;
  logic [TRACKER_ENTRIES-1:0]                     entry_ready;
  logic [TRACKER_ENTRIES-1:0]                     response_accept;

  logic [SLOT_BITS-1:0]                           slot;
  logic                                           append;
  logic [SLOT_BITS-1:0]                           append_tail;
  logic [SLOT_BITS-1:0]                           pop_head;

  logic [TRACKER_ENTRIES-1:0]                     sent_select;
  logic [HOSTS-1:0]                               sent_host;
  logic [TRACKER_ENTRIES-1:0]                     response_select;
  logic [GENERATION_BITS-1:0]                     response_generation;
  logic [HOSTS-1:0]                               response_host;

  logic                                           read_enable;
  logic [SLOT_BITS-1:0]                           read_slot;
  logic [95:0]                                    read_data;
  logic [SLOT_BITS-1:0]                           replay_slot;
  logic [TRACKER_ENTRIES-1:0]                     replay_select;
  logic                                           replay_active;

  assign scan_out = '0;

  // TM STAGE
  always_ff @(posedge core_clk)
    if (!rst_n)
      tm_valid <= 1'b0;
    else
      tm_valid <= lookup_valid;

  always_ff @(posedge core_clk)
    if (lookup_valid) begin
      tm_kind <= lookup_kind;
      tm_bank <= lookup_bank;
      tm_request <= lookup_request;
    end

  assign tm_key = {tm_request[ADDRESS_BITS-1:2], tm_bank};
  assign tm_class = request_class(tm_request);
  assign tm_linkable = tm_valid && tm_kind == KIND_NEW && tm_class != CLASS_PASS && tm_class != CLASS_ERROR;
  assign tm_release = tm_valid && tm_kind == KIND_RELEASE;

  // CAM MATCH
  // The allocation written by WR in this cycle is compared too, because the lookup two issues ahead on the
  // same bank allocates there. An entry released in this cycle does not match.
  assign wr_key = {wr_request[ADDRESS_BITS-1:2], wr_bank};
  assign victim_key = {result_victim_address, wr_bank};
  assign bypass = (allocate_new && tm_key == wr_key) || (allocate_victim && tm_key == victim_key);
  assign release_select = wr_granted ? replay_select : '0;
  assign tm_hit = tm_linkable ? entry_hit : '0;
  assign match = (tm_hit & ~release_select) | (tm_linkable && bypass ? allocate_select : '0);

  // VERDICT AND DE STAGE
  // A release checks only WR for a matched lookup, since the bank issue rules keep any lookup of the same
  // line out of DE while the release is in TM.
  always_ff @(posedge core_clk)
    if (!rst_n) begin
      track_match <= 1'b0;
      track_grant <= 1'b0;
    end
    else begin
      track_match <= (tm_hit & ~release_select) != '0 || (tm_linkable && bypass);
      track_grant <= tm_release && (replay_select & (entry_occupied | wr_match)) == '0;
    end

  always_ff @(posedge core_clk)
    if (!rst_n)
      de_valid <= 1'b0;
    else
      de_valid <= tm_valid;

  always_ff @(posedge core_clk)
    if (tm_valid) begin
      de_kind <= tm_kind;
      de_bank <= tm_bank;
      de_request <= tm_request;
    end

  always_ff @(posedge core_clk)
    if (!rst_n || tm_valid || de_valid)
      de_match <= rst_n ? match : '0;

  // WR STAGE
  always_ff @(posedge core_clk)
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_linked <= 1'b0;
      wr_granted <= 1'b0;
    end
    else begin
      wr_valid <= de_valid;
      wr_linked <= track_match;
      wr_granted <= track_grant;
    end

  always_ff @(posedge core_clk)
    if (de_valid) begin
      wr_kind <= de_kind;
      wr_bank <= de_bank;
      wr_request <= de_request;
    end

  always_ff @(posedge core_clk)
    if (!rst_n || de_valid || wr_valid)
      wr_match <= rst_n ? de_match : '0;

  // WR ACTIONS
  // A lookup with an uncorrectable set changes no entry, whatever else the bank reports.
  assign wr_new = wr_valid && wr_kind == KIND_NEW;
  assign wr_replay = wr_valid && wr_kind == KIND_REPLAY;
  assign arm = result_arm && !result_ecc_uncorrectable;
  assign allocate_new = wr_new && arm;
  assign allocate_victim = result_victim && !result_ecc_uncorrectable;
  assign allocate = allocate_new || allocate_victim;
  assign rearm = wr_replay && arm;
  assign pop = wr_replay && !arm;

  assign allocate_key = result_victim ? victim_key : wr_key;
  assign arm_hosts = (result_victim ? result_victim_hosts : result_hosts) & host_present;

  // ENTRY CHOICE
  tracker_lowest #(
    .WIDTH (TRACKER_ENTRIES)
  ) u_allocate_pick (
    .request (~entry_valid),
    .grant   (allocate_select)
  );

  always_comb begin
    allocate_entry = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      if (allocate_select[index])
        allocate_entry = allocate_entry | ENTRY_BITS'(index);
  end

  // QUIET FREE
  // The candidate is picked without the TM match to keep the CAM path short. A candidate that the TM
  // lookup matches stays, because that lookup is linked into it.
  tracker_lowest #(
    .WIDTH (TRACKER_ENTRIES)
  ) u_quiet_pick (
    .request (entry_quiet & ~de_match & ~wr_match),
    .grant   (quiet_select)
  );

  assign quiet_free = quiet_select & ~tm_hit;

  // The counter takes a quiet free one cycle late, which keeps the CAM out of its path and only
  // understates the free entries for that cycle.
  always_ff @(posedge core_clk)
    if (!rst_n)
      quiet_freed <= 1'b0;
    else
      quiet_freed <= quiet_free != '0;

  // ENTRIES
  for (genvar index = 0; index < TRACKER_ENTRIES; index++) begin : entries
    tracker_entry u_entry (
      .core_clk            (core_clk),
      .core_rst_n          (rst_n),
      .lookup_key          (tm_key),
      .hit                 (entry_hit[index]),
      .allocate            (allocate && allocate_select[index]),
      .rearm               (rearm && replay_select[index]),
      .allocate_key        (allocate_key),
      .allocate_listed     (allocate_new),
      .arm_hosts           (arm_hosts),
      .arm_set_wait        (result_setwait),
      .link                (wr_linked && wr_match[index]),
      .pop                 (pop && replay_select[index]),
      .slot                (slot),
      .pop_head            (pop_head),
      .free                (release_select[index] || quiet_free[index]),
      .wake                (wr_granted),
      .wake_key            (wr_key[9:0]),
      .response_select     (response_select[index]),
      .response_generation (response_generation),
      .response_host       (response_host),
      .response_accept     (response_accept[index]),
      .sent                (sent_select[index]),
      .sent_host           (sent_host),
      .valid               (entry_valid[index]),
      .key                 (entry_key[index]),
      .generation          (entry_generation[index]),
      .unsent              (entry_unsent[index]),
      .head                (entry_head[index]),
      .tail                (entry_tail[index]),
      .occupied            (entry_occupied[index]),
      .quiet               (entry_quiet[index]),
      .ready               (entry_ready[index])
    );
  end

  // REPLAY LISTS
  always_comb begin
    append_tail = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      if (wr_match[index])
        append_tail = append_tail | entry_tail[index];
  end

  assign append = wr_linked && (wr_match & entry_occupied) != '0;

  tracker_lists u_lists (
    .core_clk     (core_clk),
    .core_rst_n   (rst_n),
    .take         (wr_linked || allocate_new),
    .take_request (wr_request),
    .slot         (slot),
    .append       (append),
    .append_tail  (append_tail),
    .give         (pop),
    .give_slot    (replay_slot),
    .give_next    (pop_head),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_data    (read_data),
    .free_slots   (free_slots)
  );

  // SNOOPS
  tracker_snoop u_snoop (
    .core_clk            (core_clk),
    .core_rst_n          (rst_n),
    .push                ((allocate || rearm) && arm_hosts != '0),
    .push_entry          (allocate ? allocate_entry : replay_entry),
    .entry_unsent        (entry_unsent),
    .entry_generation    (entry_generation),
    .entry_key           (entry_key),
    .sent_select         (sent_select),
    .sent_host           (sent_host),
    .bisnp_valid         (bisnp_valid),
    .bisnp_data          (bisnp_data),
    .bisnp_ready         (bisnp_ready),
    .birsp_valid         (birsp_valid),
    .birsp_data          (birsp_data),
    .response_select     (response_select),
    .response_generation (response_generation),
    .response_host       (response_host),
    .response_accept     (response_accept),
    .birsp_unexpected    (birsp_unexpected)
  );

  // REPLAYS
  tracker_replay u_replay (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .entry_ready    (entry_ready),
    .entry_occupied (entry_occupied),
    .entry_head     (entry_head),
    .entry_key      (entry_key),
    .entry_free     (free_entries != '0),
    .done           (wr_valid && wr_kind != KIND_NEW),
    .read_enable    (read_enable),
    .read_slot      (read_slot),
    .read_data      (read_data),
    .replay_slot    (replay_slot),
    .replay_select  (replay_select),
    .active         (replay_active),
    .replay_valid   (replay_valid),
    .replay_kind    (replay_kind),
    .replay_entry   (replay_entry),
    .replay_request (replay_request),
    .replay_ready   (replay_ready)
  );

  // COUNTERS
  always_ff @(posedge core_clk)
    if (!rst_n)
      free_entries <= ENTRY_BITS'(TRACKER_ENTRIES);
    else if (allocate || wr_granted || quiet_freed)
      free_entries <= free_entries - ENTRY_BITS'(allocate) + ENTRY_BITS'(wr_granted) + ENTRY_BITS'(quiet_freed);

  // Queued snoops and offered replays always belong to a valid entry, so they need no term of their own.
  always_ff @(posedge core_clk)
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= entry_valid != '0 || tm_valid || de_valid || wr_valid;

  // ASSERTIONS
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (rst_n && $time > 0) begin
      assert (result_valid == wr_valid);
      assert (!(lookup_valid && lookup_kind != KIND_NEW) || lookup_entry == replay_entry);
      assert ((match & (match - 1'b1)) == '0);
      assert (!(allocate_new && allocate_victim));
      assert (!(rearm && allocate_victim));
      assert (!result_setwait || result_arm);
      assert (!tm_release || (replay_select & de_match) == '0);
      assert (!allocate || allocate_select != '0);
      assert (!(wr_linked || allocate_new) || free_slots != '0);
      assert (!replay_active || (replay_select & entry_ready) != '0);
      assert (!(read_enable && (wr_linked || allocate_new)) || read_slot != slot);
    end
`endif

endmodule
