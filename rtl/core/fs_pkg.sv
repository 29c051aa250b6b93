package fs_pkg;

  // sizes
  localparam int PORTS        = 4;
  localparam int FLOW_SETS    = 1024;
  localparam int SLOTS        = 32;
  localparam int RINGS        = 16;
  localparam int PAGES        = 16320;
  localparam int RING_ENTRIES = 1024;
  localparam int GEN_BITS     = 8;

  localparam int PORT_W  = $clog2(PORTS);
  localparam int SET_W   = $clog2(FLOW_SETS);
  localparam int FLOW_W  = SET_W + 1;
  localparam int SLOT_W  = $clog2(SLOTS);
  localparam int RING_W  = $clog2(RINGS);
  localparam int PAGE_W  = 14;
  localparam int ENTRY_W = $clog2(RING_ENTRIES);
  localparam int KEY_W   = 104;

  localparam int PAGE_BYTES   = 4096;
  localparam int ROW_BYTES    = 64;
  localparam int MAX_EXTENTS  = 6;
  localparam int MAX_ISLANDS  = 4;
  localparam int ENGINE_SLOT  = 6;
  localparam int CLOSE_DEPTH  = 64;
  localparam logic [25:0] PAGE_BASE = 26'h004_0000;

  // descriptor classes
  typedef enum logic [2:0] {
    CLASS_TCP        = 3'd0,
    CLASS_NOT_IPV4   = 3'd1,
    CLASS_NOT_TCP    = 3'd2,
    CLASS_FRAGMENT   = 3'd3,
    CLASS_BAD_CSUM   = 3'd4,
    CLASS_MALFORMED  = 3'd5
  } class_e;

  typedef struct packed {
    logic [11:0]      vlan;
    logic [KEY_W-1:0] key;
    logic [31:0]      hash;
    logic [31:0]      seq;
    logic [10:0]      len;
    logic             rst;
    logic             fin;
    logic             syn;
    class_e           cls;
  } descriptor_t;

  typedef struct packed {
    logic [PAGE_W-1:0]   page;
    logic [11:0]         page_off;
    logic [GEN_BITS-1:0] gen;
    logic [SLOT_W-1:0]   slot;
    logic [10:0]         count;
    logic [10:0]         seg_off;
    logic                last;
  } extent_t;

  typedef struct packed {
    logic [PAGE_W-1:0]   page;
    logic [11:0]         count;
    logic [11:0]         page_off;
    logic [GEN_BITS-1:0] gen;
    logic [SLOT_W-1:0]   slot;
  } completion_t;

  // ring entry reasons
  typedef enum logic [2:0] {
    CLOSE_COMPLETE   = 3'd0,
    CLOSE_CROSS      = 3'd1,
    CLOSE_FIN        = 3'd2,
    CLOSE_RST        = 3'd3,
    CLOSE_SYN        = 3'd4,
    CLOSE_IDLE       = 3'd5,
    CLOSE_EVICT_SLOT = 3'd6,
    CLOSE_EVICT_FLOW = 3'd7
  } close_reason_e;

  typedef struct packed {
    logic [31:0]         seq;
    logic [31:0]         hash;
    logic [FLOW_W-1:0]   flow;
    logic                disc;
    close_reason_e       reason;
    logic [12:0]         length;
    logic [PAGE_W-1:0]   page;
    logic [RING_W-1:0]   ring;
    logic                publish;
    logic [12:0]         extents;
    logic [GEN_BITS-1:0] gen;
    logic [SLOT_W-1:0]   slot;
  } close_t;

  typedef struct packed {
    logic              phase;
    logic [19:0]       time_;
    logic [FLOW_W-1:0] flow;
    logic              reserved;
    logic              disc;
    close_reason_e     reason;
    logic [12:0]       length;
    logic [PAGE_W-1:0] page;
    logic [31:0]       hash;
    logic [31:0]       seq;
  } ring_entry_t;

  // trace kinds
  typedef enum logic [2:0] {
    KIND_MERGE    = 3'd0,
    KIND_HOLD     = 3'd1,
    KIND_DROP     = 3'd2,
    KIND_FLUSH    = 3'd3,
    KIND_EVICT    = 3'd4,
    KIND_COMPLETE = 3'd5,
    KIND_MARK     = 3'd7
  } trace_kind_e;

  localparam logic [3:0] MERGE_DATA = 4'd0, MERGE_SYN_NEW = 4'd1,
                         MERGE_SYN_RESTART = 4'd2, MERGE_FIN = 4'd3;
  localparam logic [3:0] DROP_NOT_STEERED = 4'd0, DROP_NO_FLOW = 4'd1,
                         DROP_EMPTY = 4'd2, DROP_DUPLICATE = 4'd3,
                         DROP_BEYOND = 4'd4, DROP_NO_ISLAND = 4'd5,
                         DROP_NO_ROOM = 4'd6, DROP_NO_PAGE = 4'd7,
                         DROP_FIN_EARLY = 4'd8, DROP_RST = 4'd9,
                         DROP_SYN_DUP = 4'd10;

  typedef struct packed {
    logic [3:0]        cls;
    logic [SLOT_W-1:0] slot;
    logic [10:0]       length;
    logic [12:0]       offset;
    logic [PAGE_W-1:0] page;
    logic [RING_W-1:0] ring;
    logic [FLOW_W-1:0] flow;
    logic [PORT_W-1:0] port;
    logic              flag;
    logic [3:0]        reason;
    trace_kind_e       kind;
  } trace_t;

  // flow table way, three (72,64) words: key low, key high with flags, state
  localparam int FLOW_WAY_W = 192;

  typedef struct packed {
    logic [18:0]         spare_state;
    logic [GEN_BITS-1:0] gen;
    logic [SLOT_W-1:0]   slot;
    logic [31:0]         expected;
    logic [3:0]          spare_flags;
    logic                repl;
    logic                disc;
    logic                slot_valid;
    logic                valid;
    logic [RING_W-1:0]   ring;
    logic [11:0]         vlan;
    logic [KEY_W-1:0]    key;
  } flow_entry_t;

endpackage
