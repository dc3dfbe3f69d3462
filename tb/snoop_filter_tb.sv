`timescale 1ns/1ps

module snoop_filter_tb;

  import snoop_filter_model_pkg::*;

  // REQUEST KINDS
  localparam int READ_EXCLUSIVE = 0;
  localparam int READ_SHARED = 1;
  localparam int READ_DATA = 2;
  localparam int INVALIDATE = 3;
  localparam int READ_UNCACHED = 4;
  localparam int CLEAN_EVICT = 5;
  localparam int CONFLICT = 6;
  localparam int SPECULATIVE_READ = 7;
  localparam int INVALIDATE_NT = 8;

  // GENERATORS
  localparam int GENERATOR_OFF = 0;
  localparam int GENERATOR_WORKLOAD = 1;
  localparam int GENERATOR_EVICT = 2;
  localparam int GENERATOR_MIXED = 3;
  localparam int GENERATOR_HOT = 4;

  // The ports open no earlier than two synchronizer edges, 256 set writes and the ready flop after reset.
  localparam int CLEAR_MINIMUM = 259;

  // The transaction layer keeps at most this many new requests outstanding. A request counts from its
  // acceptance until it leaves on mc_req, the earliest completion the filter allows.
  localparam int OUTSTANDING_LIMIT = 54;

  localparam bit [31:0] CONFIG_VALUE = {16'b0, 8'(REPLAY_SLOTS), 8'(TRACKER_ENTRIES)};

  // MC_REQ READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // CLOCKS AND RESETS
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic test_mode;
  real core_period_ns;
  bit core_clock_on;
  bit reg_clock_on;

  // DUT PORTS
  logic m2s_req_valid;
  logic [95:0] m2s_req_data;
  logic m2s_req_ready;
  logic m2s_birsp_valid;
  logic [23:0] m2s_birsp_data;
  logic m2s_birsp_ready;
  logic s2m_bisnp_valid;
  logic [63:0] s2m_bisnp_data;
  logic s2m_bisnp_credit;
  logic mc_req_valid;
  logic [95:0] mc_req_data;
  logic mc_req_ready;
  logic csr_req;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_error;
  logic [7:0] scan_out;

  snoop_filter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .m2s_req_valid(m2s_req_valid),
    .m2s_req_data(m2s_req_data),
    .m2s_req_ready(m2s_req_ready),
    .m2s_birsp_valid(m2s_birsp_valid),
    .m2s_birsp_data(m2s_birsp_data),
    .m2s_birsp_ready(m2s_birsp_ready),
    .s2m_bisnp_valid(s2m_bisnp_valid),
    .s2m_bisnp_data(s2m_bisnp_data),
    .s2m_bisnp_credit(s2m_bisnp_credit),
    .mc_req_valid(mc_req_valid),
    .mc_req_data(mc_req_data),
    .mc_req_ready(mc_req_ready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // BENCH STATE
  snoop_filter_model model;
  string test_name;
  longint cycle;
  longint watchdog_limit;
  bit [63:0] random_state;
  int registers_checked;
  int core_resets;
  int reg_resets;

  typedef struct {
    bit [95:0] data;
    longint not_before;
    bit ignore_guard;
  } request_item_t;

  typedef struct {
    bit [23:0] data;
    longint due;
    bit ignore_guard;
    bit [33:0] line;
  } response_item_t;

  request_item_t request_queue[$];
  bit [95:0] deferred_requests[$];  // known to wait for a tracker entry, given to the model later
  bit [95:0] deferred_accepts[$];
  response_item_t responses[$];
  response_item_t held_responses[$];
  longint credit_due[$];

  // Host, credit and egress knobs
  int answer_minimum;
  int answer_maximum;
  bit [3:0] hold_answers;
  bit [3:0] answer_enable;
  bit answer_guard;
  bit credit_return;
  int credits_owed;                 // BISnp credits that the hosts hold back
  int ready_pattern;
  int ready_percent;

  // Reset and port tracking
  bit checks_on;
  int reset_edges;
  longint released_cycle;
  bit core_running;
  bit credit_driven;
  int credits_expected;
  int clear_cycles;
  longint accepted;
  longint delivered;
  longint left_at[bit [95:0]];      // cycle in which each request left on mc_req
  bit previous_mc_stall;
  logic [95:0] previous_mc_data;
  bit ready_fell;
  longint ready_rise_cycle;
  bit [63:0] last_bisnp;
  real core_reset_time;
  real ack_rise_time;
  int reg_reset_edges;

  // Outstanding new requests
  int outstanding_new;
  int outstanding_high;
  int own_requests[bit [35:0]];     // outstanding new requests by host and line
  longint limit_waits;              // cycles in which a new request waited for the limit

  // Generator
  int generator;
  longint generated;
  longint generator_limit;
  int generator_bank;
  int evict_index;
  int mixed_sets;
  int mixed_tags;
  int hot_sets;
  int hot_tags;

  // Hosts that answer a BISnp for a line of their own outstanding requests with BIConflict, and
  // withhold the BIRsp until that BIConflict has left on mc_req
  bit conflict_hosts;
  response_item_t conflict_answers[bit [95:0]];
  bit [63:0] conflict_snoops[$];    // BISnp answered with BIConflict

  // Checks while the model is off: each request leaves once, and new requests to a line in order
  bit model_on;
  int unmodelled_waiting[bit [95:0]];
  bit [95:0] unmodelled_lines[bit [33:0]][$];
  longint progress_cycle;           // last cycle with a request accepted or sent, or a BISnp
  longint snoops_seen;

  string access_timing;

  // Latency probe
  bit [95:0] probe_data;
  bit probe_armed;
  longint probe_accept_cycle;
  int probe_latency;

  // RANDOM NUMBERS
  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // REQUEST BUILDERS
  function automatic bit [95:0] request_of(bit [45:0] line, int host, int kind);
    bit [1:0] meta_field;
    bit [1:0] meta_value;
    bit [31:0] payload;
    payload = random_word();
    meta_field = payload[24:23];
    meta_value = payload[26:25];
    case (kind)
      READ_EXCLUSIVE: return make_request(line, OP_MEM_RD, host, 2'b00, 2'b10, payload);
      READ_SHARED: return make_request(line, OP_MEM_RD, host, 2'b00, 2'b11, payload);
      READ_DATA: return make_request(line, OP_MEM_RD_DATA, host, meta_field, meta_value, payload);
      INVALIDATE: return make_request(line, OP_MEM_INV, host, meta_field, meta_value, payload);
      READ_UNCACHED: begin
        if (meta_field == 2'b00 && meta_value[1])
          meta_field = 2'b01;
        return make_request(line, OP_MEM_RD, host, meta_field, meta_value, payload);
      end
      CLEAN_EVICT: return make_request(line, OP_MEM_CLN_EVCT, host, meta_field, meta_value, payload);
      SPECULATIVE_READ: return make_request(line, OP_MEM_SPEC_RD, host, meta_field, meta_value, payload);
      INVALIDATE_NT: return make_request(line, OP_MEM_INV_NT, host, meta_field, meta_value, payload);
      default: return make_request(line, OP_BI_CONFLICT, host, meta_field, meta_value, payload);
    endcase
  endfunction

  function automatic bit [33:0] line_at(int bank, int set, bit [23:0] tag);
    return line_address(bank, set, tag);
  endfunction

  function automatic int random_kind();
    int pick;
    pick = random_range(0, 99);
    if (pick < 22) return READ_EXCLUSIVE;
    if (pick < 36) return READ_SHARED;
    if (pick < 50) return READ_DATA;
    if (pick < 57) return INVALIDATE;
    if (pick < 61) return INVALIDATE_NT;
    if (pick < 72) return READ_UNCACHED;
    if (pick < 80) return SPECULATIVE_READ;
    if (pick < 95) return CLEAN_EVICT;
    return CONFLICT;
  endfunction

  // OUTSTANDING REQUESTS
  function automatic bit is_new_request(bit [95:0] data);
    return !(request_class(data) inside {CLASS_PASS, CLASS_ERROR});
  endfunction

  function automatic bit [35:0] own_key(bit [95:0] data);
    return {data[74:73], data[33:0]};
  endfunction

  function automatic bit has_own_request(bit [95:0] data);
    return own_requests.exists(own_key(data)) && own_requests[own_key(data)] > 0;
  endfunction

  function automatic void count_accepted(bit [95:0] data);
    if (!is_new_request(data))
      return;
    outstanding_new++;
    if (outstanding_new > outstanding_high)
      outstanding_high = outstanding_new;
    if (own_requests.exists(own_key(data)))
      own_requests[own_key(data)]++;
    else
      own_requests[own_key(data)] = 1;
  endfunction

  function automatic void count_left(bit [95:0] data);
    if (!is_new_request(data) || !own_requests.exists(own_key(data)))
      return;
    outstanding_new--;
    own_requests[own_key(data)]--;
    if (own_requests[own_key(data)] == 0)
      own_requests.delete(own_key(data));
  endfunction

  function automatic bit pick_own_line(int host, inout bit [33:0] line, input int bank = -1);
    bit [33:0] candidates[$];
    foreach (own_requests[key])
      if (int'(key[35:34]) == host && (bank < 0 || bank_of(key[33:0]) == bank))
        candidates.push_back(key[33:0]);
    if (candidates.size() == 0)
      return 0;
    line = candidates[random_range(0, candidates.size() - 1)];
    return 1;
  endfunction

  // A new request waits at the bench while the limit is reached. A host may send BIConflict only
  // while a request of its own to the line is outstanding, so the bench fails its own traffic otherwise.
  function automatic bit may_send(bit [95:0] data);
    if (is_new_request(data)) begin
      if (outstanding_new < OUTSTANDING_LIMIT)
        return 1;
      limit_waits++;
      return 0;
    end
    if (request_class(data) == CLASS_PASS && !has_own_request(data))
      model.fail($sformatf("bench sends BIConflict %h of host %0d with no request of its own to the line outstanding",
                           data, data[74:73]));
    return 1;
  endfunction

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_on)
        core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #2.3;
    forever begin
      #5.0;
      if (reg_clock_on)
        reg_clk = ~reg_clk;
    end
  end

  always @(posedge csr_ack)
    ack_rise_time = $realtime;

  // PORT AGENTS
  function automatic bit generate_request(output bit [95:0] data);
    bit [33:0] line;
    int host;
    int tag;
    case (generator)
      GENERATOR_WORKLOAD: begin
        int kind;
        host = random_range(0, 3);
        tag = 24'h100 + 2 * host + random_range(0, 1);
        line = line_at(generator_bank, random_range(0, 63), tag);
        kind = random_kind() == CONFLICT ? READ_DATA : random_kind();
        if (kind == CONFLICT && !pick_own_line(host, line, generator_bank))
          kind = READ_DATA;
        data = request_of({12'b0, line}, host, kind);
        generator_bank = (generator_bank + 1) % 4;
        return 1;
      end
      GENERATOR_EVICT: begin
        int round;
        int slot;
        round = evict_index / 128;
        slot = evict_index % 128;
        tag = 24'h200 + (round % 16);
        host = tag % 4;
        line = line_at(slot % 4, slot / 4, tag);
        data = request_of({12'b0, line}, host, (round % 3 == 1) ? READ_DATA : READ_EXCLUSIVE);
        if (!model.may_present(data))
          return 0;
        evict_index++;
        return 1;
      end
      GENERATOR_MIXED: begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          int kind;
          host = random_range(0, 3);
          line = line_at(random_range(0, 3), 40 + random_range(0, mixed_sets - 1), 24'h400 + random_range(0, mixed_tags - 1));
          kind = random_kind();

          // A host sends BIConflict only for a line of its own outstanding requests
          if (kind == CONFLICT && !pick_own_line(host, line))
            kind = READ_DATA;
          data = request_of({12'b0, line}, host, kind);
          if (model.may_present(data))
            return 1;
        end
        return 0;
      end
      GENERATOR_HOT: begin
        int kind;
        host = random_range(0, 3);
        line = line_at(random_range(0, 3), 140 + random_range(0, hot_sets - 1), 24'h600 + random_range(0, hot_tags - 1));
        kind = random_kind();
        if (kind == CONFLICT)
          kind = READ_EXCLUSIVE;
        data = request_of({12'b0, line}, host, kind);
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void release_conflict_answer(bit [95:0] conflict);
    response_item_t item;
    if (!conflict_answers.exists(conflict))
      return;
    item = conflict_answers[conflict];
    item.due = cycle + random_range(answer_minimum, answer_maximum);
    responses.push_back(item);
    conflict_answers.delete(conflict);
  endfunction

  // A BIConflict whose host no longer has a request of its own to the line is not sent, and the
  // host answers instead.
  function automatic void drive_request();
    bit [95:0] data;
    if (request_queue.size() > 0 && conflict_answers.exists(request_queue[0].data)
        && !has_own_request(request_queue[0].data)) begin
      release_conflict_answer(request_queue[0].data);
      void'(request_queue.pop_front());
    end
    if (request_queue.size() > 0) begin
      if (request_queue[0].not_before <= cycle
          && (request_queue[0].ignore_guard || model.may_present(request_queue[0].data))
          && may_send(request_queue[0].data)) begin
        m2s_req_valid <= 1'b1;
        m2s_req_data <= request_queue[0].data;
        model.note_presented(request_queue[0].data);
        void'(request_queue.pop_front());
        return;
      end
    end else if (generator != GENERATOR_OFF && generated < generator_limit
                 && outstanding_new < OUTSTANDING_LIMIT) begin
      if (generate_request(data) && may_send(data)) begin
        m2s_req_valid <= 1'b1;
        m2s_req_data <= data;
        model.note_presented(data);
        generated++;
        return;
      end
    end
    m2s_req_valid <= 1'b0;
  endfunction

  function automatic void drive_response();
    int chosen;
    chosen = -1;
    foreach (responses[index])
      if (responses[index].due <= cycle && (chosen < 0 || responses[index].due < responses[chosen].due))
        if (responses[index].ignore_guard || !answer_guard || model.may_answer(responses[index].data))
          chosen = index;
    if (chosen < 0) begin
      m2s_birsp_valid <= 1'b0;
      return;
    end
    m2s_birsp_valid <= 1'b1;
    m2s_birsp_data <= responses[chosen].data;
    responses.delete(chosen);
  endfunction

  function automatic void host_answer(bit [63:0] snoop);
    response_item_t item;
    int host;
    host = int'(snoop[63:62]);
    if (!answer_enable[host])
      return;
    item.data = make_birsp(OP_BIRSP_I, snoop[55:50], snoop[61:56], host, '0);
    item.due = cycle + random_range(answer_minimum, answer_maximum);
    item.ignore_guard = 0;
    item.line = snoop[33:0];
    if (conflict_hosts) begin
      request_item_t conflict;
      conflict.data = request_of({12'b0, snoop[33:0]}, host, CONFLICT);
      conflict.not_before = 0;
      conflict.ignore_guard = 1;
      if (has_own_request(conflict.data)) begin
        request_queue.push_front(conflict);
        conflict_answers[conflict.data] = item;
        conflict_snoops.push_back(snoop);
        return;
      end
    end
    if (hold_answers[host])
      held_responses.push_back(item);
    else
      responses.push_back(item);
  endfunction

  function automatic bit take_deferred(bit [95:0] data);
    foreach (deferred_requests[index])
      if (deferred_requests[index] == data) begin
        deferred_requests.delete(index);
        return 1;
      end
    return 0;
  endfunction

  // UNMODELLED TRAFFIC
  function automatic void unmodelled_accept(bit [95:0] data);
    if (unmodelled_waiting.exists(data))
      unmodelled_waiting[data]++;
    else
      unmodelled_waiting[data] = 1;
    if (is_new_request(data))
      unmodelled_lines[data[33:0]].push_back(data);
  endfunction

  function automatic void unmodelled_output(bit [95:0] data);
    bit [33:0] line;
    line = data[33:0];
    if (!unmodelled_waiting.exists(data)) begin
      model.fail($sformatf("mc_req %h was not accepted, or left twice", data));
      return;
    end
    unmodelled_waiting[data]--;
    if (unmodelled_waiting[data] == 0)
      unmodelled_waiting.delete(data);
    if (!is_new_request(data))
      return;
    if (unmodelled_lines[line][0] != data)
      model.fail($sformatf("mc_req %h left ahead of earlier request %h to its line", data, unmodelled_lines[line][0]));
    for (int index = 0; index < unmodelled_lines[line].size(); index++)
      if (unmodelled_lines[line][index] == data) begin
        unmodelled_lines[line].delete(index);
        break;
      end
    if (unmodelled_lines[line].size() == 0)
      unmodelled_lines.delete(line);
  endfunction

  function automatic void unmodelled_bisnp(bit [63:0] data);
    if (data[49:46] != OP_BISNP_INV || data[45:34] != 0 || data[55:50] >= TRACKER_ENTRIES)
      model.fail($sformatf("BISnp %h has a wrong opcode, address or entry", data));
  endfunction

  // All port traffic is sampled and driven here, so the model sees one order per edge.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    model.now = cycle;
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL cycle %0d: watchdog in test %s (%s)", cycle, test_name, model.pending_summary());
      $finish;
    end

    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2)
        checks_on = 1;
      if (checks_on && reset_edges >= 2) begin
        if (m2s_req_ready || m2s_birsp_ready || mc_req_valid || s2m_bisnp_valid)
          model.fail($sformatf("core in reset: ready %b/%b valid %b/%b", m2s_req_ready, m2s_birsp_ready,
                               mc_req_valid, s2m_bisnp_valid));
      end
      m2s_req_valid <= 1'b0;
      m2s_birsp_valid <= 1'b0;
      s2m_bisnp_credit <= 1'b0;
      credit_driven = 0;
      mc_req_ready <= 1'b0;
      previous_mc_stall <= 1'b0;
    end else begin

      // RESET AND CLEAR
      if (!core_running && checks_on) begin
        if (m2s_req_ready) begin
          core_running = 1;
          ready_rise_cycle = cycle;
          clear_cycles = int'(cycle - released_cycle);
          model.clear_done = 1;
          if (clear_cycles < CLEAR_MINIMUM)
            model.fail($sformatf("m2s_req_ready rose %0d cycles after reset", clear_cycles));
        end else if (mc_req_valid || s2m_bisnp_valid) begin
          model.fail("output valid during the tag clear");
        end
        if (m2s_birsp_ready && cycle - released_cycle < CLEAR_MINIMUM)
          model.fail($sformatf("m2s_birsp_ready rose %0d cycles after reset", cycle - released_cycle));
        if (cycle - released_cycle > 400 && !m2s_req_ready)
          model.fail("tag clear did not finish");
      end
      if (core_running && !m2s_birsp_ready)
        model.fail("m2s_birsp_ready low after the tag clear");
      // With the chains stitched, scan_out follows the last flop of each chain, so only an unknown value is wrong.
      if (checks_on && $isunknown(scan_out))
        model.fail($sformatf("scan_out %h unknown in functional mode", scan_out));

      // MC_REQ
      if (checks_on && previous_mc_stall && (!mc_req_valid || mc_req_data != previous_mc_data))
        model.fail($sformatf("mc_req dropped or changed while stalled: %h then %b/%h", previous_mc_data,
                             mc_req_valid, mc_req_data));
      if (checks_on && mc_req_valid && mc_req_ready) begin
        if (!core_running)
          model.fail("mc_req taken before the tag clear finished");
        if (model_on)
          model.observe_output(mc_req_data);
        else
          unmodelled_output(mc_req_data);
        count_left(mc_req_data);
        release_conflict_answer(mc_req_data);
        progress_cycle = cycle;
        delivered++;
        left_at[mc_req_data] = cycle;
        if (probe_armed && mc_req_data == probe_data) begin
          probe_latency = int'(cycle - probe_accept_cycle);
          probe_armed = 0;
        end
      end
      previous_mc_stall <= checks_on && mc_req_valid && !mc_req_ready;
      previous_mc_data <= mc_req_data;

      // BISNP
      if (checks_on && s2m_bisnp_valid) begin
        if (credits_expected <= 0)
          model.fail($sformatf("BISnp %h sent without a credit", s2m_bisnp_data));
        else
          credits_expected--;
        if (model_on)
          model.observe_bisnp(s2m_bisnp_data);
        else
          unmodelled_bisnp(s2m_bisnp_data);
        last_bisnp = s2m_bisnp_data;
        progress_cycle = cycle;
        snoops_seen++;
        host_answer(s2m_bisnp_data);
        if (credit_return)
          credit_due.push_back(cycle + random_range(2, 6));
        else
          credits_owed++;
      end

      // BIRSP
      // A credit seen at this edge counts before a BIRsp taken at the same edge.
      if (credit_driven && core_running)
        model.note_credit();
      if (checks_on && m2s_birsp_valid && m2s_birsp_ready && model_on)
        model.observe_birsp(m2s_birsp_data);
      if (!m2s_birsp_valid || m2s_birsp_ready)
        drive_response();

      // M2S_REQ
      if (checks_on && m2s_req_valid && m2s_req_ready) begin
        if (take_deferred(m2s_req_data))
          deferred_accepts.push_back(m2s_req_data);
        else if (model_on)
          model.accept(m2s_req_data);
        else
          unmodelled_accept(m2s_req_data);
        count_accepted(m2s_req_data);
        progress_cycle = cycle;
        accepted++;
        if (probe_armed && m2s_req_data == probe_data)
          probe_accept_cycle = cycle;
      end
      if (m2s_req_valid && !m2s_req_ready && core_running)
        ready_fell = 1;
      if (!m2s_req_valid || m2s_req_ready)
        drive_request();

      // CREDITS
      if (credit_driven && core_running && credits_expected < 255)
        credits_expected++;
      credit_driven = 0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        s2m_bisnp_credit <= 1'b1;
        credit_driven = 1;
      end else begin
        s2m_bisnp_credit <= 1'b0;
      end
      model.credits_held = credits_expected;
      model.tick(mc_req_ready);

      // EGRESS READY
      case (ready_pattern)
        READY_HIGH: mc_req_ready <= 1'b1;
        READY_LOW: mc_req_ready <= 1'b0;
        default: mc_req_ready <= (random_range(0, 99) < ready_percent);
      endcase
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && csr_ack)
        model.fail("csr_ack high during reg_rst_n");
    end else begin
      reg_reset_edges = 0;
    end
  end

  // CYCLE HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void send(bit [95:0] data, longint not_before = 0, bit ignore_guard = 0);
    request_item_t item;
    item.data = data;
    item.not_before = not_before;
    item.ignore_guard = ignore_guard;
    request_queue.push_back(item);
  endfunction

  function automatic void send_line(bit [33:0] line, int host, int kind);
    send(request_of({12'b0, line}, host, kind));
  endfunction

  function automatic void answer(bit [23:0] data, longint due = 0);
    response_item_t item;
    item.data = data;
    item.due = due;
    item.ignore_guard = 1;
    item.line = '0;
    responses.push_back(item);
  endfunction

  function automatic void grant_credits(int count);
    for (int index = 0; index < count; index++)
      credit_due.push_back(cycle + 1 + index);
  endfunction

  function automatic void release_answers(int host, bit now_due = 0);
    response_item_t kept[$];
    foreach (held_responses[index]) begin
      if (int'(held_responses[index].data[17:16]) == host) begin
        response_item_t item;
        item = held_responses[index];
        item.due = now_due ? cycle : cycle + random_range(answer_minimum, answer_maximum);
        responses.push_back(item);
      end else begin
        kept.push_back(held_responses[index]);
      end
    end
    held_responses = kept;
  endfunction

  function automatic void release_line_answers(bit [33:0] line, int host = -1);
    response_item_t kept[$];
    foreach (held_responses[index]) begin
      if (held_responses[index].line == line && (host < 0 || int'(held_responses[index].data[17:16]) == host)) begin
        response_item_t item;
        item = held_responses[index];
        item.due = cycle + random_range(answer_minimum, answer_maximum);
        responses.push_back(item);
      end else begin
        kept.push_back(held_responses[index]);
      end
    end
    held_responses = kept;
  endfunction

  function automatic bit agents_quiet();
    return request_queue.size() == 0 && !m2s_req_valid && responses.size() == 0 && !m2s_birsp_valid
           && credit_due.size() == 0 && (generator == GENERATOR_OFF || generated >= generator_limit);
  endfunction

  // Waits until every expected output has left and the tracker is empty in the model.
  task automatic settle(int limit = 20000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (model.idle() && agents_quiet() && held_responses.size() == 0)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        model.fail($sformatf("no quiet state after %0d cycles: %s, %0d requests queued, %0d answers due",
                             limit, model.pending_summary(), request_queue.size(), responses.size()));
        return;
      end
    end
  endtask

  // Waits until the agents have sent everything they hold and the pipeline has had time to drain.
  task automatic drain(int extra = 60, int limit = 20000);
    longint start;
    start = cycle;
    while (!agents_quiet()) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail("agents did not drain");
        return;
      end
    end
    wait_cycles(extra);
  endtask

  task automatic run_generator(int kind, longint count);
    generator = kind;
    generated = 0;
    generator_limit = count;
    while (generated < generator_limit)
      @(posedge core_clk);
    generator = GENERATOR_OFF;
  endtask

  // REGISTER PORT
  task automatic csr_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output bit done);
    int waited;
    done = 0;
    read_data = '0;
    error = 0;
    @(posedge reg_clk);
    if (!reg_rst_n)
      return;
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        csr_req <= 1'b0;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      waited++;
      if (waited > 400) begin
        model.fail($sformatf("no csr_ack for address %h", address));
        csr_req <= 1'b0;
        return;
      end
    end
    read_data = csr_rdata;
    error = csr_error;
    if (!write && address == REG_OCCUPANCY && !error && read_data[13:8] < read_data[5:0])
      model.fail($sformatf("OCCUPANCY reads %h, highest %0d below %0d entries in use", read_data, read_data[13:8],
                           read_data[5:0]));

    // The requester may keep csr_req high for a while, and csr_ack must wait for it.
    repeat (random_range(0, 2)) begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        csr_req <= 1'b0;
        return;
      end
      if (csr_ack !== 1'b1 || csr_rdata !== read_data || csr_error !== error)
        model.fail($sformatf("csr_ack, csr_rdata or csr_error changed before csr_req fell (address %h)", address));
    end
    csr_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (csr_ack === 1'b0)
        break;
      if (csr_rdata !== read_data || csr_error !== error)
        model.fail($sformatf("csr_rdata or csr_error changed while csr_ack is high (address %h)", address));
      waited++;
      if (waited > 400) begin
        model.fail($sformatf("csr_ack stays high for address %h", address));
        return;
      end
    end
    done = 1;
    registers_checked++;
  endtask

  task automatic csr_read(input bit [7:0] address, output bit [31:0] read_data, output bit error);
    bit done;
    csr_access(0, address, '0, read_data, error, done);
  endtask

  task automatic csr_write_checked(input bit [7:0] address, input bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    bit done;
    bit expected_error;
    csr_access(1, address, data, read_data, error, done);
    expected_error = model.write_register(address, data);
    if (done && error != expected_error)
      model.fail($sformatf("write of %h to %h: csr_error %b, expected %b", data, address, error, expected_error));
  endtask

  task automatic csr_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask = '1,
                            input bit expected_error = 0);
    bit [31:0] read_data;
    bit error;
    csr_read(address, read_data, error);
    if (error != expected_error || (read_data & mask) != (expected & mask))
      model.fail($sformatf("register %h reads %h error %b, expected %h error %b", address, read_data, error,
                           expected & mask, expected_error));
  endtask

  task automatic check_register(input bit [7:0] address);
    bit [31:0] expected;
    bit expected_error;
    expected = model.register_value(address, expected_error);
    csr_expect(address, expected, '1, expected_error);
  endtask

  // Counters are read at a quiet point and compared with the model.
  task automatic check_counters(bit occupancy_exact = 0);
    bit [31:0] read_data;
    bit error;
    bit [7:0] counters[$];
    counters = '{REG_REQUESTS, REG_HITS, REG_MISSES, REG_EVICTIONS, REG_BISNP, REG_ECC_CORRECTED,
                 REG_ECC_UNCORRECTABLE, REG_BIRSP_UNEXPECTED, REG_REQUEST_ERRORS};
    foreach (counters[index])
      check_register(counters[index]);
    csr_read(REG_BLOCKED, read_data, error);
    if (error || int'(read_data) < int'(model.blocked) - model.blocked_slack
        || int'(read_data) > int'(model.blocked) + model.blocked_slack)
      model.fail($sformatf("BLOCKED reads %0d, expected %0d (race allowance %0d)", read_data, model.blocked,
                           model.blocked_slack));
    check_register(REG_CONTROL);
    check_register(REG_STATUS);
    check_register(REG_CONFIG);
    csr_read(REG_OCCUPANCY, read_data, error);
    if (error || read_data[5:0] != 6'(model.entries.size()) || read_data[23:16] != 8'(model.slots_in_use)
        || read_data[13:8] > 6'(TRACKER_ENTRIES) || read_data[13:8] < read_data[5:0]
        || (occupancy_exact && read_data[13:8] != 6'(model.entries_high)))
      model.fail($sformatf("OCCUPANCY reads %h: %0d entries, %0d slots, high %0d; model %0d, %0d, %0d", read_data,
                           read_data[5:0], read_data[23:16], read_data[13:8], model.entries.size(),
                           model.slots_in_use, model.entries_high));
  endtask

  // RESETS
  function automatic void flush_agents();
    request_queue.delete();
    responses.delete();
    held_responses.delete();
    credit_due.delete();
    deferred_requests.delete();
    deferred_accepts.delete();
    generator = GENERATOR_OFF;
    probe_armed = 0;
    outstanding_new = 0;
    own_requests.delete();
    conflict_answers.delete();
    unmodelled_waiting.delete();
    unmodelled_lines.delete();
  endfunction

  task automatic assert_core_reset();
    @(negedge core_clk);
    #0.1;
    enter_core_reset();
  endtask

  function automatic void enter_core_reset();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    reset_edges = 0;
    core_running = 0;
    credits_expected = 0;
    flush_agents();
    model.reset();
    core_resets++;
  endfunction

  // Leaves reset after exactly the given number of core_clk periods.
  task automatic release_core_reset(real periods);
    #(core_period_ns * periods - ($realtime - core_reset_time));
    core_rst_n = 1'b1;
    released_cycle = cycle;
  endtask

  task automatic wait_core_ready(int limit = 1000);
    longint start;
    start = cycle;
    while (!core_running) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail("m2s_req_ready never rose after reset");
        return;
      end
    end
  endtask

  task automatic open_credits(int count);
    wait_cycles(2);
    grant_credits(count);
  endtask

  task automatic assert_reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_resets++;
  endtask

  task automatic release_reg_reset(int periods);
    repeat (periods) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // RUN FRAME
  task automatic finish_run();
    settle();
    check_counters();
    $display("SUMMARY test=%s requests=%0d outputs=%0d bisnp=%0d birsp=%0d registers=%0d core_resets=%0d reg_resets=%0d clear=%0d cycles=%0d outstanding_high=%0d limit_waits=%0d",
             test_name, accepted, model.outputs_checked, model.bisnp_checked, model.birsp_checked, registers_checked,
             core_resets, reg_resets, clear_cycles, cycle, outstanding_high, limit_waits);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", model.failures);
    $finish;
  endtask

  initial begin
    int seed;
    model = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    model.trace = $test$plusargs("trace");
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clock_on = 1;
    reg_clock_on = 1;
    cycle = 0;
    watchdog_limit = 400000;
    registers_checked = 0;
    core_resets = 0;
    reg_resets = 0;
    request_queue.delete();
    responses.delete();
    held_responses.delete();
    credit_due.delete();
    answer_minimum = 20;
    answer_maximum = 40;
    hold_answers = '0;
    answer_enable = 4'hF;
    answer_guard = 1;
    credit_return = 1;
    ready_pattern = READY_HIGH;
    ready_percent = 100;
    checks_on = 0;
    reset_edges = 0;
    released_cycle = 0;
    core_running = 0;
    credit_driven = 0;
    credits_expected = 0;
    clear_cycles = 0;
    accepted = 0;
    delivered = 0;
    previous_mc_stall = 0;
    previous_mc_data = '0;
    ready_fell = 0;
    ready_rise_cycle = 0;
    last_bisnp = '0;
    core_reset_time = 0.0;
    ack_rise_time = -1.0;
    reg_reset_edges = 0;
    outstanding_new = 0;
    outstanding_high = 0;
    own_requests.delete();
    limit_waits = 0;
    generator = GENERATOR_OFF;
    generated = 0;
    generator_limit = 0;
    generator_bank = 0;
    evict_index = 0;
    mixed_sets = 2;
    mixed_tags = 12;
    hot_sets = 3;
    hot_tags = 14;
    conflict_hosts = 0;
    conflict_answers.delete();
    conflict_snoops.delete();
    model_on = 1;
    unmodelled_waiting.delete();
    unmodelled_lines.delete();
    progress_cycle = 0;
    snoops_seen = 0;
    credits_owed = 0;
    probe_data = '0;
    probe_armed = 0;
    probe_accept_cycle = 0;
    probe_latency = -1;
    m2s_req_valid = 1'b0;
    m2s_req_data = '0;
    m2s_birsp_valid = 1'b0;
    m2s_birsp_data = '0;
    s2m_bisnp_credit = 1'b0;
    mc_req_ready = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;

    // Power-on reset of both domains
    // Both resets fall 0.1 ns in, with test_mode taking them around the synchronizers, so that every
    // asynchronous reset sees a falling edge. From a random start a synchronizer output can sit low with
    // no edge, and the tracker's reset register would keep its start value up to the first clock.
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_reset_time = 0.0;
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    #(core_period_ns * 8 + 40.0 - ($realtime - core_reset_time));
    reg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_cycle = cycle;
    wait_core_ready();
    if (test_name != "birsp" && test_name != "stall")
      open_credits(32);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "evict": test_evict();
      "conflict": test_conflict();
      "ecc": test_ecc();
      "stall": test_stall();
      "birsp": test_birsp();
      "errors": test_errors();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_min": test_reset_min();
      "hang_limit": test_hang_limit();
      "register_power_up": test_register_power_up();
      "read_core_reset": test_read_core_reset();
      "occupancy_peak": test_occupancy_peak();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // SHARED STEPS
  task automatic wait_until_held(int count, int limit = 2000);
    longint start;
    start = cycle;
    while (held_responses.size() < count) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("only %0d of %0d BISnp answers held", held_responses.size(), count));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic fill_lines(int bank, int set, int first_tag, int count, int host, int kind);
    for (int index = 0; index < count; index++)
      send_line(line_at(bank, set, first_tag + index), host, kind);
    settle();
  endtask

  task automatic wait_for_output(bit [95:0] data, string what, int limit = 300);
    longint start;
    start = cycle;
    while (!left_at.exists(data)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("%s did not leave on mc_req within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Sends the held answer to the BISnp for a line as soon as that BISnp has been seen.
  task automatic answer_held_now(bit [33:0] line, int limit = 300);
    longint start;
    int found;
    start = cycle;
    found = -1;
    while (found < 0) begin
      foreach (held_responses[index])
        if (found < 0 && held_responses[index].line == line)
          found = index;
      if (found < 0) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          model.fail($sformatf("no BISnp for line %h to answer", line));
          return;
        end
      end
    end
    answer(held_responses[found].data, cycle);
    held_responses.delete(found);
  endtask

  task automatic wait_bisnp(int seen, int limit = 300);
    longint start;
    start = cycle;
    while (model.bisnp_checked == seen) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.fail($sformatf("no BISnp within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Waits for a quiet state in which the given entries and outputs are still outstanding.
  task automatic wait_quiet(int entries, int outputs, int limit = 5000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (model.entries.size() == entries && model.outstanding_outputs == outputs && request_queue.size() == 0
          && !m2s_req_valid && responses.size() == 0 && !m2s_birsp_valid)
        quiet++;
      else
        quiet = 0;
      if (cycle - start > limit) begin
        model.fail($sformatf("no state with %0d entries and %0d outputs after %0d cycles: %s", entries, outputs,
                             limit, model.pending_summary()));
        return;
      end
    end
  endtask

  task automatic hand_over_deferred();
    foreach (deferred_accepts[index])
      model.accept(deferred_accepts[index]);
    deferred_accepts.delete();
  endtask

  // Victims take tracker entries with no request outstanding, which fills the tracker within the
  // limit on outstanding requests. The holder's lines fill whole sets, a bank at a time from the
  // first set, and misses of the next host then evict them. Misses alone walk the PLRU through every
  // way, so a set gives eight victims. The caller holds or delays the holder's answers.
  task automatic fill_victim_sets(int count, int holder, int first_set, bit [23:0] tag);
    for (int index = 0; index < (count + 7) / 8; index++)
      fill_lines(index % 4, first_set + index / 4, tag, 8, holder, READ_EXCLUSIVE);
  endtask

  function automatic void evict_victims(int count, int holder, int first_set, bit [23:0] tag, int first = 0);
    for (int index = first; index < first + count; index++)
      send_line(line_at((index / 8) % 4, first_set + index / 32, tag + 24'(8 + index % 8)), (holder + 1) % HOSTS,
                READ_EXCLUSIVE);
  endfunction

  // Sends a hit to an idle filter and returns the edges from acceptance to the mc_req transfer.
  task automatic probe_hit(int bank, output int latency);
    bit [33:0] line;
    int host;
    latency = -1;
    host = -1;
    for (int set = 0; set < SETS && host < 0; set++)
      for (int way = 0; way < WAYS && host < 0; way++)
        if ((model.ways[bank][set][way].state == STATE_EXCLUSIVE || model.ways[bank][set][way].state == STATE_SHARED)
            && model.ways[bank][set][way].presence != 0) begin
          line = line_address(bank, set, model.ways[bank][set][way].tag);
          for (int candidate = 3; candidate >= 0; candidate--)
            if (model.ways[bank][set][way].presence[candidate])
              host = candidate;
        end
    if (host < 0) begin
      model.fail($sformatf("no resident line in bank %0d for the latency probe", bank));
      return;
    end
    probe_data = request_of({12'b0, line}, host, READ_DATA);
    probe_latency = -1;
    probe_armed = 1;
    send(probe_data);
    settle();
    latency = probe_latency;
  endtask

  // The first allocation after a core reset takes entry 0 with generation 1.
  task automatic check_first_allocation();
    bit [33:0] line;
    int seen;
    longint start;
    line = line_at(core_resets % 4, 200 + core_resets % 50, 24'h1F00 + 24'(core_resets));
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    seen = model.bisnp_checked;
    start = cycle;
    send_line(line, 0, READ_EXCLUSIVE);
    while (model.bisnp_checked == seen && cycle - start < 200)
      @(posedge core_clk);
    if (model.bisnp_checked == seen || last_bisnp[55:50] != 6'd0 || last_bisnp[61:56] != 6'd1)
      model.fail($sformatf("first BISnp after core reset is %h, expected entry 0 and generation 1", last_bisnp));
    settle();
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window_cycle;
    longint window_accepted;
    int rate;
    int latency;
    int worst;
    generator = GENERATOR_WORKLOAD;
    generated = 0;
    generator_limit = 64'd1 << 40;
    while (accepted < 600)
      @(posedge core_clk);
    window_cycle = cycle;
    window_accepted = accepted;
    wait_cycles(2000);
    rate = int'((accepted - window_accepted) * 1000 / (cycle - window_cycle));
    generator = GENERATOR_OFF;
    settle();
    $display("FIGURE req_per_kcycle %0d", rate);
    worst = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_hit(bank, latency);
      if (latency != 9)
        model.fail($sformatf("isolated hit in bank %0d took %0d cycles, interface note gives 9", bank, latency));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
  endtask

  // IDLE
  task automatic test_idle();
    wait_cycles(3000);
    if (delivered != 0 || model.bisnp_checked != 0)
      model.fail("output while idle");
  endtask

  // EVICT
  function automatic int sweep_lead(int set);
    int codes[8];
    int code;
    codes = '{1, 2, 1, 3, 2, 1, 3, 2};
    code = 0;
    for (int index = 0; index < 8; index++)
      if (set[index])
        code = code ^ codes[index];
    return 2 * code;
  endfunction

  task automatic test_evict();
    longint window_cycle;
    longint window_accepted;
    bit [31:0] window_evictions;
    bit [31:0] occupancy;
    bit error;
    int rate;
    evict_index = 0;
    generator = GENERATOR_EVICT;
    generated = 0;
    generator_limit = 36 * 128;
    while (accepted < 10 * 128)
      @(posedge core_clk);
    window_cycle = cycle;
    window_accepted = accepted;
    window_evictions = model.evictions;
    while (accepted < 28 * 128)
      @(posedge core_clk);
    rate = int'((accepted - window_accepted) * 1000 / (cycle - window_cycle));
    window_evictions = model.evictions - window_evictions;

    // Slow answers after the window fill the tracker
    answer_minimum = 45;
    answer_maximum = 60;
    while (generated < generator_limit)
      @(posedge core_clk);
    generator = GENERATOR_OFF;
    settle();
    csr_read(REG_OCCUPANCY, occupancy, error);
    $display("FIGURE evict_req_per_kcycle %0d", rate);
    $display("NOTE tracker high-water mark %0d entries", occupancy[13:8]);
    $display("NOTE evictions %0d of %0d requests in the window", window_evictions, 28 * 128 - window_accepted);
    if (window_evictions * 2 < 32'(28 * 128 - window_accepted))
      model.fail("fewer than half of the measured requests evicted a line");

    // Misses with new tags into every set of every bank. The last sixteen in each set follow each other
    // with no other touch, and at least eight of them evict, which walks the PLRU tree through all eight
    // ways and reads each bit at both values. Before them each set takes a lead of misses, so that a
    // PLRU write that lands in the wrong set shows. The lead is even and changes with every bit of the
    // set index, so sets one index bit apart differ, and so does each set from the one visited before it,
    // which has taken one miss more.
    window_evictions = model.evictions;
    answer_minimum = 4;
    answer_maximum = 12;
    for (int round = 0; round < 22; round++)
      for (int set = 0; set < SETS; set++)
        for (int bank = 0; bank < BANKS; bank++)
          if (round >= 6 || round < sweep_lead(set))
            send_line(line_at(bank, set, 24'h3000 + 24'(round)), (round + set + bank) % 4, READ_EXCLUSIVE);
    settle(60000);
    if (model.evictions - window_evictions < 32'(8 * BANKS * SETS))
      model.fail($sformatf("the sweep evicted %0d lines, fewer than eight per set", model.evictions - window_evictions));
  endtask

  // CONFLICT
  task automatic conflict_classes();
    bit [33:0] line;

    // Exclusive after shared
    line = line_at(0, 1, 24'h500);
    send_line(line, 1, READ_DATA);
    send_line(line, 2, READ_SHARED);
    settle();
    send_line(line, 0, READ_EXCLUSIVE);
    settle();
    send_line(line, 3, INVALIDATE);
    settle();

    // Shared after exclusive
    line = line_at(1, 1, 24'h501);
    send_line(line, 0, READ_EXCLUSIVE);
    settle();
    send_line(line, 3, READ_DATA);
    settle();
    send_line(line, 2, READ_SHARED);
    settle();

    // Uncached read of an exclusive line
    line = line_at(2, 1, 24'h502);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    send_line(line, 2, READ_UNCACHED);
    settle();
    send_line(line, 1, READ_DATA);
    settle();

    // Speculative read and non-temporal invalidate
    line = line_at(3, 2, 24'h505);
    send_line(line, 0, READ_EXCLUSIVE);
    settle();
    send_line(line, 1, SPECULATIVE_READ);
    settle();
    send_line(line, 2, READ_DATA);
    send_line(line, 3, READ_DATA);
    settle();
    send_line(line, 1, INVALIDATE_NT);
    settle();
    send_line(line, 1, SPECULATIVE_READ);
    settle();

    // Evict
    line = line_at(3, 1, 24'h503);
    send_line(line, 0, READ_DATA);
    send_line(line, 1, READ_DATA);
    settle();
    send_line(line, 0, CLEAN_EVICT);
    send_line(line, 2, CLEAN_EVICT);
    send_line(line, 1, CLEAN_EVICT);
    send_line(line, 3, CLEAN_EVICT);
    settle();
    send_line(line, 3, READ_EXCLUSIVE);
    settle();

    // Back to back on one line
    line = line_at(0, 2, 24'h504);
    send_line(line, 0, READ_EXCLUSIVE);
    send_line(line, 1, READ_SHARED);
    send_line(line, 2, READ_EXCLUSIVE);
    send_line(line, 3, READ_UNCACHED);
    send_line(line, 0, READ_DATA);
    send_line(line, 1, CLEAN_EVICT);
    send_line(line, 2, INVALIDATE);
    settle();
  endtask

  // Requests to one bank follow each other at the given bank orders into full or nearly full sets.
  task automatic conflict_issue_orders();
    int orders[5][$];
    orders[0] = '{0, 1, 2, 0};
    orders[1] = '{0, 1, 0};
    orders[2] = '{0, 0};
    orders[3] = '{0, 1, 2, 3, 0};
    orders[4] = '{0, 1, 2, 0};
    for (int order = 0; order < 5; order++) begin
      int set;
      int tag;
      set = 3 + order;
      fill_lines(0, set, 24'h600, order == 0 ? 7 : 8, 1, READ_EXCLUSIVE);
      tag = 24'h640;
      for (int index = 0; index < orders[order].size(); index++) begin
        send_line(line_at(orders[order][index], set, tag), 2 + index % 2, READ_EXCLUSIVE);
        tag++;
      end
      settle();
      for (int index = 0; index < 8; index++)
        send_line(line_at(0, set, 24'h600 + index), 1, READ_UNCACHED);
      tag = 24'h640;
      for (int index = 0; index < orders[order].size(); index++) begin
        send_line(line_at(orders[order][index], set, tag), 2 + index % 2, READ_UNCACHED);
        tag++;
      end
      settle();
    end
  endtask

  // The last BIRsp of a victim entry lands 0 to 6 cycles after a request to the victim.
  task automatic conflict_birsp_race();
    for (int delay = 0; delay <= 6; delay++) begin
      int set;
      int victim_way;
      bit [33:0] victim;
      response_item_t last;
      longint start;
      set = 10 + delay;
      fill_lines(1, set, 24'h700, 8, 1, READ_EXCLUSIVE);
      victim_way = model.plru_victim(1, set);
      victim = line_at(1, set, model.ways[1][set][victim_way].tag);
      hold_answers[1] = 1;
      send_line(line_at(1, set, 24'h708), 0, READ_EXCLUSIVE);
      wait_until_held(1);
      last = held_responses[0];
      held_responses.delete();
      hold_answers[1] = 0;
      start = cycle + 4;
      send(request_of({12'b0, victim}, 2, READ_EXCLUSIVE), start, 1);
      answer(last.data, start + delay);
      model.blocked_slack++;
      settle();
    end
  endtask

  // The last BIRsp of an entry whose list was used, then a request to its line at each offset, so that
  // the request is linked in every cycle around the pick of the entry's release. A release that meets a
  // new list member must still leave as a release and be refused, and the member replays after it.
  task automatic conflict_release_race();
    for (int offset = 0; offset <= 16; offset++) begin
      bit [33:0] line;
      response_item_t last;
      longint start;
      line = line_at(1, 120 + offset, 24'hE00);
      send_line(line, 1, READ_EXCLUSIVE);
      settle();
      hold_answers[1] = 1;
      send_line(line, 0, READ_EXCLUSIVE);
      wait_until_held(1);
      last = held_responses[0];
      held_responses.delete();
      hold_answers[1] = 0;
      start = cycle + 4;
      answer(last.data, start);
      send(request_of({12'b0, line}, 0, READ_EXCLUSIVE), start + offset, 1);
      model.blocked_slack++;
      settle();
    end
  endtask

  // A pending line stays in its set while misses evict every other way.
  task automatic conflict_pending_victims();
    bit [33:0] line;
    line = line_at(2, 20, 24'h800);
    send_line(line, 1, READ_DATA);
    fill_lines(2, 20, 24'h801, 7, 2, READ_EXCLUSIVE);
    hold_answers[1] = 1;
    send_line(line, 0, READ_EXCLUSIVE);
    wait_until_held(1);
    for (int index = 0; index < 10; index++)
      send_line(line_at(2, 20, 24'h810 + index), 3, READ_EXCLUSIVE);
    while (model.outstanding_outputs != 1 || model.entries.size() != 1)
      @(posedge core_clk);
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // All eight ways pending, then a miss waits on the set.
  task automatic conflict_set_wait();
    bit [33:0] waiting;
    fill_lines(3, 30, 24'h900, 8, 1, READ_EXCLUSIVE);
    hold_answers[1] = 1;
    for (int index = 0; index < 8; index++)
      send_line(line_at(3, 30, 24'h900 + index), 0, READ_EXCLUSIVE);
    wait_until_held(8);
    waiting = line_at(3, 30, 24'h910);
    send_line(waiting, 2, READ_EXCLUSIVE);
    send_line(waiting, 3, READ_SHARED);
    wait_cycles(100);
    if (model.outstanding_for({12'b0, waiting}) != 2)
      model.fail("request into an all-pending set did not wait");
    csr_expect(REG_OCCUPANCY, {8'd10, 2'b0, 6'd0, 2'b0, 6'd9}, 32'h00FF003F);
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // A host answers a BISnp with BIConflict while its own request waits behind that snoop.
  task automatic conflict_biconflict();
    bit [33:0] line;
    line = line_at(0, 50, 24'hA00);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    hold_answers[1] = 1;
    send_line(line, 0, READ_SHARED);
    wait_until_held(1);
    send_line(line, 1, READ_EXCLUSIVE);
    wait_cycles(30);
    send_line(line, 1, CONFLICT);
    wait_cycles(60);
    if (model.outstanding_for({12'b0, line}) != 2)
      model.fail("BIConflict did not pass the blocked requests to its line");
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // Pending ways steer the victim walk to the other half, pair or way.
  task automatic conflict_pending_halves();
    int pending[4][$];
    int touched[4][$];
    pending[0] = '{0, 1, 2, 3};
    touched[0] = '{4, 5, 6, 7};
    pending[1] = '{4, 5, 6, 7};
    touched[1] = '{0, 1, 2, 3};
    pending[2] = '{0, 1};
    touched[2] = '{2, 3, 4, 5, 6, 7};
    pending[3] = '{2};
    touched[3] = '{3, 0, 1, 4, 5, 6, 7};
    for (int bank = 0; bank < BANKS; bank++)
      for (int shape = 0; shape < 4; shape++) begin
        int set;
        set = 100 + 4 * bank + shape;
        fill_lines(bank, set, 24'hC40, 8, 1, READ_EXCLUSIVE);
        hold_answers[1] = 1;
        foreach (pending[shape][index])
          send_line(line_at(bank, set, 24'hC40 + 24'(pending[shape][index])), 0, READ_EXCLUSIVE);
        wait_until_held(pending[shape].size());
        foreach (touched[shape][index])
          send_line(line_at(bank, set, 24'hC40 + 24'(touched[shape][index])), 1, READ_UNCACHED);
        send_line(line_at(bank, set, 24'hC50), 2, READ_EXCLUSIVE);
        wait_until_held(pending[shape].size() + 1);
        hold_answers[1] = 0;
        release_answers(1);
        settle();
      end
  endtask

  // Misses wait on several all-Pending sets at once, and a release in one set wakes only its own
  // waiter. Kept fillers hold the lowest entries through the round, and freed fillers hold entries
  // that the waiters then take, so that over the rounds a waiter sits in every usable entry number.
  // The kept fillers are victims, so the requests outstanding stay within the limit.
  task automatic conflict_set_waits(int round, int kept, int freed, int groups);
    bit [33:0] fillers[$];
    bit [33:0] waiting[6];
    int banks[6];
    int sets[6];
    longint start;
    for (int index = 0; index < freed; index++)
      fillers.push_back(line_at(index % 4, 60 + index, 24'hD00 + 24'(round)));
    for (int group = 0; group < groups; group++) begin
      int position;
      position = 6 * round + group;
      banks[group] = position % 4;
      sets[group] = position < 54 ? 156 + position : 231 + position - 54;
      waiting[group] = line_at(banks[group], sets[group], 24'hD20);
    end
    foreach (fillers[index])
      send_line(fillers[index], 1, READ_EXCLUSIVE);
    fill_victim_sets(kept, 1, 80 + round, 24'hD40 + 24'(16 * round));
    for (int group = 0; group < groups; group++)
      fill_lines(banks[group], sets[group], 24'hD10, 8, 1, READ_EXCLUSIVE);
    settle();

    // Fillers, then eight Pending ways in each set, each set followed by its waiter unless
    // freed fillers make room for the waiters first
    hold_answers[1] = 1;
    evict_victims(kept, 1, 80 + round, 24'hD40 + 24'(16 * round));
    wait_until_held(kept);
    foreach (fillers[index])
      send_line(fillers[index], 0, READ_EXCLUSIVE);
    wait_until_held(kept + freed);
    for (int group = 0; group < groups; group++) begin
      for (int way = 0; way < 8; way++)
        send_line(line_at(banks[group], sets[group], 24'hD10 + 24'(way)), 0, READ_EXCLUSIVE);
      wait_until_held(kept + freed + 8 * (group + 1));
      if (freed == 0) begin
        send_line(waiting[group], 2, READ_EXCLUSIVE);
        send_line(waiting[group], 3, READ_SHARED);
        wait_cycles(30);
      end
    end
    if (freed > 0) begin
      foreach (fillers[index])
        release_line_answers(fillers[index]);
      start = cycle;
      while (model.entries.size() != kept + 8 * groups && cycle - start < 2000)
        @(posedge core_clk);
      wait_cycles(250);
      for (int group = 0; group < groups; group++) begin
        send_line(waiting[group], 2, READ_EXCLUSIVE);
        send_line(waiting[group], 3, READ_SHARED);
        wait_cycles(30);
      end
    end
    wait_cycles(60);
    for (int group = 0; group < groups; group++)
      if (model.outstanding_for({12'b0, waiting[group]}) != 2)
        model.fail($sformatf("requests into all-Pending set %0d of bank %0d did not wait", sets[group], banks[group]));

    // One set at a time
    for (int group = 0; group < groups; group++) begin
      for (int way = 0; way < 8; way++)
        release_line_answers(line_at(banks[group], sets[group], 24'hD10 + 24'(way)));
      start = cycle;
      while (model.outstanding_for({12'b0, waiting[group]}) != 0 && cycle - start < 3000)
        @(posedge core_clk);
      if (model.outstanding_for({12'b0, waiting[group]}) != 0)
        model.fail($sformatf("requests waiting on set %0d of bank %0d did not leave after its releases", sets[group],
                             banks[group]));
      wait_cycles(100);
    end
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // A request whose TM meets the allocation of the request ahead of it in WR is linked
  task automatic conflict_same_cycle_match();
    bit [33:0] line;
    line = line_at(0, 210, 24'h2);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    for (int gap = 1; gap <= 4; gap++) begin
      longint start;
      hold_answers[1] = 1;
      start = cycle + 2;
      send(request_of({12'b0, line}, 0, READ_EXCLUSIVE), start, 1);
      send(request_of({12'b0, line}, 1, READ_EXCLUSIVE), start + gap, 1);
      wait_until_held(1);
      check_register(REG_BLOCKED);
      hold_answers[1] = 0;
      release_answers(1);
      settle();
    end
  endtask

  // A lookup two cycles behind a snooping hit in the same set takes its new set, so the hit line
  // stays Pending and the later misses into the set never choose it as victim.
  task automatic conflict_gap2_forwarding();
    bit [33:0] line;
    bit [33:0] other;
    longint start;
    line = line_at(0, 211, 24'h2);
    other = line_at(0, 211, 24'h3);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    hold_answers[1] = 1;
    start = cycle + 2;
    send(request_of({12'b0, line}, 0, READ_EXCLUSIVE), start, 1);
    send(request_of({12'b0, other}, 1, READ_EXCLUSIVE), start + 2, 1);
    wait_until_held(1);
    for (int index = 0; index < 7; index++)
      send_line(line_at(0, 211, 24'h10 + 24'(index)), 3, READ_EXCLUSIVE);
    send_line(line, 2, READ_SHARED);
    wait_cycles(100);
    if (model.outstanding_for({12'b0, line}) != 2)
      model.fail("request to a Pending line left ahead of the request it waits behind");
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // Lookups to banks 0, 1, 2 and 0 on four consecutive edges, the last a BIConflict to the first
  // line or a miss to another line of its set
  task automatic conflict_issue_gap3();
    for (int variant = 0; variant < 2; variant++) begin
      bit [33:0] line;
      bit [33:0] neighbour;
      longint start;
      line = line_at(0, 212 - variant, 24'h3);
      neighbour = line_at(0, 212 - variant, 24'h4);
      start = cycle + 2;
      send(request_of({12'b0, line}, 0, READ_DATA), start, 1);
      send(request_of({12'b0, line_at(1, 212, 24'h1 + 24'(variant))}, 0, READ_DATA), start, 1);
      send(request_of({12'b0, line_at(2, 212, 24'h1 + 24'(variant))}, 0, READ_DATA), start, 1);
      if (variant == 0)
        send(request_of({12'b0, line}, 0, CONFLICT), start, 1);
      else
        send(request_of({12'b0, neighbour}, 2, READ_DATA), start, 1);
      settle();
      send_line(line, 1, READ_EXCLUSIVE);
      send_line(neighbour, 3, READ_EXCLUSIVE);
      settle();
    end
  endtask

  // A Pending line is never the victim, with the PLRU pointing at it or with the rest of its set Pending
  task automatic conflict_pending_victim();
    bit [33:0] line;
    bit [95:0] first;
    bit [95:0] waiting;
    line = line_at(0, 213, 24'h2);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    fill_lines(0, 213, 24'h10, 7, 0, READ_EXCLUSIVE);
    hold_answers[1] = 1;
    send_line(line, 0, READ_UNCACHED);
    wait_until_held(1);

    // Touches of ways 1, 3 and 5 walk the PLRU back to way 0
    send_line(line_at(0, 213, 24'h10), 0, READ_UNCACHED);
    send_line(line_at(0, 213, 24'h12), 0, READ_UNCACHED);
    send_line(line_at(0, 213, 24'h14), 0, READ_UNCACHED);
    send_line(line_at(0, 213, 24'h1), 1, READ_EXCLUSIVE);
    send_line(line, 2, READ_DATA);
    wait_cycles(120);
    if (model.outstanding_for({12'b0, line}) != 2 || model.outstanding_for({12'b0, line_at(0, 213, 24'h1)}) != 0)
      model.fail("miss into a set with its PLRU on a Pending way did not take another way");
    hold_answers[1] = 0;
    release_answers(1);
    settle();

    // Seven Pending ways and the line itself Pending, so the miss waits on the set
    line = line_at(0, 214, 24'h2);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    fill_lines(0, 214, 24'h10, 7, 2, READ_EXCLUSIVE);
    hold_answers = 4'b0110;
    for (int index = 0; index < 7; index++)
      send_line(line_at(0, 214, 24'h10 + 24'(index)), 3, READ_EXCLUSIVE);
    first = request_of({12'b0, line}, 0, READ_UNCACHED);
    send(first);
    wait_until_held(8);
    waiting = request_of({12'b0, line_at(0, 214, 24'h1)}, 1, READ_EXCLUSIVE);
    send(waiting);
    wait_cycles(100);
    if (model.outstanding_for({12'b0, line_at(0, 214, 24'h1)}) != 1 || model.outstanding_for({12'b0, line}) != 1)
      model.fail("miss into an all-Pending set did not wait");
    hold_answers[1] = 0;
    release_answers(1);
    wait_for_output(waiting, "miss waiting on an all-Pending set", 600);
    if (!left_at.exists(first) || left_at[waiting] <= left_at[first])
      model.fail("miss waiting on its set left before the release in that set");
    hold_answers = '0;
    release_answers(2);
    settle();
  endtask

  // The last BIRsp of a victim entry lands in each cycle around the lookup of a request to the victim,
  // which is accepted from 1 to 12 cycles after the miss that evicted it.
  task automatic conflict_birsp_before_link();
    for (int gap = 1; gap <= 12; gap++) begin
      int set;
      int victim_way;
      bit [33:0] victim;
      longint start;
      set = 215 + gap;
      fill_lines(0, set, 24'h20, 8, 1, READ_DATA);
      victim_way = model.plru_victim(0, set);
      victim = line_at(0, set, model.ways[0][set][victim_way].tag);
      hold_answers[1] = 1;
      start = cycle + 2;
      send(request_of({12'b0, line_at(0, set, 24'h1)}, 1, READ_EXCLUSIVE), start, 1);
      send(request_of({12'b0, victim}, 0, READ_EXCLUSIVE), start + gap, 1);
      answer_held_now(victim);
      hold_answers[1] = 0;
      model.blocked_slack++;
      settle();
    end
  endtask

  // A replay inserts its line while its entry lives, then a miss to the set follows the BISnp of
  // the victim that the replay evicted, at each offset. Six ways hold Pending lines awaiting host 2.
  task automatic conflict_replay_insert();
    int set;
    set = 230;
    fill_lines(0, set, 24'h30, 6, 2, READ_EXCLUSIVE);
    hold_answers[2] = 1;
    for (int index = 0; index < 6; index++)
      send_line(line_at(0, set, 24'h30 + 24'(index)), 3, READ_EXCLUSIVE);
    wait_until_held(6);
    for (int offset = 0; offset < 12; offset++) begin
      bit [33:0] evicting;
      bit [33:0] inserted;
      bit [33:0] other;
      evicting = line_at(0, set, 24'h40 + 24'(3 * offset));
      inserted = line_at(0, set, 24'h41 + 24'(3 * offset));
      other = line_at(0, set, 24'h42 + 24'(3 * offset));

      // Two free ways, the PLRU on the first
      send_line(inserted, 1, READ_EXCLUSIVE);
      send_line(other, 0, READ_EXCLUSIVE);
      wait_quiet(6, 6);

      // Victim entry with a linked request
      hold_answers[0] = 1;
      hold_answers[1] = 1;
      send_line(evicting, 0, READ_EXCLUSIVE);
      wait_until_held(7);
      send_line(other, 1, READ_EXCLUSIVE);
      wait_until_held(8);
      send_line(inserted, 0, READ_EXCLUSIVE);
      wait_cycles(40);
      release_answers(0, 1);
      wait_quiet(7, 7);

      // The replay of the linked request inserts its line and evicts the other new line
      release_answers(1, 1);
      hold_answers[1] = 0;
      answer_held_now(evicting);
      send(request_of({12'b0, evicting}, 1, READ_EXCLUSIVE), cycle + offset, 1);
      model.blocked_slack++;
      hold_answers[0] = 0;
      wait_quiet(6, 6);

      // Clear the two ways for the next offset
      for (int way = 0; way < WAYS; way++)
        if (model.ways[0][set][way].state != STATE_PENDING && model.ways[0][set][way].state != STATE_INVALID)
          for (int host = 0; host < HOSTS; host++)
            if (model.ways[0][set][way].presence[host])
              send_line(line_at(0, set, model.ways[0][set][way].tag), host, CLEAN_EVICT);
      wait_quiet(6, 6);
    end
    hold_answers = '0;
    release_answers(2);
    settle();
  endtask

  // Entry E of line X lists R0 from host 0 and R1 from host 1. R0 replays and writes X, and R1's replay
  // snoops host 0, which holds its answer. Hits on ways 1, 2 and 4 then point the PLRU at X in way 0,
  // and a miss into the set must take way 1, with no second entry for X.
  task automatic conflict_replay_victim();
    bit [33:0] line;
    bit [33:0] miss_line;
    bit [33:0] predicted;
    bit [95:0] first;
    bit [95:0] second;
    bit [6:0] bits;
    bit [31:0] occupancy;
    bit error;
    int victim_way;
    int seen;
    line = line_at(2, 71, 24'hA60);
    send_line(line, 2, READ_EXCLUSIVE);
    settle();
    fill_lines(2, 71, 24'hA61, 7, 3, READ_EXCLUSIVE);

    // R0 takes the entry, R1 is linked
    hold_answers[2] = 1;
    first = request_of({12'b0, line}, 0, READ_EXCLUSIVE);
    send(first);
    wait_until_held(1);
    second = request_of({12'b0, line}, 1, READ_EXCLUSIVE);
    send(second);
    wait_cycles(40);

    // R0 replays, R1 re-arms the entry towards host 0
    hold_answers[0] = 1;
    hold_answers[2] = 0;
    release_answers(2);
    wait_for_output(first, "first replay of the entry");
    wait_until_held(1);
    if (model.ways[2][71][0].tag != tag_of(line) || model.ways[2][71][0].state != STATE_PENDING)
      model.fail($sformatf("line %h is not Pending in way 0 after its first replay (%s)", line, model.set_text(2, 71)));

    // Hits that walk the PLRU to way 0
    send_line(line_at(2, 71, 24'hA61), 3, READ_UNCACHED);
    send_line(line_at(2, 71, 24'hA62), 3, READ_UNCACHED);
    send_line(line_at(2, 71, 24'hA64), 3, READ_UNCACHED);
    wait_quiet(1, 1);
    bits = model.plru[2][71];
    if (bits[0] || bits[1] || bits[3])
      model.fail($sformatf("PLRU %b of bank 2 set 71 does not point at way 0", bits));
    victim_way = model.plru_victim(2, 71);
    predicted = line_at(2, 71, model.ways[2][71][victim_way].tag);
    if (victim_way != 1)
      model.fail($sformatf("model picks way %0d, expected way 1 next to the Pending way 0", victim_way));

    // The miss evicts way 1, and X keeps its one entry
    seen = model.bisnp_checked;
    miss_line = line_at(2, 71, 24'hA70);
    send_line(miss_line, 1, READ_EXCLUSIVE);
    wait_bisnp(seen);
    if (last_bisnp[33:0] != predicted)
      model.fail($sformatf("miss into a set with its PLRU on a Pending way snooped %h, expected victim %h", last_bisnp,
                           predicted));
    $display("NOTE replay_victim PLRU %b on Pending way 0, the miss evicted %h from way %0d", bits, last_bisnp[33:0],
             victim_way);
    wait_quiet(1, 1);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'd1)
      model.fail($sformatf("OCCUPANCY reads %h after the miss, expected only the entry of %h", occupancy, line));

    // R1 replays under the same entry
    hold_answers = '0;
    release_answers(0);
    wait_for_output(second, "second replay of the entry", 600);
    if (left_at[second] <= left_at[first])
      model.fail("replays of one entry left out of order");
    settle();
  endtask

  // All eight ways of a set Pending, a read of a ninth line waits on the set, and a BIConflict to
  // one of the eight lines follows it, from the host that evicts that line. The BIConflict leaves,
  // and the read leaves when a way clears, ahead of a later request to its line.
  task automatic conflict_set_wait_pass();
    bit [33:0] cleared;
    bit [33:0] ninth;
    bit [95:0] waiting;
    bit [95:0] conflict;
    bit [95:0] later;
    fill_lines(2, 70, 24'hA40, 8, 1, READ_EXCLUSIVE);
    hold_answers[1] = 1;
    for (int way = 0; way < 8; way++)
      send_line(line_at(2, 70, 24'hA40 + 24'(way)), 0, READ_EXCLUSIVE);
    wait_until_held(8);
    cleared = line_at(2, 70, 24'hA43);
    ninth = line_at(2, 70, 24'hA50);
    waiting = request_of({12'b0, ninth}, 2, READ_EXCLUSIVE);
    conflict = request_of({12'b0, cleared}, 1, CONFLICT);
    send(waiting);
    send(request_of({12'b0, cleared}, 1, CLEAN_EVICT), 0, 1);
    send(conflict, 0, 1);
    wait_for_output(conflict, "BIConflict behind a request waiting on its set");
    if (model.outstanding_for({12'b0, ninth}) != 1)
      model.fail("request into an all-Pending set did not wait");

    later = request_of({12'b0, ninth}, 3, READ_SHARED);
    send(later);
    wait_cycles(80);
    if (model.outstanding_for({12'b0, ninth}) != 2)
      model.fail("later request passed the request waiting on its set");

    // One way clears
    release_line_answers(cleared);
    wait_for_output(waiting, "request waiting on its set after a way cleared", 600);
    wait_for_output(later, "later request to the waiting line", 600);
    if (left_at[later] <= left_at[waiting] || left_at[waiting] <= left_at[conflict])
      model.fail("BIConflict, waiting request and later request left out of order");
    $display("NOTE set_wait_pass BIConflict left at cycle %0d, the waiting read at %0d and the later read at %0d",
             left_at[conflict], left_at[waiting], left_at[later]);
    hold_answers = '0;
    release_answers(1);
    settle();
  endtask

  // Replay slots come back out of order. The list of a block line first takes the given number of
  // slots, and then the lists of lines 0, 1 and 2 take the next three slots. Line 1 gives its slot back
  // first, below the next free slot. Line 2 gives its slot back after lines 3 and 4 have taken two
  // slots (variant 0), or before them and so above the next free slot (variant 1). A slot freed in
  // place of another is taken again while its request still waits, and the replay of that list
  // carries the wrong request. A lost slot would move the slots of every later list, so this runs
  // before any other list.
  task automatic conflict_slot_order(int block);
    for (int variant = 0; variant < 2; variant++) begin
      bit [33:0] block_line;
      bit [33:0] lines[5];
      bit [95:0] waiting[5];
      int held;
      block_line = line_at(2, 249, 24'h1A8 + 24'(2 * block + variant));
      if (block > 0)
        send_line(block_line, 1, READ_EXCLUSIVE);
      for (int index = 0; index < 5; index++) begin
        lines[index] = line_at(3, 250 + index, 24'h1A0 + 24'(2 * block + variant));
        waiting[index] = request_of({12'b0, lines[index]}, 0, READ_EXCLUSIVE);
        send_line(lines[index], 1, READ_EXCLUSIVE);
      end
      settle();

      // Block list, all linked behind one BISnp
      hold_answers[1] = 1;
      held = 0;
      if (block > 0) begin
        send_line(block_line, 0, READ_EXCLUSIVE);
        for (int index = 1; index < block; index++)
          send_line(block_line, 0, READ_DATA);
        held = 1;
        wait_until_held(held);
        while (model.slots_in_use < block || request_queue.size() != 0)
          @(posedge core_clk);
        wait_cycles(20);
      end

      for (int index = 0; index < 3; index++) begin
        send(waiting[index]);
        wait_until_held(held + index + 1);
      end
      release_line_answers(lines[1]);
      wait_for_output(waiting[1], "replay of the list after the first block slot");
      if (variant == 1) begin
        release_line_answers(lines[2]);
        wait_for_output(waiting[2], "replay of the list after the second block slot");
      end
      send(waiting[3]);
      wait_until_held(held + 3 - variant);
      send(waiting[4]);
      wait_until_held(held + 4 - variant);

      // Every list replays its own request
      release_line_answers(lines[2 - 2 * variant]);
      wait_for_output(waiting[2 - 2 * variant], "replay of a list that kept its slot", 600);
      hold_answers[1] = 0;
      release_answers(1);
      settle();
    end
  endtask

  task automatic test_conflict();
    int slot_blocks[4] = '{0, 43, 48, 50};
    $display("NOTE slot_order from cycle %0d", cycle);
    foreach (slot_blocks[index])
      conflict_slot_order(slot_blocks[index]);
    $display("NOTE same_cycle_match from cycle %0d", cycle);
    conflict_same_cycle_match();
    $display("NOTE gap2_forwarding from cycle %0d", cycle);
    conflict_gap2_forwarding();
    $display("NOTE issue_gap3 from cycle %0d", cycle);
    conflict_issue_gap3();
    $display("NOTE pending_victim from cycle %0d", cycle);
    conflict_pending_victim();
    $display("NOTE birsp_before_link from cycle %0d", cycle);
    conflict_birsp_before_link();
    $display("NOTE replay_insert from cycle %0d", cycle);
    conflict_replay_insert();
    $display("NOTE classes from cycle %0d", cycle);
    conflict_classes();
    $display("NOTE issue_orders from cycle %0d", cycle);
    conflict_issue_orders();
    $display("NOTE birsp_race from cycle %0d", cycle);
    conflict_birsp_race();
    $display("NOTE release_race from cycle %0d", cycle);
    conflict_release_race();
    $display("NOTE pending_victims from cycle %0d", cycle);
    conflict_pending_victims();
    $display("NOTE set_wait from cycle %0d", cycle);
    conflict_set_wait();
    $display("NOTE biconflict from cycle %0d", cycle);
    conflict_biconflict();
    $display("NOTE pending_halves from cycle %0d", cycle);
    conflict_pending_halves();
    $display("NOTE replay_victim from cycle %0d", cycle);
    conflict_replay_victim();
    $display("NOTE set_wait_pass from cycle %0d", cycle);
    conflict_set_wait_pass();
    $display("NOTE set_waits from cycle %0d", cycle);
    for (int kept = 0; kept <= 10; kept++)
      conflict_set_waits(kept, kept, 0, 5);
    conflict_set_waits(11, 0, 8, 5);
    conflict_set_waits(12, 5, 3, 5);
    $display("NOTE random traffic from cycle %0d", cycle);
    mixed_sets = 2;
    mixed_tags = 12;
    run_generator(GENERATOR_MIXED, 1500);
    settle();
  endtask

  // ECC
  function automatic bit [31:0] inject_word(int bank, bit double, int first, int second);
    return {12'b0, 8'(second), 8'(first), double, 2'(bank), 1'b1};
  endfunction

  task automatic test_ecc();
    bit [33:0] poisoned;
    bit [33:0] neighbour;
    bit [33:0] released;
    int seen;
    int first_bits[4];
    first_bits = '{5, 244, 27, 24};
    for (int bank = 0; bank < BANKS; bank++) begin
      int set;
      bit [31:0] word;
      set = 60 + bank;

      // Single error in a resident line, then corrected
      send_line(line_at(bank, set, 24'hB00), 1, READ_EXCLUSIVE);
      settle();
      word = inject_word(bank, 0, first_bits[bank], 0);
      csr_write_checked(REG_ECC_INJECT, word);
      send_line(line_at(bank, set, 24'hB01), 1, READ_EXCLUSIVE);
      settle();
      check_register(REG_ECC_INJECT);
      send_line(line_at(bank, set, 24'hB00), 0, READ_EXCLUSIVE);
      settle();
      send_line(line_at(bank, set, 24'hB01), 2, READ_DATA);
      settle();
      check_register(REG_ECC_CORRECTED);

      // Double error poisons every later lookup of the set
      word = inject_word(bank, 1, 33, 246 - bank);
      csr_write_checked(REG_ECC_INJECT, word);
      send_line(line_at(bank, set, 24'hB02), 3, READ_EXCLUSIVE);
      settle();
      check_register(REG_ECC_INJECT);
      send_line(line_at(bank, set, 24'hB02), 3, READ_DATA);
      send_line(line_at(bank, set, 24'hB01), 0, READ_EXCLUSIVE);
      send_line(line_at(bank, set, 24'hB00), 1, CLEAN_EVICT);
      settle();
      check_register(REG_ECC_UNCORRECTABLE);
    end

    // Single error at every code word bit of a full set. Each lookup of the writer line corrects
    // the previous flip and stores the next one, and any wrong correction shows in the final reads.
    for (int bank = 0; bank < BANKS; bank++) begin
      int set;
      bit writer_shared;
      set = 64 + bank;
      fill_lines(bank, set, 24'hB20, 8, 1, READ_EXCLUSIVE);
      writer_shared = 0;
      for (int position = 0; position < 249; position++) begin
        csr_write_checked(REG_ECC_INJECT, inject_word(bank, 0, position, 0));
        send_line(line_at(bank, set, 24'hB27), 1, writer_shared ? READ_EXCLUSIVE : READ_DATA);
        writer_shared = !writer_shared;
        while (model.outstanding_outputs != 0 || request_queue.size() != 0)
          @(posedge core_clk);
        wait_cycles(4);
      end
      for (int way = 0; way < 8; way++)
        send_line(line_at(bank, set, 24'hB20 + 24'(way)), 1, READ_UNCACHED);
      for (int way = 0; way < 8; way++)
        send_line(line_at(bank, set, 24'hB20 + 24'(way)), 0, READ_EXCLUSIVE);
      settle();
      check_register(REG_ECC_CORRECTED);
    end

    // Armed injection waits for a write in its own bank
    csr_write_checked(REG_ECC_INJECT, inject_word(1, 0, 7, 0));
    send_line(line_at(0, 70, 24'hB10), 0, READ_EXCLUSIVE);
    send_line(line_at(2, 70, 24'hB10), 1, READ_EXCLUSIVE);
    send_line(line_at(3, 70, 24'hB10), 2, READ_DATA);
    send_line(line_at(1, 70, 24'hB10), 3, READ_UNCACHED);
    settle();
    check_register(REG_ECC_INJECT);
    send_line(line_at(1, 71, 24'hB11), 0, READ_EXCLUSIVE);
    settle();
    check_register(REG_ECC_INJECT);
    send_line(line_at(1, 71, 24'hB11), 0, READ_DATA);
    settle();
    send_line(line_at(1, 71, 24'hB11), 1, READ_DATA);
    settle();
    check_register(REG_ECC_CORRECTED);

    // A lookup two cycles behind in the same set takes the set without the flip
    for (int writes = 0; writes < 2; writes++) begin
      int set;
      set = 90 + writes;
      fill_lines(0, set, 24'hB30, 2, 1, READ_EXCLUSIVE);
      csr_write_checked(REG_ECC_INJECT, inject_word(0, 0, 9, 0));
      model.forwarded[0][set] = 2;
      send_line(line_at(0, set, 24'hB30), 1, READ_DATA);
      send_line(line_at(1, set, 24'hB3F), 2, READ_EXCLUSIVE);
      send_line(line_at(0, set, 24'hB31), 1, writes == 0 ? READ_DATA : READ_UNCACHED);
      settle();
      send_line(line_at(0, set, 24'hB30), 3, READ_UNCACHED);
      settle();
      check_register(REG_ECC_CORRECTED);
    end

    // A double error in a set where host 0 holds a line Exclusive. Every later lookup of the set is
    // forwarded poisoned and leaves the set as it is, so no host is granted the line without a BISnp.
    poisoned = line_at(1, 80, 24'hB50);
    neighbour = line_at(1, 80, 24'hB51);
    send_line(poisoned, 0, READ_EXCLUSIVE);
    settle();
    csr_write_checked(REG_ECC_INJECT, inject_word(1, 1, 12, 200));
    send_line(neighbour, 0, READ_EXCLUSIVE);
    settle();
    check_register(REG_ECC_INJECT);
    seen = model.bisnp_checked;
    send_line(poisoned, 1, READ_EXCLUSIVE);
    settle();
    check_register(REG_ECC_UNCORRECTABLE);
    send_line(poisoned, 2, READ_EXCLUSIVE);
    send_line(neighbour, 3, READ_DATA);
    settle();
    send_line(poisoned, 3, READ_SHARED);
    settle();
    check_register(REG_ECC_UNCORRECTABLE);
    if (model.bisnp_checked != seen)
      model.fail("a lookup of a set with a double error sent a BISnp");
    $display("NOTE poisoned_set %0d uncorrectable lookups so far, no BISnp", model.ecc_uncorrectable);

    // A double error stored while an entry waits. Its replay is forwarded poisoned and its release
    // frees the entry without writing the set, so the set stays poisoned.
    released = line_at(1, 81, 24'hB60);
    send_line(released, 2, READ_EXCLUSIVE);
    settle();
    hold_answers[2] = 1;
    send_line(released, 0, READ_EXCLUSIVE);
    wait_until_held(1);
    csr_write_checked(REG_ECC_INJECT, inject_word(1, 1, 70, 130));
    send_line(line_at(1, 81, 24'hB61), 3, READ_EXCLUSIVE);
    wait_quiet(1, 1);
    check_register(REG_ECC_INJECT);
    hold_answers[2] = 0;
    release_answers(2);
    settle();
    send_line(line_at(1, 81, 24'hB61), 1, READ_DATA);
    send_line(released, 3, READ_DATA);
    settle();
    check_register(REG_ECC_UNCORRECTABLE);

    // The tag clear after a core reset does not take an armed injection
    assert_core_reset();
    release_core_reset(6);
    csr_write_checked(REG_ECC_INJECT, inject_word(2, 0, 40, 0));
    wait_core_ready();
    check_register(REG_ECC_INJECT);
    open_credits(32);
    send_line(line_at(2, 60, 24'hB40), 1, READ_EXCLUSIVE);
    settle();
    send_line(line_at(2, 60, 24'hB41), 1, READ_EXCLUSIVE);
    settle();
    send_line(line_at(2, 60, 24'hB40), 0, READ_EXCLUSIVE);
    settle();
    check_register(REG_ECC_INJECT);
    check_register(REG_ECC_CORRECTED);

    // The reset cleared the poisoned set
    send_line(poisoned, 1, READ_EXCLUSIVE);
    send_line(neighbour, 2, READ_DATA);
    settle();
    check_register(REG_ECC_UNCORRECTABLE);
    check_register(REG_MISSES);
  endtask

  // STALL
  // A replay needs the kept entry while a new request to its set waits for a second free entry.
  // Seven ways of the set hold Pending lines awaiting host 2, each with a second request linked
  // behind the first, and victims of host 2 take all other usable entries but one.
  task automatic stall_replay_credit();
    int set;
    bit [33:0] line;
    bit [95:0] replayed;
    bit [95:0] waiting;
    bit [31:0] occupancy;
    bit error;
    longint start;
    int held;
    held = USABLE_ENTRIES - 1;
    set = 240;
    fill_lines(0, set, 24'h50, 7, 2, READ_EXCLUSIVE);
    fill_victim_sets(held - 7, 2, 241, 24'h58);
    settle();
    hold_answers[2] = 1;
    for (int index = 0; index < 7; index++)
      send_line(line_at(0, set, 24'h50 + 24'(index)), 3, READ_EXCLUSIVE);
    evict_victims(held - 7, 2, 241, 24'h58);
    wait_until_held(held);

    // A linked request in each Pending way
    for (int index = 0; index < 7; index++)
      send_line(line_at(0, set, 24'h50 + 24'(index)), 1, READ_SHARED);
    wait_quiet(held, 14);

    // With two entries free only one lookup is in flight at a time, so the links trail the acceptances.
    wait_cycles(300);
    check_register(REG_BLOCKED);

    line = line_at(0, set, 24'h2);
    hold_answers[0] = 1;
    send_line(line, 0, READ_EXCLUSIVE);
    replayed = request_of({12'b0, line}, 1, READ_EXCLUSIVE);
    send(replayed);
    wait_until_held(held + 1);
    waiting = request_of({12'b0, line_at(0, set, 24'h1)}, 0, READ_EXCLUSIVE);
    deferred_requests.push_back(waiting);
    send(waiting, 0, 1);
    wait_cycles(100);
    if (deferred_accepts.size() != 1)
      model.fail("request was not accepted with room in its bank queue");
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'(USABLE_ENTRIES))
      model.fail($sformatf("OCCUPANCY reads %h with one entry kept for replays, expected %0d entries", occupancy,
                           USABLE_ENTRIES));

    // The answer lets the replay and release through, and only then the new request
    hold_answers[0] = 0;
    release_answers(0, 1);
    start = cycle;
    while (model.entries.size() != held && cycle - start < 200)
      @(posedge core_clk);
    hand_over_deferred();
    wait_for_output(waiting, "request that waited for a tracker entry", 600);
    if (!left_at.exists(replayed) || left_at[waiting] <= left_at[replayed])
      model.fail("new request took the entry kept for replays");
    wait_quiet(held, 14);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'(held))
      model.fail($sformatf("OCCUPANCY reads %h after the replay, expected the %0d held entries", occupancy, held));
    hold_answers = '0;
    release_answers(2);
    settle();
  endtask

  // Host 0 holds sixteen entries with exclusive reads of lines that hosts 1 and 2 share, and victims
  // of host 3 take the other usable entries. Host 1 has its own reads of the sixteen lines in the
  // bank queues, where they wait for an entry credit, and then sends BIConflict for each. It answers
  // each BISnp once that line's BIConflict has left. Host 2 answers only after the queued reads have
  // been linked, and host 3 only after every BIConflict has left.
  task automatic stall_pass_queue();
    bit [33:0] lines[16];
    bit [95:0] conflicts[16];
    bit [95:0] queued[16];
    bit gone[16];
    bit [31:0] occupancy;
    bit error;
    int left;
    int victims;
    longint start;
    victims = USABLE_ENTRIES - 16;
    for (int index = 0; index < 16; index++) begin
      lines[index] = line_at(index % 4, 160 + index / 4, 24'hE40);
      send_line(lines[index], 1, READ_DATA);
      send_line(lines[index], 2, READ_DATA);
    end
    fill_victim_sets(victims, 3, 164, 24'hE48);
    settle();

    // Every usable entry waits for hosts 1 and 2 or for host 3
    hold_answers = 4'b1110;
    for (int index = 0; index < 16; index++)
      send_line(lines[index], 0, READ_EXCLUSIVE);
    wait_until_held(32);
    evict_victims(victims, 3, 164, 24'hE48);
    wait_until_held(32 + victims);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'(USABLE_ENTRIES))
      model.fail($sformatf("OCCUPANCY reads %h with every answer held, expected %0d entries", occupancy,
                           USABLE_ENTRIES));

    // Four requests of host 1 fill each bank queue. They are linked only once entries are free, so
    // the model takes them then.
    for (int index = 0; index < 16; index++) begin
      queued[index] = request_of({12'b0, lines[index]}, 1, READ_EXCLUSIVE);
      deferred_requests.push_back(queued[index]);
      send(queued[index], 0, 1);
    end
    wait_cycles(60);
    if (deferred_accepts.size() != 16)
      model.fail($sformatf("%0d of host 1's 16 requests were taken with room in the bank queues",
                           deferred_accepts.size()));

    // BIConflicts, and host 1's answer to each once it is out
    for (int index = 0; index < 16; index++) begin
      conflicts[index] = request_of({12'b0, lines[index]}, 1, CONFLICT);
      gone[index] = 0;
      send(conflicts[index], 0, 1);
    end
    left = 0;
    start = cycle;
    while (left < 16) begin
      @(posedge core_clk);
      for (int index = 0; index < 16; index++)
        if (!gone[index] && left_at.exists(conflicts[index])) begin
          gone[index] = 1;
          left++;
          release_line_answers(lines[index], 1);
        end
      if (cycle - start > 3000) begin
        model.fail($sformatf("%0d of 16 BIConflicts left with the tracker full and the bank queues behind entry credits",
                             left));
        break;
      end
    end
    foreach (queued[index])
      if (left_at.exists(queued[index]))
        model.fail($sformatf("host 1 request %h left before its BISnp was answered", queued[index]));
    $display("NOTE pass_queue %0d of 16 BIConflicts left by cycle %0d with %0d requests waiting for an entry", left,
             cycle, deferred_accepts.size());

    // Once the victims are answered, the queued requests link behind host 0's requests
    hand_over_deferred();
    release_answers(3);
    start = cycle;
    while (model.entries.size() > 16 && cycle - start < 4000)
      @(posedge core_clk);
    wait_cycles(300);
    check_register(REG_BLOCKED);
    hold_answers = '0;
    release_answers(2);
    settle(40000);
    foreach (queued[index])
      if (!left_at.exists(queued[index]) || left_at[queued[index]] <= left_at[conflicts[index]])
        model.fail($sformatf("host 1 request %h did not leave after its line's BIConflict", queued[index]));
  endtask

  // Victims whose host answers only after 3000 cycles fill the tracker, and five new requests to one
  // bank are ahead of a BIConflict on m2s_req. The bank queue takes four and the fifth waits in the
  // input register, so the BIConflict reaches the skid register behind it. Host 1 sends the
  // BIConflict for a victim line of its own, with its own read of that line at the head of the bank
  // queue, and answers the victim's BISnp once the BIConflict has left.
  // A Pass request goes from the skid register to its pass queue past the waiting request, so the
  // BIConflict leaves like any pass head, 8 cycles after acceptance while the filter is busy plus a
  // few for a replay, the other banks' heads and its bank's issue gap. The limit of 30 cycles covers
  // that and is far below the victims' answer time, which it would wait for without the bypass.
  task automatic stall_biconflict_input();
    localparam int CONFLICT_LIMIT = 30;
    localparam int ANSWER_DELAY = 3000;
    bit [33:0] line;
    bit [95:0] queued[5];
    bit [95:0] conflict;
    bit [31:0] occupancy;
    bit error;
    bit full_when_left;
    longint start;
    int victim_way;
    int usual_minimum;
    int usual_maximum;
    fill_victim_sets(USABLE_ENTRIES - 1, 3, 176, 24'hE60);
    fill_lines(0, 178, 24'hE70, 8, 1, READ_EXCLUSIVE);
    settle();

    // Host 3's victims and one victim of host 1 fill the tracker
    hold_answers[1] = 1;
    hold_answers[3] = 1;
    evict_victims(USABLE_ENTRIES - 1, 3, 176, 24'hE60);
    victim_way = model.plru_victim(0, 178);
    line = line_at(0, 178, model.ways[0][178][victim_way].tag);
    send_line(line_at(0, 178, 24'hE78), 2, READ_EXCLUSIVE);
    wait_until_held(USABLE_ENTRIES);
    hold_answers[3] = 0;
    usual_minimum = answer_minimum;
    usual_maximum = answer_maximum;
    answer_minimum = ANSWER_DELAY;
    answer_maximum = ANSWER_DELAY;
    release_answers(3);
    answer_minimum = usual_minimum;
    answer_maximum = usual_maximum;
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'(USABLE_ENTRIES))
      model.fail($sformatf("OCCUPANCY reads %h with every victim waiting, expected %0d entries", occupancy,
                           USABLE_ENTRIES));

    // Host 1's read of its line, four more reads of bank 0, and the BIConflict
    queued[0] = request_of({12'b0, line}, 1, READ_UNCACHED);
    for (int index = 1; index < 5; index++)
      queued[index] = request_of({12'b0, line_at(0, 178 + index, 24'hE80)}, 2, READ_EXCLUSIVE);
    conflict = request_of({12'b0, line}, 1, CONFLICT);
    foreach (queued[index]) begin
      deferred_requests.push_back(queued[index]);
      send(queued[index], 0, 1);
    end
    probe_data = conflict;
    probe_latency = -1;
    probe_armed = 1;
    send(conflict, 0, 1);

    // The BIConflict leaves while the tracker is still full. The model takes the five requests once
    // an entry is free.
    probe_accept_cycle = -1;
    start = cycle;
    while (probe_accept_cycle < 0 && cycle - start < 100)
      @(posedge core_clk);
    if (deferred_accepts.size() != 5)
      model.fail($sformatf("%0d of the five requests of bank 0 were taken ahead of the BIConflict", deferred_accepts.size()));
    while (!left_at.exists(conflict) && cycle - start < ANSWER_DELAY + 1000) begin
      @(posedge core_clk);
      if (model.entries.size() < USABLE_ENTRIES)
        hand_over_deferred();
    end
    full_when_left = model.entries.size() == USABLE_ENTRIES;
    if (!left_at.exists(conflict) || probe_latency < 0 || probe_latency > CONFLICT_LIMIT || !full_when_left)
      model.fail($sformatf("BIConflict behind five requests of bank 0 left %0d cycles after acceptance, %s, limit %0d cycles with the tracker full",
                           probe_latency, full_when_left ? "tracker full" : "tracker no longer full", CONFLICT_LIMIT));
    foreach (queued[index])
      if (left_at.exists(queued[index]))
        model.fail($sformatf("request %h of bank 0 left before the BIConflict behind it", queued[index]));
    $display("NOTE biconflict_input BIConflict left %0d cycles after acceptance, %0d entries in use", probe_latency,
             model.entries.size());

    // Host 1 answers, and the five requests follow once an entry is free
    release_line_answers(line, 1);
    hold_answers[1] = 0;
    start = cycle;
    while (model.entries.size() == USABLE_ENTRIES && cycle - start < ANSWER_DELAY + 1000)
      @(posedge core_clk);
    hand_over_deferred();
    foreach (queued[index])
      wait_for_output(queued[index], "request of bank 0 ahead of the BIConflict", ANSWER_DELAY + 1000);
    settle();
  endtask

  // Four hosts contend for eight lines with their answers held while the lists take as many replay
  // slots as the limit on outstanding requests allows. Once the answers flow, every list drains,
  // since a replay keeps its own slot.
  task automatic stall_replay_slots();
    bit [33:0] lines[8];
    bit [33:0] lone;
    bit [31:0] occupancy;
    bit error;
    int rounds;
    rounds = OUTSTANDING_LIMIT / 8;

    // Half of the tags have their upper bits set, so that replays carry both values of every address bit.
    for (int index = 0; index < 8; index++) begin
      lines[index] = line_at(index % 4, 200 + index / 4, index % 2 ? 24'hFFFF80 - 24'(index) : 24'h000E80 + 24'(index));
      send_line(lines[index], index % 4, READ_EXCLUSIVE);
    end
    settle();

    // Requests to every line in turn, the first of each taking the entry and the rest linked
    hold_answers = 4'hF;
    for (int round = 1; round <= rounds; round++)
      for (int index = 0; index < 8; index++)
        send(request_of({12'b0, lines[index]}, (index + round) % 4, READ_EXCLUSIVE));
    wait_until_held(8);
    wait_quiet(8, 8 * rounds);
    wait_cycles(200);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'd8 || occupancy[23:16] != 8'(8 * rounds))
      model.fail($sformatf("OCCUPANCY reads %h, expected 8 entries and %0d slots", occupancy, 8 * rounds));
    hold_answers = '0;
    for (int host = 0; host < HOSTS; host++)
      release_answers(host);
    settle(40000);
    $display("NOTE replay_slots every list drained by cycle %0d", cycle);

    // A lone list gives back slot 0 while slot 1 is the next free slot, and then the lists take the
    // slots once more. A slot that was lost, or freed while in use, is then written by two requests.
    lone = line_at(0, 202, 24'h000E90);
    send_line(lone, 1, READ_EXCLUSIVE);
    settle();
    send_line(lone, 0, READ_EXCLUSIVE);
    settle();
    hold_answers = 4'hF;
    for (int round = 1; round <= rounds; round++)
      for (int index = 0; index < 8; index++)
        send(request_of({12'b0, lines[index]}, (index + round) % 4, READ_EXCLUSIVE));
    wait_until_held(8);
    wait_quiet(8, 8 * rounds);
    hold_answers = '0;
    for (int host = 0; host < HOSTS; host++)
      release_answers(host);
    settle(40000);
  endtask

  // A replay that evicts a victim while every usable entry is in use takes the kept entry, which is
  // the highest entry number. Host 3's victim in bank 1 set 90 has a request linked behind it, and
  // its replay evicts another way of the full set.
  task automatic stall_kept_entry();
    bit [33:0] victim;
    bit [95:0] relinked;
    int victim_way;
    int seen;
    fill_lines(1, 90, 24'hE00, 8, 3, READ_EXCLUSIVE);
    fill_victim_sets(USABLE_ENTRIES - 1, 2, 100, 24'hE10);
    settle();

    // Victim entries for host 2, the victim's entry for host 3 with a request linked, and one more
    // victim entry for host 2, so that every usable entry is in use
    hold_answers[2] = 1;
    hold_answers[3] = 1;
    evict_victims(USABLE_ENTRIES - 2, 2, 100, 24'hE10);
    wait_until_held(USABLE_ENTRIES - 2);
    victim_way = model.plru_victim(1, 90);
    victim = line_at(1, 90, model.ways[1][90][victim_way].tag);
    send_line(line_at(1, 90, 24'hE08), 1, READ_EXCLUSIVE);
    wait_until_held(USABLE_ENTRIES - 1);
    relinked = request_of({12'b0, victim}, 0, READ_EXCLUSIVE);
    send(relinked);
    wait_cycles(40);
    evict_victims(1, 2, 100, 24'hE10, USABLE_ENTRIES - 2);
    wait_until_held(USABLE_ENTRIES);
    csr_expect(REG_OCCUPANCY, {8'd0, 8'(model.slots_in_use), 2'b0, 6'd0, 2'b0, 6'(USABLE_ENTRIES)}, 32'h00FF003F);

    // The replay's victim takes the highest entry
    hold_answers[3] = 0;
    seen = model.bisnp_checked;
    release_line_answers(victim);
    wait_for_output(relinked, "replay behind a victim with the tracker full", 600);
    wait_bisnp(seen);
    if (model.bisnp_checked == seen || last_bisnp[55:50] != 6'(TRACKER_ENTRIES - 1))
      model.fail($sformatf("victim of a replay with every usable entry in use sent %h, expected entry %0d",
                           last_bisnp, TRACKER_ENTRIES - 1));
    hold_answers = '0;
    release_answers(2);
    settle();
  endtask

  task automatic test_stall();
    bit [33:0] lines[$];
    open_credits(0);

    // Egress stall with the tracker idle
    ready_pattern = READY_LOW;
    ready_fell = 0;
    for (int index = 0; index < 80; index++) begin
      int line;
      line = index % 40;
      send_line(line_at(line % 4, 80 + line / 4, 24'hC00), line % 4,
                index < 40 ? READ_EXCLUSIVE : (index % 2 ? READ_DATA : READ_UNCACHED));
    end
    wait_cycles(400);
    if (!ready_fell)
      model.fail("m2s_req_ready stayed high with mc_req_ready low");
    if (!mc_req_valid)
      model.fail("mc_req_valid low with results waiting");
    ready_pattern = READY_HIGH;
    settle();

    // Tracker full, no BISnp credits and egress stalled. Victims take 35 of the entries, which keeps
    // the requests outstanding within the limit.
    for (int index = 0; index < 20; index++) begin
      lines.push_back(line_at(index % 4, 120 + index / 4, 24'hD00));
      send_line(lines[index], 1, READ_EXCLUSIVE);
    end
    for (int index = 0; index < 24; index++)
      send_line(line_at(index % 4, 150 + index / 4, 24'hD80), 2, READ_EXCLUSIVE);
    fill_victim_sets(USABLE_ENTRIES - 20, 1, 125, 24'hD40);
    settle();
    for (int index = 0; index < 20; index++)
      send_line(lines[index], 0, READ_EXCLUSIVE);
    wait_cycles(40);
    for (int index = 0; index < 10; index++)
      send_line(lines[index], 2, READ_SHARED);
    for (int index = 0; index < 5; index++)
      send_line(lines[index], 3, READ_EXCLUSIVE);
    wait_cycles(80);
    evict_victims(USABLE_ENTRIES - 20, 1, 125, 24'hD40);
    wait_quiet(USABLE_ENTRIES, 35);
    ready_pattern = READY_LOW;
    ready_fell = 0;
    for (int index = 0; index < 24; index++)
      send_line(line_at(index % 4, 150 + index / 4, 24'hD80), 2, READ_DATA);
    wait_cycles(600);
    if (!ready_fell)
      model.fail("m2s_req_ready stayed high with the tracker full");
    csr_expect(REG_OCCUPANCY, {8'd0, 8'd35, 2'b0, 6'(USABLE_ENTRIES), 2'b0, 6'(USABLE_ENTRIES)});
    csr_expect(REG_STATUS, 32'h0000_0001);

    // Recovery
    grant_credits(16);
    wait_cycles(300);
    ready_pattern = READY_HIGH;
    settle(40000);

    // Mixed traffic with the egress ready half of the time
    ready_pattern = READY_RANDOM;
    ready_percent = 50;
    mixed_sets = 4;
    mixed_tags = 12;
    run_generator(GENERATOR_MIXED, 600);
    ready_pattern = READY_HIGH;
    settle();

    stall_replay_credit();
    $display("NOTE kept_entry from cycle %0d", cycle);
    stall_kept_entry();
    $display("NOTE pass_queue from cycle %0d", cycle);
    stall_pass_queue();
    $display("NOTE biconflict_input from cycle %0d", cycle);
    stall_biconflict_input();
    $display("NOTE replay_slots from cycle %0d", cycle);
    stall_replay_slots();
    $display("NOTE hang_limit from cycle %0d", cycle);
    test_hang_limit();
  endtask

  // HANG WITHIN THE TRAFFIC LIMIT
  // Hosts snooped for a line of their own outstanding requests send BIConflict and withhold that
  // BIRsp until the BIConflict has left. The model cannot follow requests that wait long for a
  // tracker entry, so it is off while they do. The bench then checks that every request leaves
  // once, that new requests to a line keep their order and that the filter keeps moving, and a
  // core reset after each part puts the model and the filter in step again.
  localparam int STALL_LIMIT = 4000;

  function automatic bit hang_stalled(longint since);
    return cycle - (progress_cycle > since ? progress_cycle : since) > STALL_LIMIT;
  endfunction

  task automatic hang_drain(string part, longint accepted_before, longint snoops_before, bit stopped);
    bit [31:0] occupancy;
    bit [31:0] status;
    bit error;
    longint start;
    generator = GENERATOR_OFF;
    credit_return = 1;
    grant_credits(credits_owed);
    credits_owed = 0;
    start = cycle;
    while (!stopped && (outstanding_new != 0 || unmodelled_waiting.size() != 0 || request_queue.size() != 0
                        || m2s_req_valid || responses.size() != 0 || m2s_birsp_valid
                        || conflict_answers.size() != 0 || credit_due.size() != 0)) begin
      @(posedge core_clk);
      stopped = hang_stalled(start);
    end
    if (stopped) begin
      csr_read(REG_OCCUPANCY, occupancy, error);
      csr_read(REG_STATUS, status, error);
      model.fail($sformatf("%s: filter stopped at cycle %0d, nothing accepted, forwarded or snooped for %0d cycles with %0d new requests outstanding, %0d BIConflicts withholding a BIRsp and %0d requests not yet left; OCCUPANCY %h, STATUS %h",
                           part, progress_cycle, STALL_LIMIT, outstanding_new, conflict_answers.size(),
                           unmodelled_waiting.size(), occupancy, status));
      return;
    end
    for (int poll = 0; poll < 20; poll++) begin
      csr_read(REG_OCCUPANCY, occupancy, error);
      if (occupancy[5:0] == 0 && occupancy[23:16] == 0)
        break;
    end
    if (error || occupancy[5:0] != 0 || occupancy[23:16] != 0)
      model.fail($sformatf("%s: OCCUPANCY reads %h after the traffic has drained", part, occupancy));
    csr_expect(REG_REQUESTS, 32'(accepted - accepted_before));
    csr_expect(REG_BISNP, 32'(snoops_seen - snoops_before));
    csr_expect(REG_BIRSP_UNEXPECTED, 32'h0);
    csr_expect(REG_STATUS, {16'b0, 8'(credits_expected), 8'h01});
  endtask

  task automatic hang_model_on();
    conflict_hosts = 0;
    assert_core_reset();
    release_core_reset(4);
    model_on = 1;
    answer_guard = 1;
    wait_core_ready();
  endtask

  // The hang, built directly. Host 2 asks for 53 lines that host 1 holds, with host 1's answers
  // held, and a miss of host 2 evicts a line that hosts 0 and 3 share from a full set of bank 0.
  // The victim's entry takes number 10, with a read of host 1 linked behind it. The answers then
  // come in entry order, so the entries replay in turn and those replayed wait for their releases.
  // As requests leave, a read takes entry 54 and six requests to bank 0 wait for an entry in the
  // bank queue and in the input and skid registers, the first from a holder of the line that the
  // victim's replay will evict. That line takes entry 55, the kept one, and its holder sends
  // BIConflict and withholds the BIRsp. Only releases can then free an entry.
  task automatic hang_kept_entry();
    localparam int LISTED = 53;
    localparam int BEFORE = 10;
    localparam int BANK = 0;
    localparam int SET = 143;
    bit [33:0] lines[LISTED];
    bit [33:0] victim;
    bit [33:0] evicted;
    bit [33:0] extra_line;
    longint accepted_before;
    longint snoops_before;
    int way;
    int holder;
    int answers;
    bit reached;
    string outcome;
    accepted_before = accepted;
    snoops_before = snoops_seen;
    open_credits(64);

    // Lines of host 1, and a full set that hosts 0 and 3 share
    for (int index = 0; index < LISTED; index++) begin
      lines[index] = line_at(1 + index % 3, 10 + index / 3, 24'h700);
      send_line(lines[index], 1, READ_EXCLUSIVE);
    end
    extra_line = line_at(1, 40, 24'h700);
    send_line(extra_line, 1, READ_EXCLUSIVE);
    for (int index = 0; index < WAYS; index++) begin
      send_line(line_at(BANK, SET, 24'h710 + 24'(index)), 0, READ_DATA);
      send_line(line_at(BANK, SET, 24'h710 + 24'(index)), 3, READ_DATA);
    end
    settle();

    // Entries 0 to 9, the victim's entry with a request linked, entries 11 to 53
    hold_answers = 4'b1011;
    for (int index = 0; index < BEFORE; index++)
      send(request_of({12'b0, lines[index]}, 2, READ_EXCLUSIVE));
    wait_until_held(BEFORE);
    way = model.plru_victim(BANK, SET);
    victim = line_at(BANK, SET, model.ways[BANK][SET][way].tag);
    send_line(line_at(BANK, SET, 24'h718), 2, READ_EXCLUSIVE);
    wait_until_held(BEFORE + 2);
    send_line(victim, 1, READ_EXCLUSIVE);
    wait_cycles(40);
    for (int index = BEFORE; index < LISTED; index++)
      send(request_of({12'b0, lines[index]}, 2, READ_EXCLUSIVE));
    wait_until_held(LISTED + 2);
    wait_quiet(LISTED + 1, LISTED + 1);
    way = model.plru_victim(BANK, SET);
    evicted = line_at(BANK, SET, model.ways[BANK][SET][way].tag);
    holder = -1;
    for (int host = HOSTS - 1; host >= 0; host--)
      if (model.ways[BANK][SET][way].presence[host])
        holder = host;

    // Model off, with what is outstanding handed over
    model_on = 0;
    answer_guard = 0;
    conflict_hosts = 1;
    conflict_snoops.delete();
    foreach (model.outputs[line])
      for (int index = 0; index < model.outputs[line].items.size(); index++)
        unmodelled_accept(model.outputs[line].items[index].data);

    // Requests that go in as the replays leave
    send(request_of({12'b0, extra_line}, 2, READ_EXCLUSIVE), 0, 1);
    send(request_of({12'b0, evicted}, holder, READ_EXCLUSIVE), 0, 1);
    for (int index = 0; index < 5; index++)
      send(request_of({12'b0, line_at(BANK, 150 + index, 24'h720)}, 2, READ_DATA), 0, 1);

    // Answers in entry order, one a cycle
    hold_answers = '0;
    answers = 0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++)
      foreach (held_responses[index])
        if (int'(held_responses[index].data[9:4]) == entry) begin
          answer(held_responses[index].data, cycle + 2 + answers);
          answers++;
        end
    held_responses.delete();

    hang_drain("kept entry", accepted_before, snoops_before, 0);
    reached = 0;
    foreach (conflict_snoops[index])
      if (conflict_snoops[index][33:0] == evicted && conflict_snoops[index][55:50] == 6'(TRACKER_ENTRIES - 1)
          && int'(conflict_snoops[index][63:62]) == holder)
        reached = 1;
    outcome = reached ? "sent" : "not sent";
    $display("NOTE hang_limit kept entry: victim %h, evicted %h, BIConflict of host %0d for entry %0d %s", victim,
             evicted, holder, TRACKER_ENTRIES - 1, outcome);
    if (!reached)
      model.fail($sformatf("the replay of %h did not give entry %0d to %h with a BIConflict of host %0d", victim,
                           TRACKER_ENTRIES - 1, evicted, holder));
    hang_model_on();
  endtask

  // Four hosts send requests to a few hot sets in every bank, within the limit on outstanding
  // requests, and BIRsp come back after up to 220 cycles. In phases of 1,500 to 3,000 cycles the
  // hosts return no BISnp credits, which fills the tracker with victims.
  task automatic hang_credit_phases();
    localparam int TRAFFIC_CYCLES = 30000;
    localparam int CREDIT_POOL = 32;
    longint start;
    longint phase_end;
    longint opened;
    longint accepted_before;
    longint snoops_before;
    bit closed;
    bit stopped;
    int usual_minimum;
    int usual_maximum;
    int phases;
    model_on = 0;
    answer_guard = 0;
    conflict_hosts = 1;
    usual_minimum = answer_minimum;
    usual_maximum = answer_maximum;
    answer_minimum = 1;
    answer_maximum = 220;
    credit_return = 1;
    credits_owed = 0;
    accepted_before = accepted;
    snoops_before = snoops_seen;
    open_credits(CREDIT_POOL);

    hot_sets = 3;
    hot_tags = 14;
    generator = GENERATOR_HOT;
    generated = 0;
    generator_limit = 64'd1 << 40;
    start = cycle;
    opened = cycle;
    closed = 0;
    stopped = 0;
    phases = 0;
    phase_end = cycle + random_range(1000, 3000);
    while (cycle - start < TRAFFIC_CYCLES && !stopped) begin
      @(posedge core_clk);
      if (cycle >= phase_end) begin
        closed = !closed;
        credit_return = !closed;
        if (!closed) begin
          grant_credits(credits_owed);
          credits_owed = 0;
          opened = cycle;
          phases++;
        end
        phase_end = cycle + (closed ? random_range(1500, 3000) : random_range(1000, 3000));
      end
      if (!closed)
        stopped = hang_stalled(opened);
    end
    hang_drain("credit phases", accepted_before, snoops_before, stopped);
    $display("NOTE hang_limit credit phases: %0d requests and %0d BISnp in %0d cycles, %0d phases with credits, %0d requests outstanding at most",
             accepted - accepted_before, snoops_seen - snoops_before, cycle - start, phases, outstanding_high);
    answer_minimum = usual_minimum;
    answer_maximum = usual_maximum;
    hang_model_on();
  endtask

  task automatic test_hang_limit();
    hang_model_on();
    hang_kept_entry();
    hang_credit_phases();
    open_credits(16);
  endtask

  // BIRSP
  // Every usable entry waits for host 2 with its BISnp held back by credits, so the BISnp queue wraps
  // while it is full. Each allocation or re-arm with a target is one push, and snoops of host 1 first
  // bring the fill to queue position 14, which puts entries 42 to 54 at positions 0 to 12. Victims
  // take part of the entries, which keeps the requests outstanding within the limit: entries 25 to 52
  // in variant 0, and 0 to 24, 53 and 54 in variant 1. Requests take the others, and 26 of them in
  // variant 0 (all but 54) and 25 in variant 1 (25 to 49) have a second request linked, which
  // replays without a snoop. The answers then come in the order 53, 54, 0, 1 to 52, the victims are
  // freed, and the replays take turns from above the last pick: the first requests in that same
  // order, then the second requests.
  task automatic birsp_turns(int variant);
    localparam int MOST_LISTED = 28;
    bit [33:0] lines[MOST_LISTED];
    bit [95:0] firsts[bit [33:0]];
    bit [95:0] seconds[bit [33:0]];
    bit [33:0] entry_lines[TRACKER_ENTRIES];
    bit [23:0] entry_answers[TRACKER_ENTRIES];
    bit answered[TRACKER_ENTRIES];
    bit [95:0] replays[$];
    int turns[$];
    int pads;
    int listed;
    int linked;
    int victims;
    bit [23:0] victim_tag;
    answer_enable = 4'hF;
    listed = variant == 0 ? 27 : 28;
    linked = variant == 0 ? 26 : 25;
    victims = USABLE_ENTRIES - listed;
    victim_tag = 24'hFFFF40 + 24'(16 * variant);

    // Queue position
    pads = (14 - int'((model.allocations - model.hidden_allocations) % TRACKER_ENTRIES) + TRACKER_ENTRIES)
           % TRACKER_ENTRIES;
    for (int index = 0; index < pads; index++)
      send_line(line_at(index % 4, 100 + index / 4, 24'h2000 + 24'(variant)), 1, READ_EXCLUSIVE);
    settle();
    grant_credits(pads);
    for (int index = 0; index < pads; index++)
      send_line(line_at(index % 4, 100 + index / 4, 24'h2000 + 24'(variant)), 0, READ_EXCLUSIVE);
    settle();

    // Full tracker, no credits
    // The tags have their upper bits set, so that every entry holds ones in the upper key bits.
    for (int index = 0; index < listed; index++) begin
      lines[index] = line_at(index % 4, 128 + 7 * variant + index / 4, 24'hFFFF21);
      send_line(lines[index], 2, READ_EXCLUSIVE);
    end
    fill_victim_sets(victims, 2, 150 + variant, victim_tag);
    settle();
    hold_answers[2] = 1;
    for (int index = 0; index < listed; index++)
      firsts[lines[index]] = request_of({12'b0, lines[index]}, 0, READ_EXCLUSIVE);
    if (variant == 0) begin
      for (int index = 0; index < listed - 2; index++)
        send(firsts[lines[index]]);
      wait_quiet(listed - 2, listed - 2);
      evict_victims(victims, 2, 150, victim_tag);
      wait_quiet(USABLE_ENTRIES - 2, listed - 2);
      send(firsts[lines[listed - 2]]);
      wait_quiet(USABLE_ENTRIES - 1, listed - 1);
    end else begin
      evict_victims(victims - 2, 2, 151, victim_tag);
      wait_quiet(victims - 2, 0);
      for (int index = 0; index < listed - 1; index++)
        send(firsts[lines[index]]);
      wait_quiet(USABLE_ENTRIES - 3, listed - 1);
    end

    // The second requests go in while an entry is still free, since a new request waits for an entry
    // credit even when it would be linked.
    for (int index = 0; index < linked; index++) begin
      seconds[lines[index]] = request_of({12'b0, lines[index]}, 0, READ_DATA);
      send(seconds[lines[index]]);
    end
    wait_quiet(USABLE_ENTRIES - 1 - 2 * variant, listed - 1 + linked);
    wait_cycles(150);
    send(firsts[lines[listed - 1]]);
    if (variant == 1) begin
      wait_quiet(USABLE_ENTRIES - 2, listed + linked);
      evict_victims(2, 2, 151, victim_tag, victims - 2);
    end
    wait_quiet(USABLE_ENTRIES, listed + linked);
    grant_credits(USABLE_ENTRIES);
    wait_until_held(USABLE_ENTRIES);

    // Answers in turn order
    answered = '{default: 0};
    foreach (held_responses[index]) begin
      entry_lines[held_responses[index].data[9:4]] = held_responses[index].line;
      entry_answers[held_responses[index].data[9:4]] = held_responses[index].data;
      answered[held_responses[index].data[9:4]] = 1;
    end
    held_responses.delete();
    hold_answers[2] = 0;

    // BIRsp with each other one-bit opcode and a matching tag and host, all dropped
    for (int opcode_bit = 0; opcode_bit < 4; opcode_bit++)
      for (int entry = 0; entry < USABLE_ENTRIES; entry++)
        if (answered[entry]) begin
          bit [23:0] wrong;
          wrong = entry_answers[entry];
          wrong[3:0] = 4'b0001 << opcode_bit;
          answer(wrong, cycle + 1 + opcode_bit * USABLE_ENTRIES + entry);
        end
    while (responses.size() != 0 || m2s_birsp_valid)
      @(posedge core_clk);
    wait_cycles(10);
    check_register(REG_BIRSP_UNEXPECTED);

    turns.push_back(USABLE_ENTRIES - 2);
    turns.push_back(USABLE_ENTRIES - 1);
    for (int entry = 0; entry < USABLE_ENTRIES - 2; entry++)
      turns.push_back(entry);
    foreach (turns[index])
      if (!answered[turns[index]]) begin
        model.fail($sformatf("no BISnp named entry %0d with every usable entry in use", turns[index]));
        return;
      end
    foreach (turns[index])
      answer(entry_answers[turns[index]], cycle + 2 + index + (index > 0 ? 2 : 0));
    settle();

    // Replay order
    foreach (turns[index])
      if (firsts.exists(entry_lines[turns[index]]))
        replays.push_back(firsts[entry_lines[turns[index]]]);
    foreach (turns[index])
      if (seconds.exists(entry_lines[turns[index]]))
        replays.push_back(seconds[entry_lines[turns[index]]]);
    for (int index = 1; index < replays.size(); index++)
      if (!left_at.exists(replays[index]) || !left_at.exists(replays[index - 1])
          || left_at[replays[index]] <= left_at[replays[index - 1]]) begin
        model.fail($sformatf("replay %0d of the turn order, %h, did not leave after replay %h", index,
                             replays[index], replays[index - 1]));
        break;
      end

    // Each release left its line Exclusive to host 0, so the line is gone after host 0 evicts it
    // and a read of host 1 misses.
    for (int index = 0; index < listed; index++)
      send_line(lines[index], 0, CLEAN_EVICT);
    settle();
    for (int index = 0; index < listed; index++)
      send_line(lines[index], 1, READ_SHARED);
    settle();
    check_register(REG_HITS);
    check_register(REG_MISSES);
  endtask

  task automatic test_birsp();
    bit [33:0] line;
    bit [5:0] entry;
    bit [5:0] generation;
    int seen;
    open_credits(0);
    answer_enable = 4'h0;
    credit_return = 0;

    // Free entry
    answer(make_birsp(OP_BIRSP_I, 6'd5, 6'd1, 0, '0));
    wait_cycles(20);

    // Host not yet sent its BISnp
    line = line_at(0, 70, 24'hE00);
    send_line(line, 2, READ_DATA);
    send_line(line, 3, READ_DATA);
    settle();
    send_line(line, 0, READ_EXCLUSIVE);
    wait_cycles(30);
    answer(make_birsp(OP_BIRSP_I, 6'd0, 6'd1, 2, '0));
    wait_cycles(20);
    grant_credits(1);
    while (model.bisnp_checked < 1)
      @(posedge core_clk);
    entry = last_bisnp[55:50];
    generation = last_bisnp[61:56];
    if (last_bisnp[63:62] != 2'd2 || entry != 6'd0 || generation != 6'd1)
      model.fail($sformatf("first BISnp after reset is %h, expected host 2, entry 0, generation 1", last_bisnp));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry, generation, 3, '0));
    wait_cycles(10);

    // Wrong generation, opcode, host and entry
    answer(make_birsp(OP_BIRSP_I, entry, generation + 6'd1, 2, '0));
    wait_cycles(10);
    answer(make_birsp(4'h1, entry, generation, 2, '0));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry, generation, 1, '0));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry + 6'd1, generation, 2, '0));
    wait_cycles(10);
    check_register(REG_BIRSP_UNEXPECTED);

    // Answered twice
    answer(make_birsp(OP_BIRSP_I, entry, generation, 2, '0));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry, generation, 2, '0));
    wait_cycles(10);
    grant_credits(1);
    while (model.bisnp_checked < 2)
      @(posedge core_clk);
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, last_bisnp[55:50], last_bisnp[61:56], 3, 6'h3F));
    settle();
    answer(make_birsp(OP_BIRSP_I, entry, generation, 3, '0));
    wait_cycles(20);
    check_register(REG_BIRSP_UNEXPECTED);

    // Old generation after a re-arm
    line = line_at(1, 70, 24'hE01);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    send_line(line, 2, READ_SHARED);
    send_line(line, 3, READ_EXCLUSIVE);
    grant_credits(1);
    while (model.bisnp_checked < 3)
      @(posedge core_clk);
    entry = last_bisnp[55:50];
    generation = last_bisnp[61:56];
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry, generation, 1, '0));
    wait_cycles(40);
    grant_credits(1);
    while (model.bisnp_checked < 4)
      @(posedge core_clk);
    if (last_bisnp[55:50] != entry || last_bisnp[61:56] != generation + 6'd1)
      model.fail($sformatf("re-arm BISnp %h does not advance the generation of entry %0d", last_bisnp, entry));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, entry, generation, 2, '0));
    wait_cycles(10);
    answer(make_birsp(OP_BIRSP_I, last_bisnp[55:50], last_bisnp[61:56], 2, '0));
    settle();
    check_register(REG_BIRSP_UNEXPECTED);

    // A host marked absent while its BISnp is queued is still sent it and awaited
    line = line_at(2, 70, 24'hE02);
    send_line(line, 2, READ_DATA);
    send_line(line, 3, READ_DATA);
    settle();
    seen = model.bisnp_checked;
    send_line(line, 0, READ_EXCLUSIVE);
    wait_cycles(30);
    csr_write_checked(REG_CONTROL, 32'h0000_0007);
    grant_credits(2);
    while (model.bisnp_checked < seen + 2)
      @(posedge core_clk);
    entry = last_bisnp[55:50];
    generation = last_bisnp[61:56];
    answer(make_birsp(OP_BIRSP_I, entry, generation, 3, '0));
    wait_cycles(60);
    if (model.outstanding_for({12'b0, line}) != 1)
      model.fail("request left before the host marked absent answered");
    answer(make_birsp(OP_BIRSP_I, entry, generation, 2, '0));
    settle();
    csr_write_checked(REG_CONTROL, 32'h0000_000F);

    birsp_turns(0);
    birsp_turns(1);
  endtask

  // ERRORS
  // BIConflict from a host whose own MemClnEvct waits behind the BISnp to it
  task automatic errors_biconflict_linked();
    bit [33:0] line;
    bit [95:0] conflict;
    line = line_at(0, 5, 24'h2);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    hold_answers[1] = 1;
    send_line(line, 0, READ_UNCACHED);
    wait_until_held(1);
    send_line(line, 1, CLEAN_EVICT);
    conflict = request_of({12'b0, line}, 1, CONFLICT);
    send(conflict);
    wait_for_output(conflict, "BIConflict behind its own BISnp");
    if (model.outstanding_for({12'b0, line}) != 2)
      model.fail("requests behind the BISnp left before its answer");
    hold_answers[1] = 0;
    release_answers(1);
    settle();
  endtask

  // The awaited host sends BIConflict while only the kept tracker entry is free, and answers
  // its BISnp only after the BIConflict has left. Eight of the entries are victims, which keeps the
  // requests outstanding within the limit.
  task automatic errors_biconflict_credit();
    bit [33:0] line;
    bit [95:0] conflict;
    bit [31:0] occupancy;
    bit error;
    longint start;
    int others;
    others = USABLE_ENTRIES - 1;
    line = line_at(0, 5, 24'h2);
    for (int index = 8; index < others; index++)
      send_line(line_at(index % 4, 200 + index / 4, 24'hF40), 3, READ_EXCLUSIVE);
    send_line(line, 0, READ_EXCLUSIVE);
    fill_victim_sets(8, 3, 214, 24'hF48);
    settle();
    hold_answers = 4'b1001;
    evict_victims(8, 3, 214, 24'hF48);
    wait_until_held(8);
    for (int index = 8; index < others - 1; index++)
      send_line(line_at(index % 4, 200 + index / 4, 24'hF40), 2, READ_EXCLUSIVE);
    wait_until_held(others - 1);
    send_line(line, 1, READ_EXCLUSIVE);
    wait_until_held(others);
    send_line(line, 0, CLEAN_EVICT);
    wait_cycles(30);
    send_line(line_at((others - 1) % 4, 200 + (others - 1) / 4, 24'hF40), 2, READ_EXCLUSIVE);
    wait_until_held(USABLE_ENTRIES);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'(USABLE_ENTRIES))
      model.fail($sformatf("OCCUPANCY reads %h before the BIConflict, expected %0d entries", occupancy,
                           USABLE_ENTRIES));
    conflict = request_of({12'b0, line}, 0, CONFLICT);
    send(conflict);
    wait_for_output(conflict, "BIConflict with the tracker full");
    if (model.outstanding_for({12'b0, line}) != 2)
      model.fail("requests behind the BISnp left before its answer");
    hold_answers[0] = 0;
    release_answers(0);
    start = cycle;
    while (model.outstanding_for({12'b0, line}) != 0 && cycle - start < 600)
      @(posedge core_clk);
    if (model.outstanding_for({12'b0, line}) != 0)
      model.fail("replays behind the BIConflict did not drain with the tracker full");
    hold_answers = '0;
    release_answers(3);
    settle();
  endtask

  task automatic test_errors();
    bit [33:0] line;
    bit [33:0] other;
    bit [95:0] data;
    bit [3:0] reserved_opcodes[$];
    bit [95:0] waiting_heads[BANKS];
    bit [95:0] waiting_passes[BANKS];
    line = line_at(0, 80, 24'hF00);
    send_line(line, 1, READ_EXCLUSIVE);
    settle();

    // Out of range and reserved opcodes
    for (int bit_number = 34; bit_number < 46; bit_number++) begin
      bit [45:0] address;
      address = {12'b0, line};
      address[bit_number] = 1'b1;
      send(request_of(address, bit_number % 4, bit_number % 7));
    end
    reserved_opcodes = '{4'h3, 4'h5, 4'h6, 4'h7, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};
    foreach (reserved_opcodes[index])
      send(make_request({12'b0, line}, reserved_opcodes[index], index % 4, 2'(index), 2'(index + 1), random_word()));
    settle();
    send_line(line, 1, READ_DATA);
    settle();

    // Poisoned requests keep their poison
    other = line_at(1, 80, 24'hF01);
    data = request_of({12'b0, other}, 2, READ_DATA);
    data[75] = 1'b1;
    send(data);
    settle();
    data = request_of({12'b0, other}, 3, READ_EXCLUSIVE);
    data[75] = 1'b1;
    send(data);
    settle();

    // BIConflict passes with its poison as received
    send_line(line, 0, READ_DATA);
    send_line(line, 2, READ_DATA);
    send(request_of({12'b0, line}, 0, CONFLICT), 0, 1);
    data = request_of({12'b0, line}, 2, CONFLICT);
    data[75] = 1'b1;
    send(data, 0, 1);
    send(request_of({12'b0, line} | (46'd1 << 40), 3, CONFLICT));
    settle();
    send_line(line, 2, READ_DATA);
    settle();

    // A Pass or Error request accepted one to three cycles behind a new request of its bank stays
    // behind it, since that request is issued before the Pass or Error request reaches its queue
    for (int gap = 1; gap <= 3; gap++) begin
      bit [95:0] first;
      bit [95:0] passing;
      longint start;
      first = request_of({12'b0, line}, 1, READ_DATA);
      if (gap == 2)
        passing = make_request({12'b0, line}, 4'hE, 2, 2'b00, 2'b00, random_word());
      else
        passing = request_of({12'b0, line}, 1, CONFLICT);
      start = cycle + 2;
      send(first, start, 1);
      send(passing, start + gap, 1);
      settle();

      // An Error request leaves with poison set
      passing[75] = passing[75] || gap == 2;
      if (!left_at.exists(first) || !left_at.exists(passing) || left_at[passing] <= left_at[first])
        model.fail($sformatf("Pass or Error request %0d cycles behind an issued request of its bank left ahead of it",
                             gap));
    end

    // Pass and error requests overtake blocked requests to their line
    hold_answers = 4'b0110;
    send_line(line, 0, READ_EXCLUSIVE);
    wait_until_held(2);
    send_line(line, 1, READ_DATA);
    send(make_request({12'b0, line}, 4'h7, 3, 2'b00, 2'b00, random_word()));
    send_line(line, 1, CONFLICT);
    send(request_of({12'b0, line} | (46'd1 << 34), 0, READ_EXCLUSIVE));
    wait_cycles(60);
    if (model.outstanding_for({12'b0, line}) != 2 || request_queue.size() != 0 || m2s_req_valid)
      model.fail("pass or error request waited behind a blocked request");
    hold_answers = '0;
    release_answers(1);
    release_answers(2);
    settle();

    // Pass and error requests to the lines of most tracker entries
    for (int index = 0; index < USABLE_ENTRIES - 1; index++)
      send_line(line_at(index % 4, 160 + index / 4, 24'hF10), 1, READ_EXCLUSIVE);
    settle();
    hold_answers = 4'b0010;
    for (int index = 0; index < USABLE_ENTRIES - 1; index++)
      send_line(line_at(index % 4, 160 + index / 4, 24'hF10), 0, READ_EXCLUSIVE);
    wait_until_held(USABLE_ENTRIES - 1);
    for (int index = 0; index < USABLE_ENTRIES - 1; index++) begin
      send(request_of({12'b0, line_at(index % 4, 160 + index / 4, 24'hF10)}, 0, CONFLICT), 0, 1);
      send(make_request({12'b0, line_at(index % 4, 160 + index / 4, 24'hF10)}, 4'hB, 2, 2'b00, 2'b00,
                        random_word()), 0, 1);
    end
    for (int waited = 0; waited < 600 && (request_queue.size() != 0 || m2s_req_valid
                                          || model.outstanding_outputs > USABLE_ENTRIES - 1); waited++)
      @(posedge core_clk);
    for (int index = 0; index < USABLE_ENTRIES - 1; index++)
      if (model.outstanding_for({12'b0, line_at(index % 4, 160 + index / 4, 24'hF10)}) != 1)
        model.fail($sformatf("pass or error request to tracked line %0d did not leave", index));
    hold_answers = '0;
    release_answers(1);
    settle();

    // Pass and error requests at the head of a bank queue leave while the tracker is full. Five
    // victims fill it, so that the four requests that wait for an entry stay within the limit.
    for (int index = 0; index < USABLE_ENTRIES - 5; index++)
      send_line(line_at(index % 4, 170 + index / 4, 24'hF20), 1, READ_EXCLUSIVE);
    fill_victim_sets(5, 1, 184, 24'hF28);
    settle();
    hold_answers = 4'b0010;
    for (int index = 0; index < USABLE_ENTRIES - 5; index++)
      send_line(line_at(index % 4, 170 + index / 4, 24'hF20), 0, READ_EXCLUSIVE);
    wait_until_held(USABLE_ENTRIES - 5);
    evict_victims(5, 1, 184, 24'hF28);
    wait_until_held(USABLE_ENTRIES);
    for (int bank = 0; bank < BANKS; bank++) begin
      send_line(line_at(bank, 170, 24'hF20), 0, CONFLICT);
      send_line(line_at(bank, 171, 24'hF20), 0, CONFLICT);
      send(make_request({12'b0, line_at(bank, 191, 24'hF30)}, 4'hC, 3, 2'b00, 2'b00, random_word()));
    end
    wait_cycles(100);
    for (int bank = 0; bank < BANKS; bank++)
      if (model.outstanding_for({12'b0, line_at(bank, 170, 24'hF20)}) != 1
          || model.outstanding_for({12'b0, line_at(bank, 171, 24'hF20)}) != 1
          || model.outstanding_for({12'b0, line_at(bank, 191, 24'hF30)}) != 0)
        model.fail($sformatf("pass or error request at the head of bank queue %0d waited with the tracker full", bank));

    // Behind a request that waits for an entry they go ahead through the pass queue, in their own order
    for (int bank = 0; bank < BANKS; bank++) begin
      waiting_heads[bank] = request_of({12'b0, line_at(bank, 190, 24'hF30)}, 2, READ_DATA);
      send(waiting_heads[bank]);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      waiting_passes[bank] = request_of({12'b0, line_at(bank, 172, 24'hF20)}, 0, CONFLICT);
      send(request_of({12'b0, line_at(bank, 190, 24'hF30)}, 2, CONFLICT));
    end
    for (int bank = 0; bank < BANKS; bank++)
      send(make_request({12'b0, line_at(bank, 190, 24'hF30)}, 4'hD, 0, 2'b00, 2'b00, random_word()));
    for (int bank = 0; bank < BANKS; bank++)
      send(waiting_passes[bank]);
    wait_cycles(150);
    if (request_queue.size() != 0 || m2s_req_valid)
      model.fail("m2s_req_ready fell with room in the bank queues");
    for (int bank = 0; bank < BANKS; bank++)
      if (model.outstanding_for({12'b0, line_at(bank, 190, 24'hF30)}) != 1
          || model.outstanding_for({12'b0, line_at(bank, 172, 24'hF20)}) != 1)
        model.fail($sformatf("Pass or Error request behind a waiting head of bank %0d did not leave with the tracker full",
                             bank));
    hold_answers = '0;
    release_answers(1);
    settle();
    for (int bank = 0; bank < BANKS; bank++)
      if (!left_at.exists(waiting_passes[bank]) || !left_at.exists(waiting_heads[bank])
          || left_at[waiting_passes[bank]] >= left_at[waiting_heads[bank]])
        model.fail($sformatf("BIConflict of bank %0d did not leave ahead of the request that waited for an entry", bank));

    errors_biconflict_linked();
    errors_biconflict_credit();
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [7:0] mapped[$];
    bit [7:0] unmapped[$];
    bit [7:0] read_only[$];
    bit [33:0] line;
    mapped = '{REG_CONTROL, REG_STATUS, REG_OCCUPANCY, REG_ECC_INJECT, REG_CONFIG, REG_REQUESTS, REG_HITS,
               REG_MISSES, REG_EVICTIONS, REG_BISNP, REG_BLOCKED, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE,
               REG_BIRSP_UNEXPECTED, REG_REQUEST_ERRORS};
    unmapped = '{8'h14, 8'h18, 8'h1C, 8'h48, 8'h4C, 8'h50, 8'h80, 8'hC0, 8'hFC,
                 8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h21, 8'h43, 8'h47};
    read_only = '{REG_STATUS, REG_OCCUPANCY, REG_CONFIG, REG_REQUESTS, REG_HITS, REG_MISSES, REG_EVICTIONS,
                  REG_BISNP, REG_BLOCKED, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_BIRSP_UNEXPECTED,
                  REG_REQUEST_ERRORS};

    // Reset values and the address map
    foreach (mapped[index])
      check_register(mapped[index]);
    csr_expect(REG_CONFIG, CONFIG_VALUE);
    foreach (unmapped[index]) begin
      check_register(unmapped[index]);
      csr_write_checked(unmapped[index], 32'h0000_0000);
    end
    check_register(REG_CONTROL);
    foreach (read_only[index]) begin
      csr_write_checked(read_only[index], 32'hFFFF_FFFF);
      check_register(read_only[index]);
    end

    // Read-write fields
    csr_write_checked(REG_CONTROL, 32'hFFFF_FFF5);
    check_register(REG_CONTROL);
    csr_write_checked(REG_ECC_INJECT, 32'hFFFF_FFFE);
    check_register(REG_ECC_INJECT);
    csr_write_checked(REG_ECC_INJECT, 32'h0000_0000);
    csr_write_checked(REG_CONTROL, 32'h0000_000F);

    // Absent hosts get no BISnp and count as answered
    line = line_at(2, 90, 24'h1000);
    send_line(line, 1, READ_DATA);
    send_line(line, 2, READ_DATA);
    settle();
    csr_write_checked(REG_CONTROL, 32'h0000_000B);
    send_line(line, 0, READ_EXCLUSIVE);
    settle();
    line = line_at(3, 90, 24'h1001);
    send_line(line, 2, READ_EXCLUSIVE);
    settle();
    send_line(line, 0, READ_EXCLUSIVE);
    settle();
    csr_write_checked(REG_CONTROL, 32'h0000_000F);

    // A host removed while its snoop is outstanding is still awaited
    line = line_at(0, 91, 24'h1002);
    send_line(line, 2, READ_DATA);
    send_line(line, 3, READ_DATA);
    settle();
    hold_answers = 4'b1100;
    send_line(line, 0, READ_EXCLUSIVE);
    wait_until_held(2);
    csr_write_checked(REG_CONTROL, 32'h0000_000B);
    release_answers(3, 1);
    wait_cycles(150);
    if (model.outstanding_for({12'b0, line}) != 1)
      model.fail("request left before the removed host answered");
    hold_answers = '0;
    release_answers(2, 1);
    settle();
    line = line_at(1, 91, 24'h1003);
    send_line(line, 0, READ_DATA);
    send_line(line, 2, READ_DATA);
    settle();
    send_line(line, 1, READ_EXCLUSIVE);
    settle();
    csr_write_checked(REG_CONTROL, 32'h0000_000F);

    // Occupancy and its high-water mark
    for (int index = 0; index < 5; index++)
      send_line(line_at(index % 4, 95 + index, 24'h1100), 1, READ_EXCLUSIVE);
    settle();
    hold_answers = 4'b0010;
    for (int index = 0; index < 5; index++)
      send_line(line_at(index % 4, 95 + index, 24'h1100), 0, READ_EXCLUSIVE);
    send_line(line_at(0, 95, 24'h1100), 2, READ_DATA);
    send_line(line_at(1, 96, 24'h1100), 2, READ_DATA);
    wait_until_held(5);
    wait_cycles(40);
    csr_expect(REG_OCCUPANCY, {8'd0, 8'd7, 2'b0, 6'd5, 2'b0, 6'd5});
    hold_answers = '0;
    release_answers(1);
    settle();
    csr_expect(REG_OCCUPANCY, {8'd0, 8'd0, 2'b0, 6'd5, 2'b0, 6'd0});
    check_counters(1);

    // The credit count saturates
    grant_credits(260);
    drain();
    csr_expect(REG_STATUS, 32'h0000_FF01);

    $display("NOTE occupancy_peak from cycle %0d", cycle);
    test_occupancy_peak();
  endtask

  // OCCUPANCY PEAK
  // Host 0 holds 44 lines Exclusive in distinct sets, and host 1 then asks for all of them, one per
  // cycle, with host 0's answers held, so the entries in use climb by one a cycle while OCCUPANCY is
  // read back to back. A core reset before each round clears the highest field, and the requests
  // start at a later point of the read in each round. Every read checks the fields in csr_access.
  task automatic test_occupancy_peak();
    localparam int LINES = 44;
    localparam int ROUNDS = 8;
    bit [31:0] occupancy;
    bit error;
    int climbing;
    climbing = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      bit snooped;
      assert_core_reset();
      release_core_reset(4);
      wait_core_ready();
      open_credits(LINES + 8);
      for (int index = 0; index < LINES; index++)
        send_line(line_at(index % 4, 20 + index, 24'h1200), 0, READ_EXCLUSIVE);
      settle();

      hold_answers[0] = 1;
      snooped = 0;
      fork
        begin
          longint first;
          wait (csr_req === 1'b1);
          repeat (9 * round) @(posedge core_clk);
          first = cycle + 1;
          for (int index = 0; index < LINES; index++)
            send(request_of({12'b0, line_at(index % 4, 20 + index, 24'h1200)}, 1, READ_EXCLUSIVE), first + index, 1);
          wait_until_held(LINES);
          snooped = 1;
        end
        while (!snooped) begin
          csr_read(REG_OCCUPANCY, occupancy, error);
          if (!error && occupancy[5:0] > 0 && occupancy[5:0] < LINES)
            climbing++;
        end
      join
      hold_answers[0] = 0;
      release_answers(0);
      settle();
    end
    $display("NOTE occupancy_peak %0d reads while the entries climbed", climbing);
    if (climbing == 0)
      model.fail("no OCCUPANCY read landed while the entries climbed");
  endtask

  // CORE RESET
  // Core reset asserted a given number of core cycles into a register access.
  task automatic access_under_core_reset(bit write, int offset, bit [31:0] value, output bit acknowledged,
                                         output bit [31:0] read_data);
    bit error;
    bit done;
    real start;
    acknowledged = 0;
    fork
      csr_access(write, REG_CONTROL, value, read_data, error, done);
      begin
        wait (csr_req === 1'b1);
        start = $realtime;
        repeat (offset) @(negedge core_clk);
        assert_core_reset();
        release_core_reset(5);
      end
    join
    acknowledged = ack_rise_time > start && ack_rise_time < core_reset_time;
    access_timing = $sformatf("csr_req at %0.1f ns, core_rst_n low at %0.1f ns, csr_ack at %0.1f ns", start,
                              core_reset_time, ack_rise_time);
    if (!done)
      model.fail($sformatf("register access with core reset at offset %0d did not finish", offset));
    wait_core_ready();
    wait_cycles(4);
  endtask

  // Entry 0 with generation 1 snoops host 2 before a core reset, and after it entry 0 is allocated
  // again with generation 1 for host 2. The answer to the old BISnp comes before the first credit, so
  // it is dropped and counted, and the new request waits for the answer to the new BISnp.
  task automatic core_reset_stale_birsp();
    bit [33:0] line;
    bit [95:0] waiting;
    bit [23:0] stale;
    bit [31:0] occupancy;
    bit error;
    int seen;
    line = line_at(3, 44, 24'h1E00);
    send_line(line, 2, READ_EXCLUSIVE);
    settle();
    hold_answers[2] = 1;
    send_line(line, 1, READ_EXCLUSIVE);
    wait_until_held(1);
    stale = held_responses[0].data;
    if (stale[15:4] != {6'd1, 6'd0})
      model.fail($sformatf("BISnp before the reset names entry %0d generation %0d, expected entry 0 generation 1",
                           stale[9:4], stale[15:10]));
    assert_core_reset();
    hold_answers = '0;
    release_core_reset(6);
    wait_core_ready();

    // The same entry, generation and host after the reset, with no credit yet
    send_line(line, 2, READ_EXCLUSIVE);
    settle();
    waiting = request_of({12'b0, line}, 1, READ_EXCLUSIVE);
    send(waiting);
    wait_cycles(40);
    csr_read(REG_OCCUPANCY, occupancy, error);
    if (error || occupancy[5:0] != 6'd1)
      model.fail($sformatf("OCCUPANCY reads %h, expected one entry waiting for host 2", occupancy));
    answer(stale, cycle);
    wait_cycles(40);
    check_register(REG_BIRSP_UNEXPECTED);
    if (left_at.exists(waiting))
      model.fail("request was granted on an answer from before the core reset");

    // After the first credit the BISnp goes out and its answer is taken
    seen = model.bisnp_checked;
    grant_credits(8);
    wait_bisnp(seen);
    if (last_bisnp[61:50] != stale[15:4] || last_bisnp[63:62] != 2'd2)
      model.fail($sformatf("BISnp after the reset is %h, expected the BI tag and host of the stale answer", last_bisnp));
    wait_for_output(waiting, "request answered after the first credit");
    check_register(REG_BIRSP_UNEXPECTED);
    settle();
    $display("NOTE stale_birsp %h dropped before the first credit, the request left at cycle %0d after BISnp %h",
             stale, left_at[waiting], last_bisnp);
  endtask

  task automatic test_core_reset();
    bit [95:0] first;
    response_item_t late;
    bit acknowledged;
    bit [31:0] read_data;
    bit error;
    int cut_kinds[4];

    core_reset_stale_birsp();

    // Mid-traffic reset with a BIRsp still owed for a BISnp sent before it
    mixed_sets = 4;
    mixed_tags = 12;
    generator = GENERATOR_MIXED;
    generated = 0;
    generator_limit = 100000;
    while (model.bisnp_checked < 10 || responses.size() == 0)
      @(posedge core_clk);
    late = responses[0];
    assert_core_reset();
    release_core_reset(6);
    wait_cycles(10);
    grant_credits(5);
    for (int offset = 200; offset <= 320; offset++)
      credit_due.push_back(released_cycle + offset);
    answer(late.data);
    csr_read(REG_STATUS, read_data, error);
    if (!core_running && (error || read_data != 32'h0))
      model.fail($sformatf("STATUS reads %h during the tag clear", read_data));
    first = request_of({12'b0, line_at(2, 44, 24'h401)}, 0, READ_EXCLUSIVE);
    probe_data = first;
    probe_armed = 1;
    probe_latency = -1;
    send(first, 0, 1);
    wait_core_ready();
    wait_cycles(2);
    if (probe_accept_cycle != ready_rise_cycle)
      model.fail($sformatf("request held through the clear was accepted at cycle %0d, ready rose at %0d",
                           probe_accept_cycle, ready_rise_cycle));
    open_credits(8);
    settle();
    check_register(REG_STATUS);
    check_first_allocation();
    check_counters();
    run_generator(GENERATOR_MIXED, 300);
    settle();
    check_counters();

    // Core reset in each cycle of a register write, then of a read. An access whose csr_ack rises
    // after the reset began may have been performed on either side of it, so both outcomes pass.
    cut_kinds = '{0, 0, 0, 0};
    for (int offset = 0; offset <= 90; offset++) begin
      access_under_core_reset(1, offset, 32'h6, acknowledged, read_data);
      csr_read(REG_CONTROL, read_data, error);
      if (acknowledged ? read_data != 32'hF : read_data != 32'h6 && read_data != 32'hF)
        model.fail($sformatf("CONTROL reads %h after a write cut by core reset at offset %0d, expected %s (%s)",
                             read_data, offset, acknowledged ? "f" : "6 or f", access_timing));
      if (!acknowledged)
        cut_kinds[read_data == 32'h6 ? 0 : 1]++;
      model.host_present = read_data[3:0];
      csr_write_checked(REG_CONTROL, 32'h9);
      access_under_core_reset(0, offset, 32'h0, acknowledged, read_data);
      if (acknowledged ? read_data != 32'h9 : read_data != 32'h9 && read_data != 32'hF)
        model.fail($sformatf("read cut by core reset at offset %0d returns %h, expected %s (%s)", offset,
                             read_data, acknowledged ? "9" : "9 or f", access_timing));
      if (!acknowledged)
        cut_kinds[read_data == 32'h9 ? 2 : 3]++;
      check_register(REG_CONTROL);
    end
    $display("NOTE cut writes %0d kept and %0d cleared, cut reads %0d before and %0d after the reset",
             cut_kinds[0], cut_kinds[1], cut_kinds[2], cut_kinds[3]);
    if (cut_kinds[0] == 0 || cut_kinds[1] == 0 || cut_kinds[2] == 0 || cut_kinds[3] == 0)
      model.fail("core resets did not cut register accesses on both sides of the access");
    open_credits(8);
    run_generator(GENERATOR_MIXED, 200);
    settle();

    $display("NOTE read_core_reset from cycle %0d", cycle);
    test_read_core_reset();
    open_credits(8);
  endtask

  // READ CUT BY A CORE RESET
  // CONTROL holds 3 and a read of it is cut by a core reset that falls at a swept offset from the
  // rise of csr_req, with lengths of 4 to 11 core_clk cycles. A read starts at one of four reg_clk
  // edges whose core_clk phases are 0.30 to 0.44 ns apart, and the phases repeat exactly, so the core
  // acts the same up to the reset in every read of one phase and offset. Only whether it had
  // performed the read when the reset fell may then decide the result: 3 if it had, 0xF if not. A
  // result that changes with the length shows read data that changed while the reg_clk half took it.
  // csr_ack rises two reg_clk edges after the core's acknowledge at the earliest, so a reset that
  // falls less than a reg_clk period before csr_ack rises comes after the core's read.
  task automatic test_read_core_reset();
    localparam real PHASE_NS = 1470.0;   // 147 reg_clk and 1250 core_clk periods
    localparam int FIRST_OFFSET = 8;
    localparam int LAST_OFFSET = 38;
    real lengths[5];
    real slots[4];
    real phase_edge;
    int results[4][5];
    int returned[2];
    lengths = '{4.704, 10.584, 11.4, 11.76, 12.8};
    slots = '{0.0, 370.0, 740.0, 1110.0};
    returned = '{0, 0};
    @(posedge reg_clk);
    phase_edge = $realtime;
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      for (int index = 0; index < 5; index++)
        for (int slot = 0; slot < 4; slot++) begin
          bit [31:0] read_data;
          bit error;
          bit done;
          real request_time;
          real target;
          bit before_ack;
          csr_write_checked(REG_CONTROL, 32'h3);
          target = phase_edge + slots[slot]
                   + PHASE_NS * $ceil(($realtime - phase_edge - slots[slot] + 10.0) / PHASE_NS);
          #(target - 2.0 - $realtime);
          request_time = 0.0;
          fork
            csr_access(0, REG_CONTROL, 32'h0, read_data, error, done);
            begin
              wait (csr_req === 1'b1);
              request_time = $realtime;
              #(real'(offset));
              enter_core_reset();
              release_core_reset(lengths[index] / core_period_ns);
            end
          join
          before_ack = ack_rise_time > request_time && ack_rise_time < core_reset_time;
          access_timing = $sformatf("offset %0d ns, %0.3f ns reset: csr_req at %0.3f ns, core_rst_n low at %0.3f ns, csr_ack at %0.3f ns",
                                    offset, lengths[index], request_time, core_reset_time, ack_rise_time);
          if (!done || error || (read_data != 32'h3 && read_data != 32'hF))
            model.fail($sformatf("read of CONTROL = 3 cut by a core reset returns %h error %b done %b, expected 3 or f (%s)",
                                 read_data, error, done, access_timing));
          else if ((before_ack || core_reset_time > ack_rise_time - 9.9) && read_data != 32'h3)
            model.fail($sformatf("read of CONTROL = 3 performed before the core reset returns %h (%s)", read_data,
                                 access_timing));
          results[slot][index] = int'(read_data);
          returned[read_data == 32'h3 ? 0 : 1]++;
        end
      for (int slot = 0; slot < 4; slot++)
        if (results[slot].or() != results[slot].and())
          model.fail($sformatf("read cut by a core reset %0d ns after csr_req at phase %0d returns %h, %h, %h, %h and %h with resets of %0.3f, %0.3f, %0.3f, %0.3f and %0.3f ns",
                               offset, slot, results[slot][0], results[slot][1], results[slot][2], results[slot][3],
                               results[slot][4], lengths[0], lengths[1], lengths[2], lengths[3], lengths[4]));
    end
    wait_core_ready();
    $display("NOTE read_core_reset %0d reads returned 3 and %0d returned f", returned[0], returned[1]);
    if (returned[0] == 0 || returned[1] == 0)
      model.fail("core resets did not cut reads on both sides of the core's read");
  endtask

  // REG RESET
  task automatic test_reg_reset();
    longint delivered_before;
    bit [31:0] read_data;
    bit error;
    generator = GENERATOR_WORKLOAD;
    generated = 0;
    generator_limit = 64'd1 << 40;
    wait_cycles(300);

    // Reset alone in mid-traffic
    delivered_before = delivered;
    assert_reg_reset();
    release_reg_reset(6);
    if (delivered == delivered_before)
      model.fail("mc_req stopped during reg_rst_n");
    csr_expect(REG_CONFIG, CONFIG_VALUE);

    // Reset in each cycle of an access
    for (int offset = 0; offset < 15; offset++) begin
      bit [31:0] value;
      bit [31:0] previous;
      bit done;
      value = {12'b0, 8'(offset), 8'(3 * offset), 1'b0, 2'(offset), 1'b0};
      previous = {12'b0, model.ecc_inject};
      fork
        csr_access(offset % 3 != 2, offset % 3 == 2 ? REG_CONFIG : REG_ECC_INJECT, value, read_data, error, done);
        begin
          wait (csr_req === 1'b1);
          repeat (offset) @(negedge reg_clk);
          assert_reg_reset();
          release_reg_reset(4);
        end
      join
      csr_expect(REG_CONFIG, CONFIG_VALUE);
      csr_read(REG_ECC_INJECT, read_data, error);
      if (error || (read_data != previous && (offset % 3 == 2 || read_data != value)))
        model.fail($sformatf("ECC_INJECT reads %h after a write cut by reg_rst_n at offset %0d (%h or %h)",
                             read_data, offset, previous, value));
      model.ecc_inject = read_data[19:0];
    end
    generator = GENERATOR_OFF;
    settle();
  endtask

  // MINIMUM RESETS
  task automatic short_traffic(int count);
    open_credits(16);
    if (model.allocations == 0)
      check_first_allocation();
    mixed_sets = 4;
    mixed_tags = 12;
    run_generator(GENERATOR_MIXED, count);
    settle();
    csr_expect(REG_CONFIG, CONFIG_VALUE);
    check_register(REG_REQUESTS);
    check_register(REG_BISNP);
  endtask

  task automatic random_start(int count);
    mixed_sets = 4;
    mixed_tags = 12;
    generator = GENERATOR_MIXED;
    generated = 0;
    generator_limit = 64'd1 << 40;
    wait_cycles(count);
  endtask

  task automatic test_reset_min();
    bit [31:0] read_data;
    bit error;
    bit done;

    // Core reset alone
    random_start(500);
    assert_core_reset();
    release_core_reset(4);
    wait_core_ready();
    short_traffic(150);
    check_counters();

    // Reg reset alone
    random_start(300);
    assert_reg_reset();
    release_reg_reset(4);
    csr_expect(REG_CONFIG, CONFIG_VALUE);
    generator = GENERATOR_OFF;
    settle();

    // Both together
    random_start(400);
    fork
      begin
        assert_core_reset();
        release_core_reset(4);
      end
      begin
        assert_reg_reset();
        release_reg_reset(4);
      end
    join
    wait_core_ready();
    short_traffic(100);
    check_counters();

    // Both in each reg_clk cycle of an access
    for (int offset = 0; offset < 12; offset++) begin
      random_start(150);
      fork
        csr_access(offset % 2, offset % 2 ? REG_ECC_INJECT : REG_CONTROL, 32'h0000_0ABC, read_data, error, done);
        begin
          wait (csr_req === 1'b1);
          repeat (offset) @(negedge reg_clk);
          fork
            begin
              assert_core_reset();
              release_core_reset(4);
            end
            begin
              assert_reg_reset();
              release_reg_reset(4);
            end
          join
        end
      join
      wait_core_ready();
      csr_read(REG_ECC_INJECT, read_data, error);
      if (error || (read_data != 32'h0 && read_data != 32'h0000_0ABC))
        model.fail($sformatf("ECC_INJECT reads %h after both resets at offset %0d", read_data, offset));
      model.ecc_inject = read_data[19:0];
      if (read_data != 0)
        csr_write_checked(REG_ECC_INJECT, 32'h0);
      short_traffic(24);
    end

    // Core reset with reg_clk stopped
    settle();
    reg_clock_on = 0;
    assert_core_reset();
    release_core_reset(4);
    wait_core_ready();
    open_credits(16);
    check_first_allocation();
    mixed_sets = 4;
    run_generator(GENERATOR_MIXED, 60);
    settle();
    reg_clock_on = 1;
    csr_expect(REG_CONFIG, CONFIG_VALUE);

    // Reg reset with core_clk stopped
    core_clock_on = 0;
    assert_reg_reset();
    release_reg_reset(4);
    core_clock_on = 1;
    csr_expect(REG_CONFIG, CONFIG_VALUE);
    short_traffic(40);

    $display("NOTE register_power_up from cycle %0d", cycle);
    test_register_power_up();
  endtask

  // REGISTER PORT AT POWER-UP
  // A write to CONTROL or ECC_INJECT is stopped part way, which leaves the reg_clk half in a state
  // that power-up can leave it in: reg_clk stops, both resets fall, and core_rst_n leaves after its
  // minimum while reg_clk is still stopped. reg_clk starts again up to 15 ns later, or up to 3 us
  // later with traffic meanwhile, and reg_rst_n is held for 4 reg_clk cycles once it runs. The core
  // may perform no access before the reg_clk half has been reset, so both registers keep their reset
  // values.
  task automatic test_register_power_up();
    localparam int STARTS = 24;
    for (int start = 0; start < STARTS; start++) begin
      bit [7:0] address;
      bit [31:0] value;
      bit [31:0] read_data;
      bit error;
      bit done;
      real stop_ns;
      real restart_ns;
      address = start % 2 ? REG_ECC_INJECT : REG_CONTROL;
      value = random_word();
      if (address == REG_CONTROL)
        value[3:0] = 4'(random_range(0, 14));
      else
        value[4] = 1'b1;
      stop_ns = real'(random_range(0, 80));
      restart_ns = start % 4 < 2 ? real'(random_range(0, 15)) : real'(random_range(15, 3000));
      random_start(random_range(100, 300));
      generator = GENERATOR_OFF;
      settle();
      model.note($sformatf("power-up start %0d: write of %h to %h stopped %0.0f ns in, reg_clk back %0.0f ns later",
                           start, value, address, stop_ns, restart_ns));
      fork
        csr_access(1, address, value, read_data, error, done);
        begin
          wait (csr_req === 1'b1);
          #(stop_ns);
          reg_clock_on = 0;
          reg_rst_n = 1'b0;
          reg_resets++;
          enter_core_reset();
          fork
            release_core_reset(4);
            begin
              #(restart_ns);
              reg_clock_on = 1;
              repeat (4) @(posedge reg_clk);
              @(negedge reg_clk);
              reg_rst_n = 1'b1;
            end
            begin
              wait_core_ready();
              if (!reg_rst_n) begin
                open_credits(16);
                mixed_sets = 4;
                mixed_tags = 12;
                generator = GENERATOR_MIXED;
                generated = 0;
                generator_limit = 64'd1 << 40;
                wait (reg_rst_n === 1'b1);
                generator = GENERATOR_OFF;
              end
            end
          join
        end
      join
      settle();
      csr_read(REG_CONTROL, read_data, error);
      if (error || read_data != 32'hF)
        model.fail($sformatf("CONTROL reads %h after both resets, from a write of %h to %h stopped %0.0f ns in with reg_clk back %0.0f ns after the resets fell",
                             read_data, value, address, stop_ns, restart_ns));
      model.host_present = read_data[3:0];
      csr_read(REG_ECC_INJECT, read_data, error);
      if (error || read_data != 32'h0)
        model.fail($sformatf("ECC_INJECT reads %h after both resets, from a write of %h to %h stopped %0.0f ns in with reg_clk back %0.0f ns after the resets fell",
                             read_data, value, address, stop_ns, restart_ns));
      model.ecc_inject = read_data[19:0];
      if (model.host_present != 4'hF)
        csr_write_checked(REG_CONTROL, 32'hF);
      if (model.ecc_inject != 0)
        csr_write_checked(REG_ECC_INJECT, 32'h0);
      short_traffic(24);
    end
  endtask

endmodule
