// Message fields, classes and sizes shared by the snoop filter's units.
package snoop_filter_pkg;

  // SIZES
  localparam int TRACKER_ENTRIES = 56;
  localparam int ENTRY_BITS = 6;
  localparam int REPLAY_SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int HOSTS = 4;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 8;
  localparam int TAG_BITS = 24;
  localparam int ADDRESS_BITS = 34;   // line address bits [39:6]
  localparam int WAY_BITS = 30;
  localparam int SET_DATA_BITS = 240;
  localparam int CHECK_BITS = 9;
  localparam int CODE_BITS = 249;
  localparam int GENERATION_BITS = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int RESULT_DEPTH = 4;

  // M2S REQUEST FIELDS
  localparam int REQ_ADDRESS_LSB = 0;
  localparam int REQ_ADDRESS_MSB = 45;
  localparam int REQ_OPCODE_LSB = 46;
  localparam int REQ_OPCODE_MSB = 49;
  localparam int REQ_SNOOP_LSB = 50;
  localparam int REQ_SNOOP_MSB = 52;
  localparam int REQ_META_FIELD_LSB = 53;
  localparam int REQ_META_FIELD_MSB = 54;
  localparam int REQ_META_VALUE_LSB = 55;
  localparam int REQ_META_VALUE_MSB = 56;
  localparam int REQ_TAG_LSB = 57;
  localparam int REQ_TAG_MSB = 72;
  localparam int REQ_HOST_LSB = 73;
  localparam int REQ_HOST_MSB = 74;
  localparam int REQ_POISON = 75;

  // S2M BISNP FIELDS
  localparam int SNP_ADDRESS_LSB = 0;
  localparam int SNP_ADDRESS_MSB = 45;
  localparam int SNP_OPCODE_LSB = 46;
  localparam int SNP_OPCODE_MSB = 49;
  localparam int SNP_TAG_LSB = 50;
  localparam int SNP_TAG_MSB = 61;
  localparam int SNP_HOST_LSB = 62;
  localparam int SNP_HOST_MSB = 63;

  // M2S BIRSP FIELDS
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_OPCODE_MSB = 3;
  localparam int RSP_TAG_LSB = 4;
  localparam int RSP_TAG_MSB = 15;
  localparam int RSP_HOST_LSB = 16;
  localparam int RSP_HOST_MSB = 17;

  // OPCODES
  localparam logic [3:0] OP_MEM_INV = 4'h0;
  localparam logic [3:0] OP_MEM_RD = 4'h1;
  localparam logic [3:0] OP_MEM_RD_DATA = 4'h2;
  localparam logic [3:0] OP_BI_CONFLICT = 4'h4;
  localparam logic [3:0] OP_MEM_SPEC_RD = 4'h8;
  localparam logic [3:0] OP_MEM_INV_NT = 4'h9;
  localparam logic [3:0] OP_MEM_CLN_EVCT = 4'hA;
  localparam logic [3:0] OP_BISNP_INV = 4'h2;
  localparam logic [3:0] OP_BIRSP_I = 4'h0;
  localparam logic [1:0] META_FIELD_STATE = 2'b00;
  localparam logic [1:0] META_VALUE_ANY = 2'b10;
  localparam logic [1:0] META_VALUE_SHARED = 2'b11;

  // LINE STATES
  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_SHARED = 2'b01;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'b10;
  localparam logic [1:0] STATE_PENDING = 2'b11;

  // LOOKUP KINDS
  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // REQUEST CLASSES
  typedef enum logic [2:0] {
    CLASS_EXCLUSIVE = 3'd0,
    CLASS_SHARED = 3'd1,
    CLASS_UNCACHED = 3'd2,
    CLASS_EVICT = 3'd3,
    CLASS_PASS = 3'd4,
    CLASS_ERROR = 3'd5
  } request_class_t;

  function automatic request_class_t request_class(input logic [95:0] request);
    logic [3:0] opcode;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
    logic out_of_range;
    opcode = request[REQ_OPCODE_MSB:REQ_OPCODE_LSB];
    meta_field = request[REQ_META_FIELD_MSB:REQ_META_FIELD_LSB];
    meta_value = request[REQ_META_VALUE_MSB:REQ_META_VALUE_LSB];
    out_of_range = |request[REQ_ADDRESS_MSB:ADDRESS_BITS];
    if (out_of_range)
      return CLASS_ERROR;
    case (opcode)
      OP_MEM_INV: return CLASS_EXCLUSIVE;
      OP_MEM_RD: begin
        if (meta_field == META_FIELD_STATE && meta_value == META_VALUE_ANY)
          return CLASS_EXCLUSIVE;
        if (meta_field == META_FIELD_STATE && meta_value == META_VALUE_SHARED)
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

  // ADDRESS MAP
  function automatic logic [1:0] bank_of(input logic [ADDRESS_BITS-1:0] address);
    logic [1:0] fold;
    fold = address[1:0];
    for (int pair = 1; pair < ADDRESS_BITS / 2; pair++)
      fold = fold ^ address[2*pair+:2];
    return fold;
  endfunction

  function automatic logic [7:0] set_of(input logic [ADDRESS_BITS-1:0] address);
    return address[9:2];
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [ADDRESS_BITS-1:0] address);
    return address[33:10];
  endfunction

  // Rebuilds A[1:0] of a line from its bank, set and tag.
  function automatic logic [1:0] low_bits_of(input logic [1:0] bank, input logic [ADDRESS_BITS-1:2] upper);
    logic [1:0] fold;
    fold = bank;
    for (int pair = 1; pair < ADDRESS_BITS / 2; pair++)
      fold = fold ^ upper[2*pair+:2];
    return fold;
  endfunction

endpackage
