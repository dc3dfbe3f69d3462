// Lookup decision of the tag bank: tag compare, class rules, victim choice and the new set.
module bank_decision
  import snoop_filter_pkg::*;
(
  input  logic                     valid,
  input  logic [1:0]               kind,
  input  request_class_t           request_type,
  input  logic [TAG_BITS-1:0]      tag,
  input  logic [1:0]               host,
  input  logic [SET_DATA_BITS-1:0] set_data,
  input  logic [WAYS-2:0]          tree,
  input  logic                     uncorrectable,
  input  logic                     track_match,
  input  logic                     track_grant,
  output logic [SET_DATA_BITS-1:0] new_set,
  output logic                     set_changed,
  output logic [WAYS-2:0]          new_tree,
  output logic                     touch,
  output logic                     hit,
  output logic                     miss,
  output logic                     forward,
  output logic                     poison,
  output logic                     blocked,
  output logic                     error,
  output logic                     arm,
  output logic                     setwait,
  output logic [HOSTS-1:0]         hosts,
  output logic                     victim,
  output logic [TAG_BITS-1:0]      victim_tag,
  output logic [HOSTS-1:0]         victim_hosts
);

  localparam int STATE_LSB = 24;
  localparam int PRESENCE_LSB = 26;

  // State that a Pending line stands for, from its host count.
  function automatic logic [1:0] settled_state(input logic [HOSTS-1:0] presence);
    if (presence == '0)
      return STATE_INVALID;
    if ((presence & (presence - HOSTS'(1))) != '0)
      return STATE_SHARED;
    return STATE_EXCLUSIVE;
  endfunction

  // WAY FIELDS
  logic [TAG_BITS-1:0] way_tag [WAYS];
  logic [1:0]          way_state [WAYS];
  logic [HOSTS-1:0]    way_presence [WAYS];
  logic [WAYS-1:0]     match;
  logic [WAYS-1:0]     free;
  logic [WAYS-1:0]     open;              // not Pending, may be evicted

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_tag[way] = set_data[WAY_BITS*way +: TAG_BITS];
    assign way_state[way] = set_data[WAY_BITS*way + STATE_LSB +: 2];
    assign way_presence[way] = set_data[WAY_BITS*way + PRESENCE_LSB +: HOSTS];
    assign match[way] = way_state[way] != STATE_INVALID && way_tag[way] == tag;
    assign free[way] = way_state[way] == STATE_INVALID;
    assign open[way] = way_state[way] != STATE_PENDING;
  end

  // LOOKUP KIND
  logic             release_lookup;
  logic             replay_lookup;
  logic             bypass;
  logic             decided;
  logic [HOSTS-1:0] requester;

  assign release_lookup = kind == KIND_RELEASE;
  assign replay_lookup = kind == KIND_REPLAY;
  assign bypass = request_type == CLASS_PASS || request_type == CLASS_ERROR;
  assign decided = valid && !release_lookup && !track_match && !bypass && !uncorrectable;
  assign requester = HOSTS'(1) << host;

  // HIT WAY
  logic             hit_any;
  logic [2:0]       hit_way;
  logic [1:0]       hit_state;
  logic [HOSTS-1:0] hit_presence;
  logic [HOSTS-1:0] others;
  logic             owned_elsewhere;

  assign hit_any = |match;
  assign hit = decided && hit_any;
  assign miss = decided && !hit_any;

  // At most one way holds a tag, so the hit fields are an OR of the matching ways.
  always_comb begin
    hit_way = '0;
    hit_state = '0;
    hit_presence = '0;
    for (int way = 0; way < WAYS; way++)
      if (match[way]) begin
        hit_way = hit_way | 3'(way);
        hit_state = hit_state | way_state[way];
        hit_presence = hit_presence | way_presence[way];
      end
  end

  assign others = hit_presence & ~requester;
  assign owned_elsewhere = others != '0
                        && (hit_state == STATE_EXCLUSIVE
                            || hit_state == STATE_PENDING && settled_state(hit_presence) == STATE_EXCLUSIVE);

  // SNOOP DECISION
  logic conflict;
  logic snoop;

  always_comb
    case (request_type)
      CLASS_EXCLUSIVE: conflict = others != '0;
      CLASS_SHARED: conflict = owned_elsewhere;
      CLASS_UNCACHED: conflict = owned_elsewhere;
      default: conflict = 1'b0;
    endcase

  assign snoop = hit && conflict;

  // HIT UPDATE
  logic [1:0]       hit_next_state;
  logic [HOSTS-1:0] hit_next_presence;

  always_comb begin
    hit_next_state = hit_state;
    hit_next_presence = hit_presence;
    case (request_type)
      CLASS_EXCLUSIVE: begin
        hit_next_state = STATE_EXCLUSIVE;
        hit_next_presence = requester;
      end
      CLASS_SHARED: begin
        hit_next_state = STATE_SHARED;
        hit_next_presence = hit_presence | requester;
      end
      CLASS_EVICT: begin
        hit_next_presence = others;
        if (others == '0)
          hit_next_state = STATE_INVALID;
      end
      default: ;
    endcase
    if (snoop)
      hit_next_presence = hit_presence & requester;
    if (snoop || hit_state == STATE_PENDING)
      hit_next_state = STATE_PENDING;
  end

  // RELEASE
  logic release_apply;

  assign release_apply = valid && release_lookup && track_grant && !uncorrectable
                         && hit_any && hit_state == STATE_PENDING;

  // INSERTION
  logic       fill;
  logic       insert;
  logic [2:0] free_way;
  logic [2:0] plru_way;
  logic [2:0] insert_way;
  logic [1:0] insert_state;

  assign fill = decided && !hit_any && (request_type == CLASS_EXCLUSIVE || request_type == CLASS_SHARED);
  assign insert = fill && |open;
  assign setwait = fill && !(|open);

  always_comb begin
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--)
      if (free[way])
        free_way = 3'(way);
  end

  assign insert_way = |free ? free_way : plru_way;
  assign insert_state = replay_lookup ? STATE_PENDING : request_type == CLASS_EXCLUSIVE ? STATE_EXCLUSIVE : STATE_SHARED;

  // VICTIM
  assign victim = insert && !(|free) && way_presence[plru_way] != '0;
  assign victim_tag = way_tag[plru_way];
  assign victim_hosts = victim ? way_presence[plru_way] : '0;

  // NEW SET
  logic             rewrite;
  logic [2:0]       target_way;
  logic [1:0]       next_state;
  logic [HOSTS-1:0] next_presence;

  assign rewrite = hit || release_apply;
  assign target_way = hit_any ? hit_way : insert_way;

  always_comb
    if (release_apply) begin
      next_state = settled_state(hit_presence);
      next_presence = hit_presence;
    end else if (hit_any) begin
      next_state = hit_next_state;
      next_presence = hit_next_presence;
    end else begin
      next_state = insert_state;
      next_presence = requester;
    end

  for (genvar way = 0; way < WAYS; way++) begin : g_new
    assign new_set[WAY_BITS*way +: WAY_BITS] = (rewrite || insert) && target_way == 3'(way)
                                               ? {next_presence, next_state, tag}
                                               : set_data[WAY_BITS*way +: WAY_BITS];
  end

  assign set_changed = insert || rewrite && {next_presence, next_state} != {hit_presence, hit_state};

  // PLRU
  logic [WAYS-2:0] touched_tree;

  bank_plru u_plru (
    .tree         (tree),
    .allowed      (open),
    .touch_way    (target_way),
    .victim_way   (plru_way),
    .touched_tree (touched_tree)
  );

  assign touch = hit || insert;
  assign new_tree = touch ? touched_tree : tree;

  // RESULTS
  assign blocked = valid && track_match;
  assign error = valid && !release_lookup && request_type == CLASS_ERROR;
  assign arm = snoop || setwait;
  assign hosts = snoop ? others : '0;
  assign forward = valid && !release_lookup && !track_match && !arm;
  assign poison = request_type == CLASS_ERROR || uncorrectable;

endmodule
