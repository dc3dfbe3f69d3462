// BISnp queue and sender, and the BIRsp check against the entries.
module tracker_snoop
  import snoop_filter_pkg::*;
(
  input  logic                                              core_clk,
  input  logic                                              core_rst_n,

  input  logic                                              push,
  input  logic [ENTRY_BITS-1:0]                             push_entry,
  input  logic [TRACKER_ENTRIES-1:0][HOSTS-1:0]             entry_unsent,
  input  logic [TRACKER_ENTRIES-1:0][GENERATION_BITS-1:0]   entry_generation,
  input  logic [TRACKER_ENTRIES-1:0][ADDRESS_BITS-1:0]      entry_key,
  output logic [TRACKER_ENTRIES-1:0]                        sent_select,
  output logic [HOSTS-1:0]                                  sent_host,

  output logic                                              bisnp_valid,
  output logic [63:0]                                       bisnp_data,
  input  logic                                              bisnp_ready,

  input  logic                                              birsp_valid,
  input  logic [23:0]                                       birsp_data,
  output logic [TRACKER_ENTRIES-1:0]                        response_select,
  output logic [GENERATION_BITS-1:0]                        response_generation,
  output logic [HOSTS-1:0]                                  response_host,
  input  logic [TRACKER_ENTRIES-1:0]                        response_accept,
  output logic                                              birsp_unexpected
);

  logic [TRACKER_ENTRIES-1:0][ENTRY_BITS-1:0] queue;
  logic [ENTRY_BITS-1:0]                      queue_write;
  logic [ENTRY_BITS-1:0]                      queue_read;
  logic [ENTRY_BITS-1:0]                      queue_count;
  logic [HOSTS-1:0]                           loaded_hosts;   // hosts of the head entry already in the output register

  logic [ENTRY_BITS-1:0]                      head_entry;
  logic [TRACKER_ENTRIES-1:0]                 head_select;    // head entry, one-hot
  logic [GENERATION_BITS-1:0]                 head_generation;
  logic [HOSTS-1:0]                           head_unsent;
  logic [ADDRESS_BITS-1:0]                    head_key;
  logic [HOSTS-1:0]                           remaining;
  logic [HOSTS-1:0]                           host_first;
  logic [1:0]                                 host_index;
  logic                                       load;
  logic                                       last;
  logic                                       pop;
  logic                                       transfer;
  logic                                       head_refill;

  logic [ENTRY_BITS-1:0]                      snoop_entry;
  logic [GENERATION_BITS-1:0]                 snoop_generation;
  logic [1:0]                                 snoop_host;
  logic [ADDRESS_BITS-1:0]                    snoop_address;

  logic [3:0]                                 response_opcode;
  logic [ENTRY_BITS-1:0]                      response_entry;

  function automatic logic [ENTRY_BITS-1:0] following(input logic [ENTRY_BITS-1:0] position);
    return position == ENTRY_BITS'(TRACKER_ENTRIES - 1) ? '0 : position + 1'b1;
  endfunction

  // SNOOP QUEUE
  always_ff @(posedge core_clk)
    if (push)
      queue[queue_write] <= push_entry;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      queue_write <= '0;
    else if (push)
      queue_write <= following(queue_write);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      queue_read <= '0;
    else if (pop)
      queue_read <= following(queue_read);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      queue_count <= '0;
    else if (push != pop)
      queue_count <= push ? queue_count + 1'b1 : queue_count - 1'b1;

  // HEAD ENTRY
  // The head entry is kept in a register, so that the host pick reads it without the queue read mux.
  // The entry behind it is loaded at a pop, and a push into an empty or emptying queue goes straight in.
  assign head_refill = pop && queue_count != ENTRY_BITS'(1);

  always_ff @(posedge core_clk)
    if (head_refill)
      head_entry <= queue[following(queue_read)];
    else if (push && (queue_count == '0 || pop))
      head_entry <= push_entry;

  // The entry fields are read through a one-hot copy of the head entry. A binary select fans out to every
  // bit of the 56-way key mux, and its buffer tree made the address path to the output register too slow.
  always_ff @(posedge core_clk)
    if (head_refill)
      head_select <= TRACKER_ENTRIES'(1) << queue[following(queue_read)];
    else if (push && (queue_count == '0 || pop))
      head_select <= TRACKER_ENTRIES'(1) << push_entry;

  // NEXT MESSAGE
  always_comb begin
    head_key = '0;
    head_generation = '0;
    head_unsent = '0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      head_key = head_key | ({ADDRESS_BITS{head_select[index]}} & entry_key[index]);
      head_generation = head_generation | ({GENERATION_BITS{head_select[index]}} & entry_generation[index]);
      head_unsent = head_unsent | ({HOSTS{head_select[index]}} & entry_unsent[index]);
    end
  end

  assign remaining = head_unsent & ~loaded_hosts;

  tracker_lowest #(
    .WIDTH (HOSTS)
  ) u_host_pick (
    .request (remaining),
    .grant   (host_first)
  );

  always_comb begin
    host_index = '0;
    for (int index = 0; index < HOSTS; index++)
      if (host_first[index])
        host_index = host_index | 2'(index);
  end

  assign load = queue_count != '0 && (!bisnp_valid || bisnp_ready);
  assign last = (remaining & ~host_first) == '0;
  assign pop = load && last;

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      loaded_hosts <= '0;
    else if (load)
      loaded_hosts <= last ? '0 : loaded_hosts | host_first;

  // OUTPUT REGISTER
  always_ff @(posedge core_clk)
    if (!core_rst_n)
      bisnp_valid <= 1'b0;
    else if (load)
      bisnp_valid <= 1'b1;
    else if (bisnp_ready)
      bisnp_valid <= 1'b0;

  always_ff @(posedge core_clk)
    if (load) begin
      snoop_entry <= head_entry;
      snoop_generation <= head_generation;
      snoop_host <= host_index;
      snoop_address <= {head_key[ADDRESS_BITS-1:2], low_bits_of(head_key[1:0], head_key[ADDRESS_BITS-1:2])};
    end

  always_comb begin
    bisnp_data = '0;
    bisnp_data[SNP_ADDRESS_LSB +: ADDRESS_BITS] = snoop_address;
    bisnp_data[SNP_OPCODE_MSB:SNP_OPCODE_LSB] = OP_BISNP_INV;
    bisnp_data[SNP_TAG_LSB +: ENTRY_BITS] = snoop_entry;
    bisnp_data[SNP_TAG_MSB -: GENERATION_BITS] = snoop_generation;
    bisnp_data[SNP_HOST_MSB:SNP_HOST_LSB] = snoop_host;
  end

  // SENT HOSTS
  assign transfer = bisnp_valid && bisnp_ready;
  assign sent_host = HOSTS'(1) << snoop_host;

  always_comb
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      sent_select[index] = transfer && snoop_entry == ENTRY_BITS'(index);

  // BIRSP CHECK
  assign response_opcode = birsp_data[RSP_OPCODE_MSB:RSP_OPCODE_LSB];
  assign response_entry = birsp_data[RSP_TAG_LSB +: ENTRY_BITS];
  assign response_generation = birsp_data[RSP_TAG_MSB -: GENERATION_BITS];
  assign response_host = HOSTS'(1) << birsp_data[RSP_HOST_MSB:RSP_HOST_LSB];

  always_comb
    for (int index = 0; index < TRACKER_ENTRIES; index++)
      response_select[index] = birsp_valid && response_opcode == OP_BIRSP_I && response_entry == ENTRY_BITS'(index);

  always_ff @(posedge core_clk)
    if (!core_rst_n)
      birsp_unexpected <= 1'b0;
    else
      birsp_unexpected <= birsp_valid && response_accept == '0;

endmodule
