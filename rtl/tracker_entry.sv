// One conflict tracker entry with its CAM key, awaited hosts and list ends.
module tracker_entry
  import snoop_filter_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic [ADDRESS_BITS-1:0]    lookup_key,
  output logic                       hit,

  input  logic                       allocate,
  input  logic                       rearm,
  input  logic [ADDRESS_BITS-1:0]    allocate_key,
  input  logic                       allocate_listed,   // the lookup becomes the head
  input  logic [HOSTS-1:0]           arm_hosts,
  input  logic                       arm_set_wait,
  input  logic                       link,
  input  logic                       pop,
  input  logic [SLOT_BITS-1:0]       slot,
  input  logic [SLOT_BITS-1:0]       pop_head,
  input  logic                       free,
  input  logic                       wake,
  input  logic [9:0]                 wake_key,          // bank and set of a release

  input  logic                       response_select,
  input  logic [GENERATION_BITS-1:0] response_generation,
  input  logic [HOSTS-1:0]           response_host,
  output logic                       response_accept,
  input  logic                       sent,
  input  logic [HOSTS-1:0]           sent_host,

  output logic                       valid,
  output logic [ADDRESS_BITS-1:0]    key,
  output logic [GENERATION_BITS-1:0] generation,
  output logic [HOSTS-1:0]           unsent,
  output logic [SLOT_BITS-1:0]       head,
  output logic [SLOT_BITS-1:0]       tail,
  output logic                       occupied,
  output logic                       quiet,
  output logic                       ready
);

  logic [HOSTS-1:0] awaited;
  logic             used;
  logic             set_wait;
  logic             arm;

  assign arm = allocate || rearm;

  // CONDITIONS
  assign hit = valid && key == lookup_key;
  assign response_accept = response_select && valid && generation == response_generation && |(awaited & ~unsent & response_host);
  assign quiet = valid && awaited == '0 && !used;
  assign ready = valid && awaited == '0 && !set_wait && used;

  // STATE
  always_ff @(posedge core_clk)
    if (!core_rst_n)
      valid <= 1'b0;
    else if (allocate)
      valid <= 1'b1;
    else if (free)
      valid <= 1'b0;

  always_ff @(posedge core_clk)
    if (allocate)
      key <= allocate_key;

  // The reset is part of the enable, so that synthesis puts the generation behind a clock gate.
  always_ff @(posedge core_clk)
    if (!core_rst_n || arm)
      generation <= core_rst_n ? generation + 1'b1 : '0;

  // HOSTS
  // A BIRsp for this entry number opens the clock gate, and the generation and host checks only mask
  // the clear. The full check would reach the gate enable too late, because the BIRsp comes in
  // from the top and the gate sees the clock before the entry's flops.
  always_ff @(posedge core_clk)
    if (arm)
      awaited <= arm_hosts;
    else if (response_select)
      awaited <= awaited & ~(response_host & {HOSTS{response_accept}});

  always_ff @(posedge core_clk)
    if (arm)
      unsent <= arm_hosts;
    else if (sent)
      unsent <= unsent & ~sent_host;

  always_ff @(posedge core_clk)
    if (arm)
      set_wait <= arm_set_wait;
    else if (wake && key[9:0] == wake_key)
      set_wait <= 1'b0;

  // LIST
  always_ff @(posedge core_clk)
    if (allocate || (link && !occupied))
      head <= slot;
    else if (pop)
      head <= pop_head;

  always_ff @(posedge core_clk)
    if (allocate || link)
      tail <= slot;

  always_ff @(posedge core_clk)
    if (allocate)
      occupied <= allocate_listed;
    else if (link)
      occupied <= 1'b1;
    else if (pop)
      occupied <= head != tail;

  always_ff @(posedge core_clk)
    if (allocate)
      used <= allocate_listed;
    else if (link)
      used <= 1'b1;

endmodule
