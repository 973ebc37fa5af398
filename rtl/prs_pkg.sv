package prs_pkg;

  // sizes
  localparam int BANKS = 8;
  localparam int AGENTS = 32;
  localparam int DOMAINS = 8;
  localparam int TRACKER_ENTRIES = 32;
  localparam int ENTRY_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int QUEUE_DEPTH = 8;
  localparam int POISON_BUFFER_DEPTH = 4;
  localparam int RETRY_DEPTH = 4;
  localparam int HOLD_DEPTH = 16;
  localparam int POISON_QUEUE_DEPTH = 512;
  localparam int INIT_CYCLES = 256;

  // address fields
  localparam int ADDRESS_WIDTH = 37;
  localparam int TAG_WIDTH = 26;
  localparam int TAG_LSB = 11;
  localparam int SET_LSB = 3;

  // request flit fields
  localparam int REQ_OPCODE_LSB = 76;
  localparam int REQ_AGENT_LSB = 71;
  localparam int REQ_TAG_LSB = 61;
  localparam int REQ_ADDRESS_LSB = 24;
  localparam int REQ_ROUTE_LSB = 0;
  localparam int TXN_TAG_WIDTH = 10;
  localparam int ROUTE_WIDTH = 24;

  // request opcodes
  localparam logic [3:0] OP_READ_SHARED = 4'd1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'd2;
  localparam logic [3:0] OP_EVICT = 4'd3;
  localparam logic [3:0] OP_ACK = 4'd4;
  localparam logic [3:0] OP_ACK_DIRTY = 4'd5;

  // response flit and opcodes
  localparam logic [2:0] RSP_SNOOP_INVALIDATE = 3'd1;
  localparam logic [2:0] RSP_SNOOP_DOWNGRADE = 3'd2;
  localparam logic [2:0] RSP_GRANT_SHARED = 3'd3;
  localparam logic [2:0] RSP_GRANT_EXCLUSIVE = 3'd4;
  localparam logic [2:0] RSP_GRANT_MODIFIED = 3'd5;
  localparam logic [2:0] RSP_RETRY = 3'd6;

  // directory way fields
  localparam int WAY_WIDTH = 64;
  localparam int WAY_TAG_LSB = 38;
  localparam int WAY_STATE_LSB = 36;
  localparam int WAY_DOMAIN_LSB = 33;
  localparam int WAY_SHARERS_LSB = 1;
  localparam logic [1:0] ST_INVALID = 2'd0;
  localparam logic [1:0] ST_SHARED = 2'd1;
  localparam logic [1:0] ST_EXCLUSIVE = 2'd2;
  localparam logic [1:0] ST_MODIFIED = 2'd3;

  // poison record fields
  localparam int SEQUENCE_WIDTH = 15;
  localparam logic [3:0] POISON_SOURCE_TRACKER = 4'd8;

  // bank operation kinds
  localparam logic [1:0] KIND_READ_SHARED = 2'd0;
  localparam logic [1:0] KIND_READ_UNIQUE = 2'd1;
  localparam logic [1:0] KIND_EVICT = 2'd2;
  localparam logic [1:0] KIND_WALK = 2'd3;

  // request held in a bank queue and pipeline
  typedef struct packed {
    logic [1:0]  kind;
    logic        dead;
    logic [4:0]  agent;
    logic [2:0]  domain;
    logic [9:0]  txn_tag;
    logic [23:0] route;
    logic [25:0] tag;
    logic [7:0]  set;
    logic [ENTRY_WIDTH-1:0] entry;
  } bank_request_t;

  // lookup outcome handed from a bank to the tracker
  typedef struct packed {
    logic        free;
    logic        notice;
    logic        dead;
    logic [4:0]  agent;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [2:0]  grant_opcode;
    logic        poisoned;
    logic        downgrade;
    logic        victim;
    logic        owner_modified;
    logic [31:0] vector;
    logic [25:0] tag;
    logic [7:0]  set;
  } bank_result_t;

  // poison record before its sequence number is known
  typedef struct packed {
    logic [4:0]  agent;
    logic [36:0] address;
  } poison_entry_t;

  // poison-pending way: modified, sharer bits 1:0 set, bank record number above them
  localparam int RECORD_WIDTH = 12;
  localparam int RECORD_LSB = 3;
  localparam int TRACKER_RECORD_WIDTH = ENTRY_WIDTH;

  // waits after which the walker goes ahead of a live request
  localparam int WALK_PATIENCE = 32;

endpackage
