// Shared types and sizes of the key-value update engine
package kvu_pkg;

  // opcodes
  localparam logic [3:0] OP_GET = 4'd1;
  localparam logic [3:0] OP_PUT = 4'd2;
  localparam logic [3:0] OP_DELETE = 4'd3;

  // completion status
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_NOT_FOUND = 4'd1;
  localparam logic [3:0] ST_FULL = 4'd2;
  localparam logic [3:0] ST_RETRY_LIMIT = 4'd3;
  localparam logic [3:0] ST_MALFORMED = 4'd4;
  localparam logic [3:0] ST_ERROR = 4'd5;

  // AXI
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [5:0] ID_LOG_WRITE = 6'd62;
  localparam logic [5:0] ID_SLOT_WRITE = 6'd63;

  // sizes
  localparam int BUCKET_BITS = 34;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = BUCKET_BITS - SET_BITS;
  localparam int FP_BITS = 12;
  localparam int VERSION_BITS = 12;
  localparam int POINTER_BITS = 40;
  localparam int SLOTS = 8;
  localparam int RETRY_ROWS = 64;
  localparam int PERSIST_DEPTH = 40;
  localparam int STAGING_VALUES = 32;
  localparam int SEQ_BITS = 8;
  localparam int AR_QUEUE_DEPTH = 8;
  localparam int RING_BITS = 224;
  localparam int CONFIG_BITS = 222;

  // slot word in the table and the cache
  typedef struct packed {
    logic [POINTER_BITS-1:0] pointer;
    logic [VERSION_BITS-1:0] version;
    logic [FP_BITS-1:0] fingerprint;
  } slot_t;

  // request context, kept in a retry row or an in-flight entry
  typedef struct packed {
    logic [7:0] retries;
    logic [FP_BITS-1:0] fingerprint;
    logic [BUCKET_BITS-1:0] bucket;
    logic [SEQ_BITS-1:0] log_seq;
    logic [POINTER_BITS-1:0] log_ptr;
    logic [2:0] start_pos;
    logic [127:0] key;
    logic [15:0] tag;
    logic [1:0] opcode;
  } req_ctx_t;

  // completion beat
  typedef struct packed {
    logic [13:0] zero;
    logic [BUCKET_BITS-1:0] bucket;
    logic [POINTER_BITS-1:0] pointer;
    logic [VERSION_BITS-1:0] version;
    logic [2:0] position;
    logic more;
    logic [3:0] opcode;
    logic [3:0] status;
    logic [15:0] tag;
  } cpl_t;

  // configuration as loaded from the ring
  typedef struct packed {
    logic [7:0] retry_limit;
    logic [47:0] log_limit;
    logic [47:0] log_base;
    logic [5:0] table_bits;
    logic [47:0] table_base;
    logic [63:0] hash_seed;
  } config_t;

endpackage
