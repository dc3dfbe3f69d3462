// Tag bank partition: 256 sets of 8 ways with the RD, TC, DE and WR lookup pipeline.
module tag_bank
  import snoop_filter_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [1:0]       scan_in,
  output logic [1:0]       scan_out,

  input  logic             lookup_valid,
  input  logic [1:0]       lookup_kind,
  input  logic [95:0]      lookup_request,
  input  logic             track_match,
  input  logic             track_grant,

  input  logic             ecc_inject,
  input  logic             ecc_inject_double,
  input  logic [7:0]       ecc_inject_first,
  input  logic [7:0]       ecc_inject_second,
  output logic             ecc_injected,
  output logic             clear_done,

  output logic             result_valid,
  output logic             result_forward,
  output logic [95:0]      result_request,
  output logic             result_hit,
  output logic             result_miss,
  output logic             result_blocked,
  output logic             result_error,
  output logic             result_ecc_corrected,
  output logic             result_ecc_uncorrectable,
  output logic             result_arm,
  output logic             result_setwait,
  output logic [HOSTS-1:0] result_hosts,
  output logic             result_victim,
  output logic [31:0]      result_victim_address,
  output logic [HOSTS-1:0] result_victim_hosts
);

  assign scan_out = '0;

  // TAG CLEAR
  logic       clearing;
  logic [7:0] clear_index;

  assign clearing = !clear_done;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      clear_index <= '0;
    else if (clearing)
      clear_index <= clear_index + 8'd1;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      clear_done <= 1'b0;
    else if (clearing && clear_index == 8'hFF)
      clear_done <= 1'b1;

  // RD: LOOKUP REGISTER
  logic        tc_valid;
  logic [1:0]  tc_kind;
  logic [95:0] tc_request;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      tc_valid <= 1'b0;
    else
      tc_valid <= lookup_valid;

  always_ff @(posedge core_clk)
    if (lookup_valid) begin
      tc_kind <= lookup_kind;
      tc_request <= lookup_request;
    end

  // WR STAGE REGISTERS
  logic [SET_DATA_BITS-1:0] wr_set;
  logic [7:0]               wr_index;
  logic [WAYS-2:0]          wr_tree;
  logic                     wr_write;
  logic                     wr_touch;
  logic                     wr_inject_double;
  logic [7:0]               wr_inject_first;
  logic [7:0]               wr_inject_second;

  // SRAMS
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [CODE_BITS-1:0] write_word;
  logic [63:0]          read_data0;
  logic [63:0]          read_data1;
  logic [63:0]          read_data2;
  logic [63:0]          read_data3;
  logic [CODE_BITS-1:0] read_word;

  // Reads at RD and writes at WR never meet, because a bank is not issued lookups one or three cycles apart.
  assign sram_enable = lookup_valid || wr_write || clearing;
  assign sram_write = wr_write || clearing;
  assign sram_address = clearing ? clear_index : wr_write ? wr_index : set_of(lookup_request[ADDRESS_BITS-1:0]);

  sram_tag u_sram0 (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({write_word[243:240], write_word[59:0]}),
    .read_data  (read_data0)
  );

  sram_tag u_sram1 (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({write_word[247:244], write_word[119:60]}),
    .read_data  (read_data1)
  );

  sram_tag u_sram2 (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({3'b000, write_word[248], write_word[179:120]}),
    .read_data  (read_data2)
  );

  sram_tag u_sram3 (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({4'b0000, write_word[239:180]}),
    .read_data  (read_data3)
  );

  assign read_word = {read_data2[60], read_data1[63:60], read_data0[63:60],
                      read_data3[59:0], read_data2[59:0], read_data1[59:0], read_data0[59:0]};

  // TC: CHECK AND FORWARD
  logic [SET_DATA_BITS-1:0] checked_set;
  logic                     single_error;
  logic                     double_error;
  logic [WAYS-2:0]          tree_read;
  logic                     forward;

  bank_secded_decode u_decode (
    .code          (read_word),
    .data          (checked_set),
    .corrected     (single_error),
    .uncorrectable (double_error)
  );

  // The PLRU table is read in TC rather than RD, so the lookup port sees only a register and the SRAM address.
  // Its bits are zeroed by the tag clear, so the 1792 flops need no reset.
  bank_plru_table u_plru_table (
    .core_clk     (core_clk),
    .write_enable (clearing || wr_touch),
    .write_index  (clearing ? clear_index : wr_index),
    .write_bits   (clearing ? '0 : wr_tree),
    .read_index   (set_of(tc_request[ADDRESS_BITS-1:0])),
    .read_bits    (tree_read)
  );

  // The lookup in WR was issued two cycles earlier. Its SRAM write and PLRU update land after this
  // lookup read them, so its new set and PLRU bits are taken instead. A set it found uncorrectable is
  // not taken, because it was never rewritten and must fail its check again.
  assign forward = result_valid && !result_ecc_uncorrectable && wr_index == set_of(tc_request[ADDRESS_BITS-1:0]);

  // TC: REGISTERS
  logic                     de_valid;
  logic [1:0]               de_kind;
  logic [95:0]              de_request;
  request_class_t           de_class;
  logic [SET_DATA_BITS-1:0] de_set;
  logic [WAYS-2:0]          de_tree;
  logic                     de_corrected;
  logic                     de_uncorrectable;

  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      de_valid <= 1'b0;
      de_corrected <= 1'b0;
      de_uncorrectable <= 1'b0;
    end else begin
      de_valid <= tc_valid;
      de_corrected <= tc_valid && !forward && single_error;
      de_uncorrectable <= tc_valid && !forward && double_error;
    end

  always_ff @(posedge core_clk)
    if (tc_valid) begin
      de_kind <= tc_kind;
      de_request <= tc_request;
      de_class <= request_class(tc_request);
      de_set <= forward ? wr_set : checked_set;
      de_tree <= forward ? wr_tree : tree_read;
    end

  // DE: DECISION
  logic [SET_DATA_BITS-1:0] new_set;
  logic                     set_changed;
  logic [WAYS-2:0]          new_tree;
  logic                     touch;
  logic                     hit;
  logic                     miss;
  logic                     pass_on;
  logic                     poison;
  logic                     blocked;
  logic                     error;
  logic                     arm;
  logic                     setwait;
  logic [HOSTS-1:0]         hosts;
  logic                     victim;
  logic [TAG_BITS-1:0]      victim_tag;
  logic [HOSTS-1:0]         victim_hosts;
  logic                     set_write;
  logic [95:0]              out_request;

  bank_decision u_decision (
    .valid         (de_valid),
    .kind          (de_kind),
    .request_type  (de_class),
    .tag           (tag_of(de_request[ADDRESS_BITS-1:0])),
    .host          (de_request[REQ_HOST_MSB:REQ_HOST_LSB]),
    .set_data      (de_set),
    .tree          (de_tree),
    .uncorrectable (de_uncorrectable),
    .track_match   (track_match),
    .track_grant   (track_grant),
    .new_set       (new_set),
    .set_changed   (set_changed),
    .new_tree      (new_tree),
    .touch         (touch),
    .hit           (hit),
    .miss          (miss),
    .forward       (pass_on),
    .poison        (poison),
    .blocked       (blocked),
    .error         (error),
    .arm           (arm),
    .setwait       (setwait),
    .hosts         (hosts),
    .victim        (victim),
    .victim_tag    (victim_tag),
    .victim_hosts  (victim_hosts)
  );

  assign set_write = de_corrected || set_changed;

  always_comb begin
    out_request = de_request;
    out_request[REQ_POISON] = de_request[REQ_POISON] || poison;
  end

  // DE: REGISTERS
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      result_valid <= 1'b0;
      wr_write <= 1'b0;
      wr_touch <= 1'b0;
      ecc_injected <= 1'b0;
      result_forward <= 1'b0;
      result_hit <= 1'b0;
      result_miss <= 1'b0;
      result_blocked <= 1'b0;
      result_error <= 1'b0;
      result_ecc_corrected <= 1'b0;
      result_ecc_uncorrectable <= 1'b0;
      result_arm <= 1'b0;
      result_setwait <= 1'b0;
      result_victim <= 1'b0;
    end else begin
      result_valid <= de_valid;
      wr_write <= set_write;
      wr_touch <= touch;
      ecc_injected <= set_write && ecc_inject; // lookup writes only, the tag clear takes no injection
      result_forward <= pass_on;
      result_hit <= hit;
      result_miss <= miss;
      result_blocked <= blocked;
      result_error <= error;
      result_ecc_corrected <= de_corrected;
      result_ecc_uncorrectable <= de_uncorrectable;
      result_arm <= arm;
      result_setwait <= setwait;
      result_victim <= victim;
    end

  // The top ORs the tracker's inputs over the four banks, so these stay zero outside WR.
  always_ff @(posedge core_clk)
    if (!core_rst_n) begin
      result_hosts <= '0;
      result_victim_address <= '0;
      result_victim_hosts <= '0;
    end else if (de_valid || result_valid) begin
      result_hosts <= hosts;
      result_victim_address <= victim ? {victim_tag, set_of(de_request[ADDRESS_BITS-1:0])} : '0;
      result_victim_hosts <= victim_hosts;
    end

  always_ff @(posedge core_clk)
    if (de_valid) begin
      wr_set <= new_set;
      wr_index <= set_of(de_request[ADDRESS_BITS-1:0]);
      wr_tree <= new_tree;
      wr_inject_double <= ecc_inject_double;
      wr_inject_first <= ecc_inject_first;
      wr_inject_second <= ecc_inject_second;
      result_request <= out_request;
    end

  // WR: ENCODE AND INJECT
  logic [SET_DATA_BITS-1:0] write_set;
  logic [CHECK_BITS-1:0]    write_check;
  logic [CODE_BITS-1:0]     flip_first;
  logic [CODE_BITS-1:0]     flip_second;
  logic [CODE_BITS-1:0]     flip;

  assign write_set = clearing ? '0 : wr_set;

  bank_secded_encode u_encode (
    .data  (write_set),
    .check (write_check)
  );

  assign flip_first = CODE_BITS'(1) << wr_inject_first;
  assign flip_second = wr_inject_double ? CODE_BITS'(1) << wr_inject_second : '0;
  assign flip = ecc_injected ? flip_first | flip_second : '0;
  assign write_word = {write_check, write_set} ^ flip;

  // ASSERTIONS
  // They judge from the first edge after time 0, since a run from a random start state can see an edge
  // at time 0, before any reset has acted. Synthesis does not read them.
`ifndef SYNTHESIS
  always @(posedge core_clk)
    if (core_rst_n && $time > 0) begin
      assert (!(lookup_valid && clearing));
      assert (!(lookup_valid && (tc_valid || result_valid)));
      assert (!(de_valid && track_match
                && (de_kind != KIND_NEW || de_class == CLASS_PASS || de_class == CLASS_ERROR)));
    end
`endif

endmodule
