`timescale 1ns/1ps

package snoop_filter_model_pkg;

  // SIZES
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int HOSTS = 4;
  localparam int TRACKER_ENTRIES = snoop_filter_pkg::TRACKER_ENTRIES;
  localparam int USABLE_ENTRIES = TRACKER_ENTRIES - 1;   // one entry is kept for replays
  localparam int REPLAY_SLOTS = snoop_filter_pkg::REPLAY_SLOTS;

  // STATE CODES
  localparam bit [1:0] STATE_INVALID = 2'b00;
  localparam bit [1:0] STATE_SHARED = 2'b01;
  localparam bit [1:0] STATE_EXCLUSIVE = 2'b10;
  localparam bit [1:0] STATE_PENDING = 2'b11;

  // OPCODES
  localparam bit [3:0] OP_MEM_INV = 4'h0;
  localparam bit [3:0] OP_MEM_RD = 4'h1;
  localparam bit [3:0] OP_MEM_RD_DATA = 4'h2;
  localparam bit [3:0] OP_BI_CONFLICT = 4'h4;
  localparam bit [3:0] OP_MEM_SPEC_RD = 4'h8;
  localparam bit [3:0] OP_MEM_INV_NT = 4'h9;
  localparam bit [3:0] OP_MEM_CLN_EVCT = 4'hA;
  localparam bit [3:0] OP_BISNP_INV = 4'h2;
  localparam bit [3:0] OP_BIRSP_I = 4'h0;

  // REGISTER MAP
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_OCCUPANCY = 8'h08;
  localparam bit [7:0] REG_ECC_INJECT = 8'h0C;
  localparam bit [7:0] REG_CONFIG = 8'h10;
  localparam bit [7:0] REG_REQUESTS = 8'h20;
  localparam bit [7:0] REG_HITS = 8'h24;
  localparam bit [7:0] REG_MISSES = 8'h28;
  localparam bit [7:0] REG_EVICTIONS = 8'h2C;
  localparam bit [7:0] REG_BISNP = 8'h30;
  localparam bit [7:0] REG_BLOCKED = 8'h34;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h38;
  localparam bit [7:0] REG_ECC_UNCORRECTABLE = 8'h3C;
  localparam bit [7:0] REG_BIRSP_UNEXPECTED = 8'h40;
  localparam bit [7:0] REG_REQUEST_ERRORS = 8'h44;

  // TRAFFIC GUARDS (core cycles)
  localparam int GUARD_BEFORE = 40;
  localparam int GUARD_AFTER = 30;
  localparam int REPLAY_CYCLES = 12;

  // A new request waits for tracker credits only when the tracker is within this margin of full,
  // and the hold covers the entries the filter still keeps after the model has released them.
  localparam int TIGHT_MARGIN = 8;
  localparam int TIGHT_HOLD = 200;

  // With tracker credits to spare and mc_req_ready high, a new request is issued within this many
  // cycles of its acceptance (full bank queues, replays and the other banks ahead of it).
  localparam int ISSUE_BOUND = 40;

  typedef enum int {
    CLASS_EXCLUSIVE,
    CLASS_SHARED,
    CLASS_UNCACHED,
    CLASS_EVICT,
    CLASS_PASS,
    CLASS_ERROR
  } request_class_e;

  typedef struct packed {
    bit [23:0] tag;
    bit [1:0] state;
    bit [3:0] presence;
  } way_t;

  // FIELD HELPERS
  function automatic request_class_e request_class(bit [95:0] request);
    bit [3:0] opcode;
    bit [1:0] meta_field;
    bit [1:0] meta_value;
    opcode = request[49:46];
    meta_field = request[54:53];
    meta_value = request[56:55];
    if (request[45:34] != 0)
      return CLASS_ERROR;
    case (opcode)
      OP_MEM_INV: return CLASS_EXCLUSIVE;
      OP_MEM_RD: begin
        if (meta_field == 2'b00 && meta_value == 2'b10)
          return CLASS_EXCLUSIVE;
        if (meta_field == 2'b00 && meta_value == 2'b11)
          return CLASS_SHARED;
        return CLASS_UNCACHED;
      end
      OP_MEM_RD_DATA: return CLASS_SHARED;
      OP_MEM_SPEC_RD: return CLASS_UNCACHED;
      OP_MEM_INV_NT: return CLASS_EXCLUSIVE;
      OP_BI_CONFLICT: return CLASS_PASS;
      OP_MEM_CLN_EVCT: return CLASS_EVICT;
      default: return CLASS_ERROR;
    endcase
  endfunction

  function automatic bit [1:0] fold_pairs(bit [33:0] line);
    bit [1:0] fold;
    fold = 2'b00;
    for (int pair = 1; pair < 17; pair++)
      fold = fold ^ line[2*pair+:2];
    return fold;
  endfunction

  function automatic int bank_of(bit [33:0] line);
    return int'(line[1:0] ^ fold_pairs(line));
  endfunction

  function automatic int set_of(bit [33:0] line);
    return int'(line[9:2]);
  endfunction

  function automatic bit [23:0] tag_of(bit [33:0] line);
    return line[33:10];
  endfunction

  function automatic bit [33:0] line_address(int bank, int set, bit [23:0] tag);
    bit [33:0] line;
    line = {tag, set[7:0], 2'b00};
    line[1:0] = bank[1:0] ^ fold_pairs(line);
    return line;
  endfunction

  function automatic int host_count(bit [3:0] hosts);
    return int'(hosts[0]) + int'(hosts[1]) + int'(hosts[2]) + int'(hosts[3]);
  endfunction

  function automatic bit [95:0] make_request(bit [45:0] line, bit [3:0] opcode, int host,
                                             bit [1:0] meta_field, bit [1:0] meta_value,
                                             bit [31:0] payload);
    bit [95:0] request;
    request = '0;
    request[45:0] = line;
    request[49:46] = opcode;
    request[52:50] = payload[2:0];
    request[54:53] = meta_field;
    request[56:55] = meta_value;
    request[72:57] = payload[18:3];
    request[74:73] = host[1:0];
    request[95:76] = {payload[31:19], payload[6:0]};
    return request;
  endfunction

  function automatic bit [23:0] make_birsp(bit [3:0] opcode, bit [5:0] entry, bit [5:0] generation,
                                           int host, bit [5:0] reserved);
    return {reserved, host[1:0], generation, entry, opcode};
  endfunction

  // EXPECTED MC_REQ OUTPUT
  class expected_output;
    bit [95:0] data;
    bit decided;            // the model has forwarded it
    bit blocked;            // it was linked or waited in a list
    bit pass_or_error;
    bit replayed;
    int bank;
    longint accepted_at;
  endclass

  class line_outputs;
    expected_output items[$];
  endclass

  class pending_request;
    bit [95:0] data;
    request_class_e request_class;
    expected_output output_record;
  endclass

  // TRACKER ENTRY
  class tracker_entry;
    bit [33:0] line;
    int bank;
    int set;
    bit victim;
    bit [3:0] awaited;      // present targets not yet answered
    bit [3:0] to_send;      // present targets of the current allocation
    bit [3:0] sent;         // BISnp seen at the port for the current allocation
    bit setwait;
    bit list_used;
    bit rearmed;
    pending_request list[$];
    int allocation;
    bit tag_known;
    bit [5:0] number;
    bit [5:0] generation;
    int last_host;
  endclass

  class snoop_filter_model;

    // FILTER STATE
    way_t ways[BANKS][SETS][WAYS];
    bit [6:0] plru[BANKS][SETS];
    int code_errors[BANKS][SETS];
    int forwarded[BANKS][SETS];     // lookups until one takes the set from the lookup two ahead
    tracker_entry entries[bit [33:0]];
    tracker_entry by_number[TRACKER_ENTRIES];
    line_outputs outputs[bit [45:0]];
    int outstanding_outputs;
    expected_output bank_passes[BANKS][$];   // Pass and Error requests not yet out, in arrival order
    expected_output bank_news[BANKS][$];     // other requests not yet out, in arrival order
    longint tight_until;                     // tracker credits may have held new requests back until here
    longint stalled_at;                      // last cycle with mc_req_ready low

    // REGISTERS AND COUNTERS
    bit [3:0] host_present;
    bit [19:0] ecc_inject;
    bit [31:0] requests;
    bit [31:0] hits;
    bit [31:0] misses;
    bit [31:0] evictions;
    bit [31:0] bisnp;
    bit [31:0] blocked;
    bit [31:0] ecc_corrected;
    bit [31:0] ecc_uncorrectable;
    bit [31:0] birsp_unexpected;
    bit [31:0] request_errors;
    int blocked_slack;      // linked lookups whose outcome a timing race may change
    int slots_in_use;
    int entries_high;
    int credits_held;
    bit credit_seen;        // a credit has been counted since the core reset
    bit clear_done;

    // BI TAG BOOKKEEPING
    bit [5:0] last_generation[TRACKER_ENTRIES];
    int hidden_at[TRACKER_ENTRIES];
    int hidden_allocations;
    int allocations;
    tracker_entry sending;

    // TRAFFIC GUARDS
    longint now;
    longint set_lock[int];
    longint line_lock[bit [33:0]];
    longint set_touch[int];
    longint line_touch[bit [33:0]];
    int replays_waiting[int];
    bit releasing[int];
    longint replay_free_at;

    // RESULTS
    int failures;
    int outputs_checked;
    int bisnp_checked;
    int birsp_checked;
    bit trace;

    function new();
      reset();
      failures = 0;
      outputs_checked = 0;
      bisnp_checked = 0;
      birsp_checked = 0;
      trace = 0;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    function void note(string message);
      if (trace)
        $display("TRACE cycle %0d: %s", now, message);
    endfunction

    function string set_text(int bank, int set);
      string text;
      text = $sformatf("bank %0d set %0d plru %b:", bank, set, plru[bank][set]);
      for (int way = 0; way < WAYS; way++)
        text = {text, $sformatf(" %h/%0d/%b", ways[bank][set][way].tag, ways[bank][set][way].state,
                                ways[bank][set][way].presence)};
      return text;
    endfunction

    // CORE RESET
    function void reset();
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < SETS; set++) begin
          plru[bank][set] = '0;
          code_errors[bank][set] = 0;
          forwarded[bank][set] = 0;
          for (int way = 0; way < WAYS; way++)
            ways[bank][set][way] = '0;
        end
      entries.delete();
      for (int number = 0; number < TRACKER_ENTRIES; number++) begin
        by_number[number] = null;
        last_generation[number] = '0;
        hidden_at[number] = 0;
      end
      outputs.delete();
      outstanding_outputs = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_passes[bank].delete();
        bank_news[bank].delete();
      end
      tight_until = -1;
      stalled_at = -1;
      host_present = 4'hF;
      ecc_inject = '0;
      requests = '0;
      hits = '0;
      misses = '0;
      evictions = '0;
      bisnp = '0;
      blocked = '0;
      ecc_corrected = '0;
      ecc_uncorrectable = '0;
      birsp_unexpected = '0;
      request_errors = '0;
      blocked_slack = 0;
      slots_in_use = 0;
      entries_high = 0;
      credits_held = 0;
      credit_seen = 0;
      clear_done = 0;
      hidden_allocations = 0;
      allocations = 0;
      sending = null;
      set_lock.delete();
      line_lock.delete();
      set_touch.delete();
      line_touch.delete();
      replays_waiting.delete();
      releasing.delete();
      replay_free_at = 0;
    endfunction

    // SET ACCESS
    function int set_key(int bank, int set);
      return bank * SETS + set;
    endfunction

    function void touch(int bank, int set, int way);
      bit [6:0] bits;
      bits = plru[bank][set];
      bits[0] = (way < 4);
      if (way < 4)
        bits[1] = (way < 2);
      else
        bits[2] = (way < 6);
      bits[3 + way / 2] = (way % 2 == 0);
      plru[bank][set] = bits;
    endfunction

    function bit way_choosable(int bank, int set, int first, int count);
      for (int way = first; way < first + count; way++)
        if (ways[bank][set][way].state != STATE_PENDING)
          return 1;
      return 0;
    endfunction

    function int plru_victim(int bank, int set);
      bit [6:0] bits;
      int half;
      int pair;
      int way;
      bits = plru[bank][set];
      half = bits[0];
      if (!way_choosable(bank, set, 4 * half, 4))
        half = 1 - half;
      pair = 2 * half + (half == 0 ? bits[1] : bits[2]);
      if (!way_choosable(bank, set, 2 * pair, 2))
        pair = pair ^ 1;
      way = 2 * pair + bits[3 + pair];
      if (!way_choosable(bank, set, way, 1))
        way = way ^ 1;
      return way;
    endfunction

    // Flips injected at a write stay in the stored code word until a lookup corrects them.
    function void write_set(int bank, int set, way_t old_ways[WAYS], bit corrected);
      bit changed;
      note(set_text(bank, set));
      changed = 0;
      for (int way = 0; way < WAYS; way++)
        if (ways[bank][set][way] != old_ways[way])
          changed = 1;
      if (!changed && !corrected)
        return;
      code_errors[bank][set] = 0;
      if (ecc_inject[0] && int'(ecc_inject[2:1]) == bank) begin
        code_errors[bank][set] = ecc_inject[3] ? 2 : 1;
        ecc_inject[0] = 1'b0;
      end
    endfunction

    // Returns 0 for a clean set, 1 when a single error was corrected, 2 for a double error.
    function int read_set(int bank, int set);
      if (forwarded[bank][set] > 0) begin
        forwarded[bank][set]--;
        if (forwarded[bank][set] == 0)
          return 0;
      end
      if (code_errors[bank][set] == 1) begin
        ecc_corrected++;
        return 1;
      end
      if (code_errors[bank][set] >= 2) begin
        ecc_uncorrectable++;
        return 2;
      end
      return 0;
    endfunction

    function bit [1:0] effective_state(way_t way);
      if (way.state != STATE_PENDING)
        return way.state;
      case (host_count(way.presence))
        0: return STATE_INVALID;
        1: return STATE_EXCLUSIVE;
        default: return STATE_SHARED;
      endcase
    endfunction

    // TRACKER
    function void count_occupancy();
      if (entries.size() > entries_high)
        entries_high = entries.size();
    endfunction

    function void new_allocation(tracker_entry entry, bit [3:0] targets, bit setwait);
      note($sformatf("allocate line %h targets %b setwait %0d victim %0d", entry.line, targets, setwait, entry.victim));
      entry.awaited = targets & host_present;
      entry.to_send = entry.awaited;
      entry.sent = '0;
      entry.setwait = setwait;
      entry.last_host = -1;
      allocations++;
      entry.allocation = allocations;
      if (entry.awaited == 0)
        hidden_allocations++;
    endfunction

    function tracker_entry allocate(bit [33:0] line);
      tracker_entry entry;
      entry = new();
      entry.line = line;
      entry.bank = bank_of(line);
      entry.set = set_of(line);
      entry.tag_known = 0;
      entry.rearmed = 0;
      entries[line] = entry;
      count_occupancy();
      return entry;
    endfunction

    function void free_entry(tracker_entry entry);
      if (entry.tag_known && by_number[entry.number] == entry)
        by_number[entry.number] = null;
      if (sending == entry)
        sending = null;
      entries.delete(entry.line);
    endfunction

    function void link(tracker_entry entry, pending_request request);
      blocked++;
      request.output_record.blocked = 1;
      entry.list.push_back(request);
      entry.list_used = 1;
      slots_in_use++;
    endfunction

    function void forward(pending_request request, bit poison);
      if (poison)
        request.output_record.data[75] = 1'b1;
      request.output_record.decided = 1;
    endfunction

    function void lock_scope(tracker_entry entry, longint deadline);
      if (entry.list_used || !entry.victim) begin
        if (!set_lock.exists(set_key(entry.bank, entry.set)) || set_lock[set_key(entry.bank, entry.set)] < deadline)
          set_lock[set_key(entry.bank, entry.set)] = deadline;
      end
      if (!line_lock.exists(entry.line) || line_lock[entry.line] < deadline)
        line_lock[entry.line] = deadline;
    endfunction

    // Decides a lookup that is not linked. Returns 1 when the request leaves, 0 when it waits.
    function bit decide(pending_request request, bit replay, tracker_entry own, bit corrected);
      bit [33:0] line;
      int bank;
      int set;
      bit [23:0] tag;
      int hit;
      int host;
      bit [3:0] requester;
      bit [3:0] presence;
      bit [3:0] others;
      bit [3:0] targets;
      bit pending;
      way_t old_ways[WAYS];
      int way;
      tracker_entry entry;
      line = request.data[33:0];
      bank = bank_of(line);
      set = set_of(line);
      tag = tag_of(line);
      host = int'(request.data[74:73]);
      requester = 4'b0001 << host;
      for (int index = 0; index < WAYS; index++)
        old_ways[index] = ways[bank][set][index];
      hit = -1;
      for (int index = 0; index < WAYS; index++)
        if (ways[bank][set][index].state != STATE_INVALID && ways[bank][set][index].tag == tag)
          hit = index;

      // HIT
      if (hit >= 0) begin
        hits++;
        touch(bank, set, hit);
        presence = ways[bank][set][hit].presence;
        pending = (ways[bank][set][hit].state == STATE_PENDING);
        others = presence & ~requester;
        targets = '0;
        case (request.request_class)
          CLASS_EXCLUSIVE: targets = others;
          CLASS_SHARED, CLASS_UNCACHED: begin
            if (effective_state(ways[bank][set][hit]) == STATE_EXCLUSIVE && others != 0)
              targets = others;
          end
          default: targets = '0;
        endcase
        if (targets != 0) begin
          ways[bank][set][hit].state = STATE_PENDING;
          ways[bank][set][hit].presence = presence & ~targets;
          write_set(bank, set, old_ways, corrected);
          if (own == null) begin
            entry = allocate(line);
            entry.list.push_back(request);
            entry.list_used = 1;
            slots_in_use++;
          end else begin
            entry = own;
            entry.rearmed = 1;
          end
          request.output_record.blocked = 1;
          new_allocation(entry, targets, 0);
          return 0;
        end
        case (request.request_class)
          CLASS_EXCLUSIVE: begin
            ways[bank][set][hit].presence = requester;
            if (!pending)
              ways[bank][set][hit].state = STATE_EXCLUSIVE;
          end
          CLASS_SHARED: begin
            ways[bank][set][hit].presence = presence | requester;
            if (!pending)
              ways[bank][set][hit].state = STATE_SHARED;
          end
          CLASS_EVICT: begin
            ways[bank][set][hit].presence = presence & ~requester;
            if (!pending && (presence & ~requester) == 0)
              ways[bank][set][hit].state = STATE_INVALID;
          end
          default: ;
        endcase
        write_set(bank, set, old_ways, corrected);
        forward(request, 0);
        return 1;
      end

      // MISS
      misses++;
      if (request.request_class == CLASS_UNCACHED || request.request_class == CLASS_EVICT) begin
        write_set(bank, set, old_ways, corrected);
        forward(request, 0);
        return 1;
      end
      way = -1;
      for (int index = WAYS - 1; index >= 0; index--)
        if (ways[bank][set][index].state == STATE_INVALID)
          way = index;
      if (way < 0 && !way_choosable(bank, set, 0, WAYS)) begin
        write_set(bank, set, old_ways, corrected);
        if (own == null) begin
          entry = allocate(line);
          entry.list.push_back(request);
          entry.list_used = 1;
          slots_in_use++;
        end else begin
          entry = own;
          entry.rearmed = 1;
        end
        request.output_record.blocked = 1;
        new_allocation(entry, '0, 1);
        return 0;
      end
      if (way < 0) begin
        bit [33:0] victim_line;
        way = plru_victim(bank, set);
        victim_line = line_address(bank, set, ways[bank][set][way].tag);
        evictions++;
        if (entries.exists(victim_line))
          fail($sformatf("model chose victim %h that has a tracker entry", victim_line));
        entry = allocate(victim_line);
        entry.victim = 1;
        entry.list_used = 0;
        new_allocation(entry, ways[bank][set][way].presence, 0);
        if (entry.awaited == 0)
          free_entry(entry);
      end
      ways[bank][set][way].tag = tag;
      ways[bank][set][way].presence = requester;
      if (replay)
        ways[bank][set][way].state = STATE_PENDING;
      else if (request.request_class == CLASS_EXCLUSIVE)
        ways[bank][set][way].state = STATE_EXCLUSIVE;
      else
        ways[bank][set][way].state = STATE_SHARED;
      touch(bank, set, way);
      write_set(bank, set, old_ways, corrected);
      forward(request, 0);
      return 1;
    endfunction

    // Replays the list of an entry whose hosts have answered, then releases or frees it.
    function void complete(tracker_entry entry);
      int replays;
      int expired[$];
      replays = 0;
      note($sformatf("complete line %h list %0d", entry.line, entry.list.size()));
      while (entry.list.size() > 0 && entry.awaited == 0 && !entry.setwait) begin
        pending_request request;
        int check;
        request = entry.list[0];
        replays++;
        check = read_set(entry.bank, entry.set);
        if (check == 2 || decide(request, 1, entry, check == 1)) begin
          if (check == 2)
            forward(request, 1);
          request.output_record.replayed = 1;
          replays_waiting[set_key(entry.bank, entry.set)]++;
          entry.list.pop_front();
          slots_in_use--;
        end
      end

      // One replay or release is in flight at a time and entries take turns, so a set
      // stays locked until the whole replay backlog has drained, not only its own entry.
      if (entry.list_used) begin
        if (replay_free_at < now)
          replay_free_at = now;
        replay_free_at = replay_free_at + REPLAY_CYCLES * (replays + 1);
        foreach (releasing[key])
          if (set_lock[key] < now)
            expired.push_back(key);
        foreach (expired[index])
          releasing.delete(expired[index]);
        releasing[set_key(entry.bank, entry.set)] = 1;
        foreach (releasing[key])
          set_lock[key] = replay_free_at + GUARD_AFTER;
      end
      lock_scope(entry, now + GUARD_AFTER);
      if (entry.awaited != 0 || entry.setwait)
        return;
      if (entry.list_used)
        release_entry(entry);
      else
        free_entry(entry);
    endfunction

    function void release_entry(tracker_entry entry);
      way_t old_ways[WAYS];
      int check;
      bit [23:0] tag;
      tag = tag_of(entry.line);
      for (int index = 0; index < WAYS; index++)
        old_ways[index] = ways[entry.bank][entry.set][index];
      check = read_set(entry.bank, entry.set);
      if (check != 2) begin
        for (int index = 0; index < WAYS; index++)
          if (ways[entry.bank][entry.set][index].state == STATE_PENDING
              && ways[entry.bank][entry.set][index].tag == tag) begin
            ways[entry.bank][entry.set][index].state = effective_state(ways[entry.bank][entry.set][index]);
            if (ways[entry.bank][entry.set][index].state == STATE_INVALID)
              ways[entry.bank][entry.set][index].presence = '0;
          end
        write_set(entry.bank, entry.set, old_ways, check == 1);
      end
      free_entry(entry);
      wake_set(entry.bank, entry.set);
    endfunction

    function void wake_set(int bank, int set);
      tracker_entry waiting[$];
      foreach (entries[line])
        if (entries[line].setwait && entries[line].bank == bank && entries[line].set == set)
          waiting.push_back(entries[line]);
      waiting.sort(item) with (item.allocation);
      foreach (waiting[index]) begin
        if (entries.exists(waiting[index].line) && waiting[index].setwait) begin
          waiting[index].setwait = 0;
          complete(waiting[index]);
        end
      end
    endfunction

    // PORT EVENTS
    function void accept(bit [95:0] data);
      pending_request request;
      expected_output record;
      bit [33:0] line;
      int check;
      tracker_entry entry;
      requests++;
      note($sformatf("accept %h line %h bank %0d set %0d", data, data[33:0], bank_of(data[33:0]), set_of(data[33:0])));
      record = new();
      record.data = data;
      record.bank = bank_of(data[33:0]);
      record.accepted_at = now;
      if (!outputs.exists(data[45:0]))
        outputs[data[45:0]] = new();
      outputs[data[45:0]].items.push_back(record);
      outstanding_outputs++;
      request = new();
      request.data = data;
      request.request_class = request_class(data);
      request.output_record = record;
      line = data[33:0];
      set_touch[set_key(bank_of(line), set_of(line))] = now;
      line_touch[line] = now;
      if (request.request_class == CLASS_ERROR || request.request_class == CLASS_PASS) begin
        if (request.request_class == CLASS_ERROR)
          request_errors++;
        record.pass_or_error = 1;
        bank_passes[record.bank].push_back(record);
        forward(request, request.request_class == CLASS_ERROR);
        return;
      end
      bank_news[record.bank].push_back(record);
      entry = entries.exists(line) ? entries[line] : null;
      check = read_set(bank_of(line), set_of(line));
      if (check == 2) begin
        if (entry != null)
          link(entry, request);
        else
          forward(request, 1);
        return;
      end
      if (entry != null) begin
        way_t old_ways[WAYS];
        for (int index = 0; index < WAYS; index++)
          old_ways[index] = ways[bank_of(line)][set_of(line)][index];
        link(entry, request);
        write_set(bank_of(line), set_of(line), old_ways, check == 1);
        return;
      end
      if (!decide(request, 0, null, check == 1)) begin
        entry = entries[line];
        if (entry.awaited == 0 && !entry.setwait)
          complete(entry);
      end
    endfunction

    function int position_of(expected_output items[$], expected_output item);
      foreach (items[index])
        if (items[index] == item)
          return index;
      fail($sformatf("model lost the record of %h", item.data));
      return 0;
    endfunction

    // A Pass or Error request leaves after the earlier ones of its bank, and after every lookup issued
    // to its bank ahead of it. It may go past an earlier new request of its bank that was not yet
    // issued. The model takes a request as issued once it has been accepted ISSUE_BOUND cycles
    // before the Pass or Error request, with the tracker never short of an entry or a replay slot
    // and mc_req_ready never low since. Blocked requests are passed at will.
    function void check_pass_order(expected_output record);
      if (bank_passes[record.bank][0] != record)
        fail($sformatf("mc_req %h left ahead of earlier Pass or Error request %h of bank %0d", record.data,
                       bank_passes[record.bank][0].data, record.bank));
      bank_passes[record.bank].delete(position_of(bank_passes[record.bank], record));
      foreach (bank_news[record.bank][index]) begin
        expected_output earlier;
        earlier = bank_news[record.bank][index];
        if (earlier.accepted_at + ISSUE_BOUND <= record.accepted_at && !earlier.blocked
            && tight_until < earlier.accepted_at && stalled_at < earlier.accepted_at) begin
          fail($sformatf("mc_req %h left ahead of request %h of bank %0d, which was issued before it", record.data,
                         earlier.data, record.bank));
          break;
        end
      end
    endfunction

    function void tick(bit egress_ready);
      longint horizon;
      if (!egress_ready)
        stalled_at = now;
      if (entries.size() >= TRACKER_ENTRIES - TIGHT_MARGIN || slots_in_use >= REPLAY_SLOTS - TIGHT_MARGIN) begin
        horizon = (replay_free_at > now ? replay_free_at : now) + TIGHT_HOLD;
        if (horizon > tight_until)
          tight_until = horizon;
      end
    endfunction

    function void note_credit();
      credit_seen = 1;
    endfunction

    function void observe_output(bit [95:0] data);
      line_outputs queue;
      int found;
      outputs_checked++;
      note($sformatf("mc_req %h", data));
      if (!outputs.exists(data[45:0]) || outputs[data[45:0]].items.size() == 0) begin
        fail($sformatf("mc_req %h has no accepted request to its line", data));
        return;
      end
      queue = outputs[data[45:0]];
      found = -1;
      foreach (queue.items[index])
        if (found < 0 && queue.items[index].decided && queue.items[index].data == data)
          found = index;
      if (found < 0) begin
        fail($sformatf("mc_req %h not expected; oldest request to its line is %h (%s)",
                       data, queue.items[0].data, queue.items[0].decided ? "due" : "still waiting"));
        return;
      end
      for (int index = 0; index < found; index++)
        if (!queue.items[found].pass_or_error || queue.items[index].pass_or_error) begin
          fail($sformatf("mc_req %h left ahead of earlier request %h to its line", data, queue.items[index].data));
          break;
        end
      if (queue.items[found].pass_or_error)
        check_pass_order(queue.items[found]);
      else
        bank_news[queue.items[found].bank].delete(position_of(bank_news[queue.items[found].bank],
                                                              queue.items[found]));
      if (queue.items[found].replayed) begin
        int key;
        key = set_key(bank_of(data[33:0]), set_of(data[33:0]));
        replays_waiting[key]--;
        if (!set_lock.exists(key) || set_lock[key] < now + GUARD_AFTER)
          set_lock[key] = now + GUARD_AFTER;
      end
      queue.items.delete(found);
      outstanding_outputs--;
    endfunction

    function void observe_bisnp(bit [63:0] data);
      bit [33:0] line;
      int host;
      bit [5:0] number;
      bit [5:0] generation;
      tracker_entry entry;
      bisnp++;
      bisnp_checked++;
      note($sformatf("bisnp %h", data));
      line = data[33:0];
      host = int'(data[63:62]);
      number = data[55:50];
      generation = data[61:56];
      if (data[49:46] != OP_BISNP_INV || data[45:34] != 0) begin
        fail($sformatf("BISnp %h has a wrong opcode or address", data));
        return;
      end
      if (!entries.exists(line)) begin
        fail($sformatf("BISnp %h to host %0d for line %h that needs no snoop", data, host, line));
        return;
      end
      entry = entries[line];
      if (!entry.to_send[host] || entry.sent[host]) begin
        fail($sformatf("BISnp %h to host %0d not expected (targets %b, sent %b)", data, host, entry.to_send, entry.sent));
        return;
      end
      if (sending != null && sending != entry)
        fail($sformatf("BISnp %h interleaves with the allocation of line %h", data, sending.line));
      if (entry.sent != 0) begin
        if (number != entry.number || generation != entry.generation)
          fail($sformatf("BISnp %h carries BI tag %0d/%0d, allocation uses %0d/%0d",
                         data, number, generation, entry.number, entry.generation));
        if (host <= entry.last_host)
          fail($sformatf("BISnp %h to host %0d after host %0d of one allocation", data, host, entry.last_host));
      end else begin
        int step;
        int hidden;
        if (number >= TRACKER_ENTRIES)
          fail($sformatf("BISnp %h names entry %0d", data, number));
        else if (by_number[number] != null && by_number[number] != entry)
          fail($sformatf("BISnp %h names entry %0d, still in use for line %h", data, number, by_number[number].line));
        else if (entry.rearmed && entry.tag_known && number != entry.number)
          fail($sformatf("BISnp %h re-arms entry %0d as %0d", data, entry.number, number));
        else begin
          step = (int'(generation) - int'(last_generation[number]) + 64) % 64;
          hidden = hidden_allocations - hidden_at[number];
          if (step < 1 || (hidden < 63 && step > 1 + hidden))
            fail($sformatf("BISnp %h generation %0d follows %0d on entry %0d", data, generation,
                           last_generation[number], number));
          last_generation[number] = generation;
          hidden_at[number] = hidden_allocations;
          if (entry.tag_known && by_number[entry.number] == entry)
            by_number[entry.number] = null;
          entry.number = number;
          entry.generation = generation;
          entry.tag_known = 1;
          by_number[number] = entry;
        end
      end
      entry.sent[host] = 1'b1;
      entry.last_host = host;
      sending = (entry.sent == entry.to_send) ? null : entry;
    endfunction

    // Tells whether a BIRsp would be taken, without acting on it.
    function tracker_entry birsp_target(bit [23:0] data);
      int host;
      bit [5:0] number;
      tracker_entry entry;
      host = int'(data[17:16]);
      number = data[9:4];
      if (data[3:0] != OP_BIRSP_I || number >= TRACKER_ENTRIES)
        return null;
      entry = by_number[number];
      if (entry == null || !entries.exists(entry.line) || entries[entry.line] != entry)
        return null;
      if (entry.generation != data[15:10] || !entry.awaited[host] || !entry.sent[host])
        return null;
      return entry;
    endfunction

    function void observe_birsp(bit [23:0] data);
      tracker_entry entry;
      birsp_checked++;
      entry = credit_seen ? birsp_target(data) : null;
      note($sformatf("birsp %h %s", data, entry == null ? "dropped" : "taken"));
      if (entry == null) begin
        birsp_unexpected++;
        return;
      end
      entry.awaited[int'(data[17:16])] = 1'b0;
      if (entry.awaited == 0 && !entry.setwait)
        complete(entry);
    endfunction

    // TRAFFIC GUARDS
    function bit may_present(bit [95:0] data);
      bit [33:0] line;
      int key;
      line = data[33:0];
      key = set_key(bank_of(line), set_of(line));
      if (set_lock.exists(key) && set_lock[key] > now)
        return 0;
      if (replays_waiting.exists(key) && replays_waiting[key] > 0)
        return 0;
      if (line_lock.exists(line) && line_lock[line] > now)
        return 0;
      return 1;
    endfunction

    function void note_presented(bit [95:0] data);
      bit [33:0] line;
      line = data[33:0];
      set_touch[set_key(bank_of(line), set_of(line))] = now;
      line_touch[line] = now;
    endfunction

    // A BIRsp that would finish an entry waits until recent lookups in its scope are done.
    function bit may_answer(bit [23:0] data);
      tracker_entry entry;
      int key;
      longint recent;
      entry = birsp_target(data);
      if (entry == null || entry.awaited != (4'b0001 << int'(data[17:16])))
        return 1;
      key = set_key(entry.bank, entry.set);
      if ((entry.list_used || !entry.victim) && set_lock.exists(key) && set_lock[key] > now)
        return 0;
      if ((entry.list_used || !entry.victim) && replays_waiting.exists(key) && replays_waiting[key] > 0)
        return 0;
      recent = line_touch.exists(entry.line) ? line_touch[entry.line] : -1000;
      if ((entry.list_used || !entry.victim) && set_touch.exists(key) && set_touch[key] > recent)
        recent = set_touch[key];
      if (now - recent >= GUARD_BEFORE) begin
        lock_scope(entry, now + GUARD_BEFORE);
        return 1;
      end
      lock_scope(entry, recent + GUARD_BEFORE + 1);
      return 0;
    endfunction

    // REGISTERS
    function bit [31:0] register_value(bit [7:0] address, output bit error);
      error = 0;
      case (address)
        REG_CONTROL: return {28'b0, host_present};
        REG_STATUS: return {16'b0, 8'(credits_held), 7'b0, clear_done};
        REG_OCCUPANCY: return {8'b0, 8'(slots_in_use), 2'b0, 6'(entries_high), 2'b0, 6'(entries.size())};
        REG_ECC_INJECT: return {12'b0, ecc_inject};
        REG_CONFIG: return {16'b0, 8'(REPLAY_SLOTS), 8'(TRACKER_ENTRIES)};
        REG_REQUESTS: return requests;
        REG_HITS: return hits;
        REG_MISSES: return misses;
        REG_EVICTIONS: return evictions;
        REG_BISNP: return bisnp;
        REG_BLOCKED: return blocked;
        REG_ECC_CORRECTED: return ecc_corrected;
        REG_ECC_UNCORRECTABLE: return ecc_uncorrectable;
        REG_BIRSP_UNEXPECTED: return birsp_unexpected;
        REG_REQUEST_ERRORS: return request_errors;
        default: begin
          error = 1;
          return '0;
        end
      endcase
    endfunction

    function bit write_register(bit [7:0] address, bit [31:0] data);
      case (address)
        REG_CONTROL: host_present = data[3:0];
        REG_ECC_INJECT: ecc_inject = data[19:0];
        default: return 1;
      endcase
      return 0;
    endfunction

    function int outstanding_for(bit [45:0] line);
      return outputs.exists(line) ? outputs[line].items.size() : 0;
    endfunction

    function bit idle();
      return outstanding_outputs == 0 && entries.size() == 0;
    endfunction

    function string pending_summary();
      string text;
      int shown;
      text = $sformatf("%0d outputs and %0d entries outstanding", outstanding_outputs, entries.size());
      shown = 0;
      foreach (outputs[line])
        if (outputs[line].items.size() > 0 && shown < 4) begin
          text = {text, $sformatf("; line %h waits for %h", line, outputs[line].items[0].data)};
          shown++;
        end
      foreach (entries[line])
        if (shown < 8) begin
          text = {text, $sformatf("; entry of %h awaits %b sent %b setwait %0d list %0d",
                                  line, entries[line].awaited, entries[line].sent,
                                  entries[line].setwait, entries[line].list.size())};
          shown++;
        end
      return text;
    endfunction

  endclass

endpackage
