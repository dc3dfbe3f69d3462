// Back-invalidate snoop filter of the CXL shared-memory expander.
module snoop_filter
  import snoop_filter_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        m2s_req_valid,
  input  logic [95:0] m2s_req_data,
  output logic        m2s_req_ready,
  input  logic        m2s_birsp_valid,
  input  logic [23:0] m2s_birsp_data,
  output logic        m2s_birsp_ready,
  output logic        s2m_bisnp_valid,
  output logic [63:0] s2m_bisnp_data,
  input  logic        s2m_bisnp_credit,
  output logic        mc_req_valid,
  output logic [95:0] mc_req_data,
  input  logic        mc_req_ready,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic reg_reset_n;

  sync_reset u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  sync_reset u_reg_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  // The reg_clk half's reset, as seen by the core half of the register port. It asserts without a clock
  // edge, so the core half waits for a reset of the reg_clk half even when reg_clk has not started.
  logic port_ready;

  sync_reset u_port_ready (
    .clk         (core_clk),
    .reset_in_n  (reg_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (port_ready)
  );

  // ROOT CLOCK GATES
  logic [3:0] bank_enable;
  logic       tracker_enable;
  logic       top_enable;
  logic [3:0] bank_clk;
  logic       tracker_clk;
  logic       top_clk;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (bank_enable[bank]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[bank])
    );
  end

  clock_gate u_tracker_gate (
    .clk       (core_clk),
    .enable    (tracker_enable),
    .scan_en   (scan_en),
    .gated_clk (tracker_clk)
  );

  clock_gate u_top_gate (
    .clk       (core_clk),
    .enable    (top_enable),
    .scan_en   (scan_en),
    .gated_clk (top_clk)
  );

  // INGRESS
  localparam int PASS_DEPTH = 2;

  logic [3:0]      clear_done;
  logic [3:0][2:0] queue_count;
  logic [3:0][1:0] pass_count;
  logic            request_valid;
  logic [95:0]     request;
  logic [3:0]      request_push;
  logic [3:0]      pass_push;
  logic [95:0]     pass_request;
  logic [2:0]      request_order;
  logic            skid_valid;
  logic            birsp_arrived;
  logic            birsp_valid;
  logic [23:0]     birsp_data;
  logic            clear_finished;
  logic            req_ready;
  logic            birsp_ready;

  request_ingress #(
    .PASS_DEPTH (PASS_DEPTH)
  ) u_ingress (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear_done      (clear_done),
    .top_running     (top_enable),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_data    (m2s_req_data),
    .m2s_req_ready   (req_ready),
    .m2s_birsp_valid (m2s_birsp_valid),
    .m2s_birsp_data  (m2s_birsp_data),
    .m2s_birsp_ready (birsp_ready),
    .queue_count     (queue_count),
    .pass_count      (pass_count),
    .request_valid   (request_valid),
    .request         (request),
    .request_push    (request_push),
    .pass_push       (pass_push),
    .pass_request    (pass_request),
    .request_order   (request_order),
    .skid_valid      (skid_valid),
    .birsp_arrived   (birsp_arrived),
    .birsp_valid     (birsp_valid),
    .birsp_data      (birsp_data),
    .clear_finished  (clear_finished)
  );

  // BANK QUEUES
  logic [3:0]       queue_valid;
  logic [3:0][95:0] queue_head;
  logic [3:0]       queue_pop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    request_queue u_queue (
      .clk          (top_clk),
      .rst_n        (core_reset_n),
      .push         (request_push[bank]),
      .push_request (request),
      .pop          (queue_pop[bank]),
      .head_request (queue_head[bank]),
      .count        (queue_count[bank]),
      .not_empty    (queue_valid[bank])
    );
  end

  // PASS QUEUES
  logic [3:0]       pass_valid;
  logic [3:0][95:0] pass_head;
  logic [3:0][2:0]  pass_order;
  logic [3:0]       pass_pop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_pass
    request_queue #(
      .DEPTH (PASS_DEPTH),
      .WIDTH (99)
    ) u_queue (
      .clk          (top_clk),
      .rst_n        (core_reset_n),
      .push         (pass_push[bank]),
      .push_request ({request_order, pass_request}),
      .pop          (pass_pop[bank]),
      .head_request ({pass_order[bank], pass_head[bank]}),
      .count        (pass_count[bank]),
      .not_empty    (pass_valid[bank])
    );
  end

  // SCHEDULER
  logic                  replay_valid;
  logic [1:0]            replay_kind;
  logic [ENTRY_BITS-1:0] replay_entry;
  logic [95:0]           replay_request;
  logic                  replay_ready;
  logic                  holding_valid;
  logic [ENTRY_BITS-1:0] free_entries;
  logic [7:0]            free_slots;
  logic [3:0][2:0]       result_count;
  logic [3:0]            lookup_valid;
  logic                  tracker_lookup_valid;
  logic [1:0]            lookup_kind;
  logic [95:0]           lookup_request;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [1:0]            lookup_bank;
  logic [3:0]            bank_active;
  logic                  lookups_in_flight;

  issue_scheduler u_scheduler (
    .clk                  (top_clk),
    .rst_n                (core_reset_n),
    .queue_valid          (queue_valid),
    .queue_head           (queue_head),
    .queue_push           (request_push),
    .queue_pop            (queue_pop),
    .pass_valid           (pass_valid),
    .pass_head            (pass_head),
    .pass_order           (pass_order),
    .pass_push            (pass_push),
    .pass_pop             (pass_pop),
    .replay_valid         (replay_valid),
    .replay_kind          (replay_kind),
    .replay_entry         (replay_entry),
    .replay_request       (replay_request),
    .replay_ready         (replay_ready),
    .holding_valid        (holding_valid),
    .free_entries         (free_entries),
    .free_slots           (free_slots),
    .result_count         (result_count),
    .lookup_valid         (lookup_valid),
    .tracker_lookup_valid (tracker_lookup_valid),
    .lookup_kind          (lookup_kind),
    .lookup_request       (lookup_request),
    .lookup_entry         (lookup_entry),
    .lookup_bank          (lookup_bank),
    .bank_active          (bank_active),
    .lookups_in_flight    (lookups_in_flight)
  );

  // BANK RESULTS
  logic [3:0]       result_valid;
  logic [3:0]       result_forward;
  logic [3:0][95:0] result_request;
  logic [3:0]       result_hit;
  logic [3:0]       result_miss;
  logic [3:0]       result_blocked;
  logic [3:0]       result_error;
  logic [3:0]       result_ecc_corrected;
  logic [3:0]       result_ecc_uncorrectable;
  logic [3:0]       result_arm;
  logic [3:0]       result_setwait;
  logic [3:0][3:0]  result_hosts;
  logic [3:0]       result_victim;
  logic [3:0][31:0] result_victim_address;
  logic [3:0][3:0]  result_victim_hosts;
  logic [3:0]       ecc_injected;
  logic [3:0][1:0]  bank_scan_out;

  // Only one bank is in WR in any cycle, so the tracker and the counters see the OR of the
  // results gated by each bank's valid.
  logic        wr_valid;
  logic        wr_hit;
  logic        wr_miss;
  logic        wr_blocked;
  logic        wr_error;
  logic        wr_ecc_corrected;
  logic        wr_ecc_uncorrectable;
  logic        wr_arm;
  logic        wr_setwait;
  logic [3:0]  wr_hosts;
  logic        wr_victim;
  logic [31:0] wr_victim_address;
  logic [3:0]  wr_victim_hosts;

  assign wr_valid = |result_valid;
  assign wr_hit = |(result_valid & result_hit);
  assign wr_miss = |(result_valid & result_miss);
  assign wr_blocked = |(result_valid & result_blocked);
  assign wr_error = |(result_valid & result_error);
  assign wr_ecc_corrected = |(result_valid & result_ecc_corrected);
  assign wr_ecc_uncorrectable = |(result_valid & result_ecc_uncorrectable);
  assign wr_arm = |(result_valid & result_arm);
  assign wr_setwait = |(result_valid & result_setwait);
  assign wr_victim = |(result_valid & result_victim);

  always_comb begin
    wr_hosts = 4'd0;
    wr_victim_address = 32'd0;
    wr_victim_hosts = 4'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      wr_hosts = wr_hosts | ({4{result_valid[bank]}} & result_hosts[bank]);
      wr_victim_address = wr_victim_address | ({32{result_valid[bank]}} & result_victim_address[bank]);
      wr_victim_hosts = wr_victim_hosts | ({4{result_valid[bank]}} & result_victim_hosts[bank]);
    end
  end

  // RESULT BUFFERS
  logic [3:0]       buffer_valid;
  logic [3:0][95:0] buffer_head;
  logic [3:0]       buffer_pop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_result
    request_queue u_buffer (
      .clk          (top_clk),
      .rst_n        (core_reset_n),
      .push         (result_valid[bank] && result_forward[bank]),
      .push_request (result_request[bank]),
      .pop          (buffer_pop[bank]),
      .head_request (buffer_head[bank]),
      .count        (result_count[bank]),
      .not_empty    (buffer_valid[bank])
    );
  end

  // EGRESS
  logic mc_valid;

  result_egress u_egress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .buffer_valid (buffer_valid),
    .buffer_head  (buffer_head),
    .buffer_pop   (buffer_pop),
    .mc_req_valid (mc_valid),
    .mc_req_data  (mc_req_data),
    .mc_req_ready (mc_req_ready)
  );

  // BISNP CREDITS
  logic        bisnp_valid;
  logic [63:0] bisnp_data;
  logic        bisnp_ready;
  logic        bisnp_out_valid;
  logic [7:0]  credits;
  logic        credits_granted;

  bisnp_credit u_bisnp (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .clear_finished   (clear_finished),
    .s2m_bisnp_credit (s2m_bisnp_credit),
    .bisnp_valid      (bisnp_valid),
    .bisnp_data       (bisnp_data),
    .bisnp_ready      (bisnp_ready),
    .s2m_bisnp_valid  (bisnp_out_valid),
    .s2m_bisnp_data   (s2m_bisnp_data),
    .credits          (credits),
    .credits_granted  (credits_granted)
  );

  // STALE BIRSP
  // A BIRsp taken before the first credit is counted as unexpected here and never reaches the
  // tracker. The tracker's own drops come only after that credit, so the two never coincide.
  // A BIRsp and a credit each pass one port register, so the flag here still tells whether the first
  // credit came at or before the edge that took the BIRsp.
  logic birsp_stale;
  logic tracker_birsp_valid;

  assign birsp_stale = birsp_valid && !credits_granted;
  assign tracker_birsp_valid = birsp_valid && credits_granted;

  // PORT OUTPUTS
  // The reset synchronizers assert without a clock edge, so these outputs fall as soon as
  // a reset starts rather than at the next edge.
  logic csr_ack_level;

  assign m2s_req_ready = req_ready && core_reset_n;
  assign m2s_birsp_ready = birsp_ready && core_reset_n;
  assign mc_req_valid = mc_valid && core_reset_n;
  assign s2m_bisnp_valid = bisnp_out_valid && core_reset_n;
  assign csr_ack = csr_ack_level && reg_reset_n;

  // REGISTER PORT
  logic        request_level;
  logic        request_seen;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_wdata;
  logic        ack_level;
  logic [31:0] read_data;
  logic        read_error;

  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_reset_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack_level),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error),
    .request_level   (request_level),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .ack_level       (ack_level),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  sync_bit u_request_sync (
    .clk       (core_clk),
    .level_in  (request_level),
    .level_out (request_seen)
  );

  // REGISTER BLOCK
  logic [HOSTS-1:0] host_present;
  logic [3:0]       ecc_inject;
  logic             ecc_inject_double;
  logic [7:0]       ecc_inject_first;
  logic [7:0]       ecc_inject_second;
  logic             birsp_unexpected;
  logic             birsp_dropped;

  assign birsp_dropped = birsp_unexpected || birsp_stale;

  register_block u_registers (
    .clk                      (top_clk),
    .rst_n                    (core_reset_n),
    .port_ready               (port_ready),
    .request_seen             (request_seen),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_wdata            (request_wdata),
    .ack_level                (ack_level),
    .read_data                (read_data),
    .read_error               (read_error),
    .clear_finished           (clear_finished),
    .credits                  (credits),
    .free_entries             (free_entries),
    .free_slots               (free_slots),
    .request_accepted         (|{request_push, pass_push}),
    .lookup_hit               (wr_hit),
    .lookup_miss              (wr_miss),
    .lookup_victim            (wr_victim),
    .bisnp_sent               (bisnp_valid && bisnp_ready),
    .lookup_blocked           (wr_blocked),
    .lookup_ecc_corrected     (wr_ecc_corrected),
    .lookup_ecc_uncorrectable (wr_ecc_uncorrectable),
    .birsp_unexpected         (birsp_dropped),
    .lookup_error             (wr_error),
    .host_present             (host_present),
    .ecc_injected             (ecc_injected),
    .ecc_inject               (ecc_inject),
    .ecc_inject_double        (ecc_inject_double),
    .ecc_inject_first         (ecc_inject_first),
    .ecc_inject_second        (ecc_inject_second)
  );

  // CLOCK ENABLES
  logic tracker_busy;

  clock_enables u_clock_enables (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .clear_done        (clear_done),
    .bank_active       (bank_active),
    .tracker_busy      (tracker_busy),
    .birsp_arrived     (birsp_arrived),
    .birsp_valid       (birsp_valid),
    .request_valid     (request_valid),
    .skid_valid        (skid_valid),
    .queue_valid       (queue_valid | pass_valid),
    .lookups_in_flight (lookups_in_flight),
    .result_valid      (buffer_valid),
    .mc_req_valid      (mc_valid),
    .replay_valid      (replay_valid),
    .holding_valid     (holding_valid),
    .register_access   (request_seen != ack_level),
    .bank_enable       (bank_enable),
    .tracker_enable    (tracker_enable),
    .top_enable        (top_enable)
  );

  // TAG BANKS
  logic track_match;
  logic track_grant;

  tag_bank u_bank0 (
    .core_clk                 (bank_clk[0]),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[1:0]),
    .scan_out                 (bank_scan_out[0]),
    .lookup_valid             (lookup_valid[0]),
    .lookup_kind              (lookup_kind),
    .lookup_request           (lookup_request),
    .track_match              (track_match),
    .track_grant              (track_grant),
    .ecc_inject               (ecc_inject[0]),
    .ecc_inject_double        (ecc_inject_double),
    .ecc_inject_first         (ecc_inject_first),
    .ecc_inject_second        (ecc_inject_second),
    .ecc_injected             (ecc_injected[0]),
    .clear_done               (clear_done[0]),
    .result_valid             (result_valid[0]),
    .result_forward           (result_forward[0]),
    .result_request           (result_request[0]),
    .result_hit               (result_hit[0]),
    .result_miss              (result_miss[0]),
    .result_blocked           (result_blocked[0]),
    .result_error             (result_error[0]),
    .result_ecc_corrected     (result_ecc_corrected[0]),
    .result_ecc_uncorrectable (result_ecc_uncorrectable[0]),
    .result_arm               (result_arm[0]),
    .result_setwait           (result_setwait[0]),
    .result_hosts             (result_hosts[0]),
    .result_victim            (result_victim[0]),
    .result_victim_address    (result_victim_address[0]),
    .result_victim_hosts      (result_victim_hosts[0])
  );

  tag_bank u_bank1 (
    .core_clk                 (bank_clk[1]),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[3:2]),
    .scan_out                 (bank_scan_out[1]),
    .lookup_valid             (lookup_valid[1]),
    .lookup_kind              (lookup_kind),
    .lookup_request           (lookup_request),
    .track_match              (track_match),
    .track_grant              (track_grant),
    .ecc_inject               (ecc_inject[1]),
    .ecc_inject_double        (ecc_inject_double),
    .ecc_inject_first         (ecc_inject_first),
    .ecc_inject_second        (ecc_inject_second),
    .ecc_injected             (ecc_injected[1]),
    .clear_done               (clear_done[1]),
    .result_valid             (result_valid[1]),
    .result_forward           (result_forward[1]),
    .result_request           (result_request[1]),
    .result_hit               (result_hit[1]),
    .result_miss              (result_miss[1]),
    .result_blocked           (result_blocked[1]),
    .result_error             (result_error[1]),
    .result_ecc_corrected     (result_ecc_corrected[1]),
    .result_ecc_uncorrectable (result_ecc_uncorrectable[1]),
    .result_arm               (result_arm[1]),
    .result_setwait           (result_setwait[1]),
    .result_hosts             (result_hosts[1]),
    .result_victim            (result_victim[1]),
    .result_victim_address    (result_victim_address[1]),
    .result_victim_hosts      (result_victim_hosts[1])
  );

  tag_bank u_bank2 (
    .core_clk                 (bank_clk[2]),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[5:4]),
    .scan_out                 (bank_scan_out[2]),
    .lookup_valid             (lookup_valid[2]),
    .lookup_kind              (lookup_kind),
    .lookup_request           (lookup_request),
    .track_match              (track_match),
    .track_grant              (track_grant),
    .ecc_inject               (ecc_inject[2]),
    .ecc_inject_double        (ecc_inject_double),
    .ecc_inject_first         (ecc_inject_first),
    .ecc_inject_second        (ecc_inject_second),
    .ecc_injected             (ecc_injected[2]),
    .clear_done               (clear_done[2]),
    .result_valid             (result_valid[2]),
    .result_forward           (result_forward[2]),
    .result_request           (result_request[2]),
    .result_hit               (result_hit[2]),
    .result_miss              (result_miss[2]),
    .result_blocked           (result_blocked[2]),
    .result_error             (result_error[2]),
    .result_ecc_corrected     (result_ecc_corrected[2]),
    .result_ecc_uncorrectable (result_ecc_uncorrectable[2]),
    .result_arm               (result_arm[2]),
    .result_setwait           (result_setwait[2]),
    .result_hosts             (result_hosts[2]),
    .result_victim            (result_victim[2]),
    .result_victim_address    (result_victim_address[2]),
    .result_victim_hosts      (result_victim_hosts[2])
  );

  tag_bank u_bank3 (
    .core_clk                 (bank_clk[3]),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in[7:6]),
    .scan_out                 (bank_scan_out[3]),
    .lookup_valid             (lookup_valid[3]),
    .lookup_kind              (lookup_kind),
    .lookup_request           (lookup_request),
    .track_match              (track_match),
    .track_grant              (track_grant),
    .ecc_inject               (ecc_inject[3]),
    .ecc_inject_double        (ecc_inject_double),
    .ecc_inject_first         (ecc_inject_first),
    .ecc_inject_second        (ecc_inject_second),
    .ecc_injected             (ecc_injected[3]),
    .clear_done               (clear_done[3]),
    .result_valid             (result_valid[3]),
    .result_forward           (result_forward[3]),
    .result_request           (result_request[3]),
    .result_hit               (result_hit[3]),
    .result_miss              (result_miss[3]),
    .result_blocked           (result_blocked[3]),
    .result_error             (result_error[3]),
    .result_ecc_corrected     (result_ecc_corrected[3]),
    .result_ecc_uncorrectable (result_ecc_uncorrectable[3]),
    .result_arm               (result_arm[3]),
    .result_setwait           (result_setwait[3]),
    .result_hosts             (result_hosts[3]),
    .result_victim            (result_victim[3]),
    .result_victim_address    (result_victim_address[3]),
    .result_victim_hosts      (result_victim_hosts[3])
  );

  // CONFLICT TRACKER
  conflict_tracker u_tracker (
    .core_clk                 (tracker_clk),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .scan_in                  (bank_scan_out),
    .scan_out                 (scan_out),
    .host_present             (host_present),
    .lookup_valid             (tracker_lookup_valid),
    .lookup_kind              (lookup_kind),
    .lookup_entry             (lookup_entry),
    .lookup_bank              (lookup_bank),
    .lookup_request           (lookup_request),
    .track_match              (track_match),
    .track_grant              (track_grant),
    .result_valid             (wr_valid),
    .result_arm               (wr_arm),
    .result_setwait           (wr_setwait),
    .result_hosts             (wr_hosts),
    .result_victim            (wr_victim),
    .result_victim_address    (wr_victim_address),
    .result_victim_hosts      (wr_victim_hosts),
    .result_ecc_uncorrectable (wr_ecc_uncorrectable),
    .replay_valid             (replay_valid),
    .replay_kind              (replay_kind),
    .replay_entry             (replay_entry),
    .replay_request           (replay_request),
    .replay_ready             (replay_ready),
    .bisnp_valid              (bisnp_valid),
    .bisnp_data               (bisnp_data),
    .bisnp_ready              (bisnp_ready),
    .birsp_valid              (tracker_birsp_valid),
    .birsp_data               (birsp_data),
    .birsp_unexpected         (birsp_unexpected),
    .free_entries             (free_entries),
    .free_slots               (free_slots),
    .busy                     (tracker_busy)
  );

  // ASSERTIONS
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always_ff @(posedge core_clk)
    if (core_reset_n && $time > 0)
      assert (!(birsp_stale && birsp_unexpected));
`endif

endmodule
