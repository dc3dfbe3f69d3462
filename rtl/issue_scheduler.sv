// Issue scheduler: replay holding register, credit checks, queue pick and the issue register.
module issue_scheduler
  import snoop_filter_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            queue_valid,
  input  logic [3:0][95:0]      queue_head,
  input  logic [3:0]            queue_push,
  output logic [3:0]            queue_pop,

  input  logic [3:0]            pass_valid,
  input  logic [3:0][95:0]      pass_head,
  input  logic [3:0][2:0]       pass_order,            // bank queue writes before the pass head
  input  logic [3:0]            pass_push,
  output logic [3:0]            pass_pop,

  input  logic                  replay_valid,
  input  logic [1:0]            replay_kind,
  input  logic [ENTRY_BITS-1:0] replay_entry,
  input  logic [95:0]           replay_request,
  output logic                  replay_ready,
  output logic                  holding_valid,

  input  logic [ENTRY_BITS-1:0] free_entries,
  input  logic [7:0]            free_slots,
  input  logic [3:0][2:0]       result_count,

  output logic [3:0]            lookup_valid,          // one flop per bank
  output logic                  tracker_lookup_valid,
  output logic [1:0]            lookup_kind,
  output logic [95:0]           lookup_request,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [1:0]            lookup_bank,

  output logic [3:0]            bank_active,           // issued to the bank in this cycle or the three before
  output logic                  lookups_in_flight
);

  // REPLAY HOLDING REGISTER
  logic [1:0]            holding_kind;
  logic [ENTRY_BITS-1:0] holding_entry;
  logic [95:0]           holding_request;
  logic [1:0]            holding_bank;
  logic                  replay_take;
  logic                  replay_issue;

  assign replay_take = replay_valid && replay_ready;

  always_ff @(posedge clk)
    if (!rst_n)
      holding_valid <= 1'b0;
    else if (replay_take || replay_issue)
      holding_valid <= replay_take;

  always_ff @(posedge clk)
    if (!rst_n)
      replay_ready <= 1'b1;
    else if (replay_take || replay_issue)
      replay_ready <= replay_issue;

  always_ff @(posedge clk)
    if (replay_take) begin
      holding_kind <= replay_kind;
      holding_entry <= replay_entry;
      holding_request <= replay_request;
      holding_bank <= bank_of(replay_request[ADDRESS_BITS-1:0]);
    end

  // ISSUE HISTORY
  logic [3:0] issued_two;     // per bank, issued two cycles ago
  logic [3:0] issued_three;
  logic [3:0] issued_four;

  always_ff @(posedge clk)
    if (!rst_n) begin
      issued_two <= 4'd0;
      issued_three <= 4'd0;
      issued_four <= 4'd0;
    end else begin
      issued_two <= lookup_valid;
      issued_three <= issued_two;
      issued_four <= issued_three;
    end

  // CREDITS
  // The tracker credits are registered one cycle ahead to keep the compares off the issue path.
  // The counts they use are then a cycle old, which only errs on the safe side because the
  // lookups issued in the last five cycles are subtracted.
  logic [2:0] recent;
  logic       entries_new;
  logic       entries_replay;
  logic       slots_new;
  logic [3:0] results_new;
  logic [3:0] results_replay;
  logic [3:0] bank_open;
  logic [3:0] issue;

  assign recent = 3'(tracker_lookup_valid) + 3'(|issued_two) + 3'(|issued_three) + 3'(|issued_four);

  always_ff @(posedge clk)
    if (!rst_n) begin
      entries_new <= 1'b0;
      entries_replay <= 1'b0;
      slots_new <= 1'b0;
    end else if (|issue) begin
      entries_new <= free_entries > ENTRY_BITS'(recent) + ENTRY_BITS'(2);
      entries_replay <= free_entries > ENTRY_BITS'(recent) + ENTRY_BITS'(1);
      slots_new <= free_slots > 8'(recent) + 8'd1;
    end else begin
      entries_new <= free_entries > ENTRY_BITS'(recent) + ENTRY_BITS'(1);
      entries_replay <= free_entries > ENTRY_BITS'(recent);
      slots_new <= free_slots > 8'(recent);
    end

  // A bank that may issue has nothing in flight one or three cycles back, so only its lookups
  // from two and four cycles back are missing from its result count.
  always_comb
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_open[bank] = !lookup_valid[bank] && !issued_three[bank];
      results_new[bank] = result_count[bank] + 3'(issued_two[bank]) + 3'(issued_four[bank]) <= 3'(RESULT_DEPTH - 2);
      results_replay[bank] = result_count[bank] + 3'(issued_two[bank]) + 3'(issued_four[bank]) <= 3'(RESULT_DEPTH - 1);
    end

  // BANK PICK
  // A bank queue head needs tracker credits. A pass queue head needs only the bank and its result
  // slot, so it goes past new requests of its bank that wait for an entry or a replay slot. When both
  // heads can issue, the one that arrived first goes.
  logic [3:0]      queue_ready;
  logic [3:0]      pass_ready;
  logic [3:0]      pass_first;
  logic [3:0][2:0] bank_pops;

  always_ff @(posedge clk)
    for (int bank = 0; bank < BANKS; bank++)
      if (!rst_n)
        bank_pops[bank] <= 3'd0;
      else if (queue_pop[bank])
        bank_pops[bank] <= bank_pops[bank] + 3'd1;

  // A release changes only its set's Pending way and frees its entry. It sends no result and allocates no
  // entry, so it needs neither credit, and it must go while every entry is in use.
  logic holding_release;

  assign holding_release = holding_kind == KIND_RELEASE;
  assign replay_issue = holding_valid && bank_open[holding_bank] && (holding_release || (results_replay[holding_bank] && entries_replay));
  assign queue_ready = queue_valid & bank_open & results_new & {4{entries_new && slots_new && !replay_issue}};
  assign pass_ready = pass_valid & bank_open & results_new & {4{!replay_issue}};

  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      pass_first[bank] = pass_ready[bank] && (!queue_ready[bank] || pass_order[bank] == bank_pops[bank]);

  // SELECTION
  // The two queues of a bank take one turn among the banks. Among banks, the one whose waiting head
  // has waited longest goes first.
  logic [3:0] candidates;
  logic [3:0] bank_pick;
  logic [3:0] bank_valid;
  logic [3:0] bank_push;
  logic [3:0] head_older [4];   // [i][j]: the head of bank i has waited longer than the head of bank j
  logic [3:0] renew;

  assign candidates = queue_ready | pass_ready;

  always_comb
    for (int bank = 0; bank < BANKS; bank++)
      bank_pick[bank] = candidates[bank] && !(|(candidates & ~head_older[bank] & ~(4'b0001 << bank)));

  assign queue_pop = bank_pick & ~pass_first;
  assign pass_pop = bank_pick & pass_first;

  // HEAD AGES
  // A bank gets a new head when it issues or when a request is written into its empty queues. An
  // issued bank's next head arrived before any request written in the same cycle, so it counts as older.
  assign bank_valid = queue_valid | pass_valid;
  assign bank_push = queue_push | pass_push;
  assign renew = bank_pick | (bank_push & ~bank_valid);

  for (genvar first = 0; first < BANKS; first++) begin : g_age_row
    for (genvar second = 0; second < BANKS; second++) begin : g_age_column
      if (first < second) begin : g_pair
        logic older;

        always_ff @(posedge clk)
          if (renew[first] || renew[second])
            older <= renew[second] && (!renew[first] || bank_pick[first]);

        assign head_older[first][second] = older;
        assign head_older[second][first] = !older;
      end else if (first == second) begin : g_self
        assign head_older[first][second] = 1'b0;
      end
    end
  end

  // ISSUE REGISTER
  logic [95:0] issue_request;

  assign issue = bank_pick | ({4{replay_issue}} & (4'b0001 << holding_bank));

  always_comb begin
    issue_request = replay_issue ? holding_request : 96'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      issue_request = issue_request | ({96{queue_pop[bank]}} & queue_head[bank]);
      issue_request = issue_request | ({96{pass_pop[bank]}} & pass_head[bank]);
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      lookup_valid <= 4'd0;
      tracker_lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue;
      tracker_lookup_valid <= |issue;
    end

  always_ff @(posedge clk)
    if (|issue) begin
      lookup_kind <= replay_issue ? holding_kind : KIND_NEW;
      lookup_request <= issue_request;
      lookup_entry <= holding_entry;
      lookup_bank <= {issue[2] || issue[3], issue[1] || issue[3]};
    end

  // CLOCK ENABLE TERMS
  assign bank_active = issue | lookup_valid | issued_two | issued_three;
  assign lookups_in_flight = tracker_lookup_valid || |issued_two || |issued_three || |issued_four;

  // ASSERTIONS
  logic [3:0] replay_history;   // replay or release issued one to four cycles ago

  always_ff @(posedge clk)
    if (!rst_n)
      replay_history <= 4'd0;
    else
      replay_history <= {replay_history[2:0], replay_issue};

  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && $time > 0) begin
      assert (!(replay_issue && |replay_history));
      assert ((issue & (issue - 4'd1)) == 4'd0);
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!pass_valid[bank] || 3'(pass_order[bank] - bank_pops[bank]) <= 3'(QUEUE_DEPTH));
        assert (!(queue_pop[bank] && pass_valid[bank] && pass_order[bank] == bank_pops[bank]));
      end
    end
`endif

endmodule
