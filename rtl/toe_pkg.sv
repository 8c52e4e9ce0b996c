// Shared sizes, records and codes of the connection terminator.
package toe_pkg;

  // SIZING
  localparam int HOLES_PER_CONN = 4;
  localparam int CONNS = 2048;
  localparam int EXTENTS = 128;
  localparam int POOL_HOLES = 512;
  localparam int VERDICT_PLACES = 16;
  localparam int EVENT_PLACES = 5;
  localparam int TRACK_ENTRIES = 32;
  localparam int WINDOW_BYTES = 256;
  localparam int CB_BITS = 128;
  localparam int INCARNATION_BITS = 7;
  localparam int VERDICT_RING = 8;                // checksum verdicts of header ops in flight
  localparam int CB_EPOCH_BITS = 5;
  localparam int CB_USED_BITS = 76 + CB_EPOCH_BITS + 9 * HOLES_PER_CONN + INCARNATION_BITS;
  localparam int CB_SPARE_BITS = CB_BITS - CB_USED_BITS;

  // BASIC TYPES
  typedef logic [10:0] conn_index_t;
  typedef logic [15:0] flow_tag_t;
  typedef logic [INCARNATION_BITS+15:0] conn_tag_t;  // incarnation above the flow tag
  typedef logic [31:0] seq_t;
  typedef logic [6:0] extent_t;
  typedef logic [8:0] hole_index_t;
  typedef logic [8:0] held_t;
  typedef logic [3:0] epoch_t;
  typedef logic [CB_EPOCH_BITS-1:0] cb_epoch_t;   // one bit above the age limit's range

  // CONTROL BLOCK
  typedef enum logic [2:0] {
    CB_FREE = 3'd0,
    CB_OPEN = 3'd2,
    CB_CLOSING = 3'd3
  } cb_state_t;

  typedef struct packed {
    logic [CB_SPARE_BITS-1:0] spare;
    logic [INCARNATION_BITS-1:0] incarnation;     // frees of the slot, modulo 128
    logic admitted;
    logic [3:0] queries;
    cb_epoch_t epoch;
    hole_index_t [HOLES_PER_CONN-1:0] hole_slot;  // slots below hole_count are listed
    logic [2:0] hole_count;
    logic extent_valid;
    extent_t extent;
    held_t held;                                  // rcv_nxt minus first unconsumed byte
    seq_t rcv_nxt;
    flow_tag_t tag;
    cb_state_t state;
  } cb_t;

  // SEGMENT RECORDS FROM INGRESS
  typedef struct packed {
    conn_index_t index;
    flow_tag_t tag;
    seq_t seq;
    logic [15:0] length;                          // payload bytes
    logic fin;
    logic rst;
    logic [$clog2(VERDICT_RING)-1:0] verdict_slot;  // place of the segment's checksum verdict
  } header_op_t;

  typedef struct packed {
    logic [31:0] client_address;
    logic [15:0] client_port;
    logic [1:0] resolver;
    seq_t ack;                                    // segment's acknowledgment number
  } segment_info_t;

  typedef struct packed {
    logic syn;
    logic [31:0] client_address;
    logic [31:0] server_address;
    logic [15:0] client_port;
    logic [15:0] server_port;
    seq_t seq;
    seq_t ack;
    logic [1:0] resolver;
  } cookie_request_t;

  // WRITE PLAN TO THE WRITER
  typedef struct packed {
    logic write;                                  // nothing to write when low
    extent_t extent;
    logic [7:0] position;                         // stream offset of the first byte, modulo 256
    logic [15:0] skip;                            // payload bytes skipped before the first written one
    logic [8:0] count;                            // bytes written
  } write_plan_t;

  // SNAPSHOT OF A CONTROL BLOCK AFTER AN OP
  typedef struct packed {
    cb_state_t state;
    conn_tag_t tag;
    seq_t rcv_nxt;
    held_t held;
    logic extent_valid;
    extent_t extent;
    logic [2:0] hole_count;
    hole_index_t [HOLES_PER_CONN-1:0] hole_slot;
    logic [3:0] queries;
    logic admitted;
  } snapshot_t;

  // HEADER OP RESULT
  typedef enum logic [2:0] {
    SEG_UNKNOWN = 3'd0,                           // no control block and no handshake: dropped
    SEG_IN_ORDER = 3'd1,                          // rcv_nxt advanced, or pure ACK or FIN in order
    SEG_HOLE = 3'd2,                              // out of order, a hole descriptor was taken
    SEG_DUPLICATE = 3'd3,                         // nothing new, acknowledged again
    SEG_OUTSIDE = 3'd4,                           // beyond the window or no hole slot: dropped and acknowledged
    SEG_NO_EXTENT = 3'd5,                         // no free extent: dropped without an ACK
    SEG_COLLISION = 3'd6                          // slot held by another flow: dropped
  } segment_kind_t;

  typedef struct packed {
    conn_index_t index;
    segment_kind_t kind;
    logic tracked;                                // the connection gets or keeps an extractor entry
    logic opened;                                 // this op opened the block
    logic fin;                                    // FIN accepted in order
    logic rst;                                    // RST accepted at rcv_nxt, which freed the block
    logic fin_close;                              // FIN without data at rcv_nxt, which freed the block
    logic carried;                                // payload or FIN: the event is acknowledged
    seq_t rcv_before;                             // rcv_nxt that the op read
    logic hole_taken;
    hole_index_t hole;
    seq_t hole_start;
    seq_t hole_end;
    logic extent_taken;
    logic [HOLES_PER_CONN-1:0] holes_freed_valid; // RST: slots of after.hole_slot freed with the block
    snapshot_t after;
  } header_result_t;

  // INTERNAL OPS
  typedef enum logic [2:0] {
    OP_ROLLBACK = 3'd0,
    OP_MERGE = 3'd1,
    OP_DELTA = 3'd3,
    OP_AGE = 3'd4
  } internal_kind_t;

  typedef enum logic [1:0] {
    CLOSE_NONE = 2'd0,
    CLOSE_FIN = 2'd1,                             // free the block, FIN-ACK was sent
    CLOSE_RESET = 2'd2                            // free the block, RST was sent
  } close_action_t;

  typedef struct packed {
    internal_kind_t kind;
    conn_index_t index;
    conn_tag_t tag;
    seq_t value;                                  // rollback: rcv_before, merge: range end
    hole_index_t hole;                            // merge: pool index
    logic drop_open;                              // rollback of the op that opened the block
    logic [8:0] consumed;                         // delta: bytes consumed
    logic [3:0] served;                           // delta: queries sent
    logic admit;                                  // delta: set admitted
    close_action_t close;                         // delta
  } internal_op_t;

  typedef struct packed {
    internal_kind_t kind;
    conn_index_t index;
    logic applied;                                // tag and state matched, the op took effect
    logic merged;                                 // merge: the hole was still listed
    logic [HOLES_PER_CONN-1:0] holes_freed_valid;
    hole_index_t [HOLES_PER_CONN-1:0] holes_freed;
    logic extent_freed;
    extent_t extent;
    seq_t rcv_before;                             // merge: committed state before the merge
    snapshot_t after;
  } internal_result_t;

  // EVENTS TO THE EXTRACTOR
  typedef struct packed {
    conn_index_t index;
    logic void_entry;                             // voided by a rollback or failed: no data
    logic pass;
    logic merge;                                  // made by a hole merge
    segment_kind_t kind;
    logic opened;
    logic fin;
    logic rst;
    logic fin_close;
    logic carried;
    logic tracked;
    snapshot_t after;
    segment_info_t info;
  } event_t;

  // RESPONSE DESCRIPTOR
  typedef enum logic [1:0] {
    RSP_SYN_ACK = 2'd0,
    RSP_ACK = 2'd1,
    RSP_FIN_ACK = 2'd2,
    RSP_RST = 2'd3
  } response_kind_t;

  typedef struct packed {
    seq_t seq;                                    // [127:96] our sequence number
    seq_t ack;                                    // [95:64]
    logic [31:0] client_address;                  // [63:32]
    logic [15:0] client_port;                     // [31:16]
    logic [2:0] reserved;                         // [15:13]
    logic [8:0] window;                           // [12:4]
    logic [1:0] resolver;                         // [3:2]
    response_kind_t kind;                         // [1:0]
  } response_t;

  // ADMISSION MESSAGE
  typedef struct packed {
    logic [16:0] reserved;                        // [63:47]
    conn_index_t index;                           // [46:36]
    logic [1:0] reason;                           // [35:34]
    logic [1:0] resolver;                         // [33:32]
    logic [31:0] client_address;                  // [31:0]
  } admission_t;

  localparam logic [1:0] ADMIT_FIRST_QUERY = 2'd1;

  // EGRESS TUSER
  typedef struct packed {
    logic [10:0] reserved;                        // [127:117]
    conn_index_t index;                           // [116:106]
    logic [1:0] resolver;                         // [105:104]
    logic [7:0] length;                           // [103:96] query bytes
    logic [15:0] server_port;                     // [95:80]
    logic [15:0] client_port;                     // [79:64]
    logic [31:0] server_address;                  // [63:32]
    logic [31:0] client_address;                  // [31:0]
  } egress_user_t;

  // CONFIGURATION FROM THE REGISTERS
  typedef struct packed {
    logic [127:0] cookie_secret_0;
    logic [127:0] cookie_secret_1;
    logic key_select;
    logic [127:0] flow_key;
    logic [3:0] resolver_valid;
    logic [3:0][31:0] resolver_address;
    logic [3:0][15:0] resolver_port;
    logic [7:0] max_query_length;
    logic [3:0] queries_per_connection;
    epoch_t age_limit;
    logic [15:0] epoch_cycles;
  } config_t;

  // COUNTER EVENTS
  typedef enum int {
    COUNT_SEGMENTS = 0,
    COUNT_NOT_RESOLVER = 1,
    COUNT_CHECKSUM_FAIL = 2,
    COUNT_SYN = 3,
    COUNT_COOKIE_FAIL = 4,
    COUNT_OPENED = 5,
    COUNT_UNKNOWN = 6,
    COUNT_COLLISION = 7,
    COUNT_NO_EXTENT = 8,
    COUNT_OUTSIDE = 9,
    COUNT_QUERIES = 10,
    COUNT_INVALID_QUERY = 11,
    COUNT_RESETS = 12,
    COUNT_CLOSED = 13,
    COUNT_AGED = 14,
    COUNT_ADMITTED = 15
  } counter_t;

  localparam int COUNTERS = 16;

endpackage
