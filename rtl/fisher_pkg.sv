// Fisher-DIR shared definitions
package fisher_pkg;

  // Sizes
  localparam int CORES = 64;
  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int TAG_BITS = 27;
  localparam int SET_BITS = 8;
  localparam int LINE_BITS = 42;
  localparam int CORE_BITS = 6;
  localparam int TXN_BITS = 5;
  localparam int TXN_ENTRIES = 32;
  localparam int COUNT_BITS = 7;
  localparam int SHARER_BITS = 18;
  localparam int REQUEST_QUEUE_DEPTH = 128;
  localparam int EGRESS_QUEUE_DEPTH = 128;
  localparam int ACK_BUFFER_DEPTH = 8;
  localparam int EGRESS_CREDIT_MAX = 64;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_CLK_SCAN_CHAINS = 7;
  localparam int TOP_PCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_PCLK_SCAN_CHAINS;

  // Line address fields
  localparam int SLICE_LSB = 0;
  localparam int BANK_LSB = 5;
  localparam int SET_LSB = 7;
  localparam int TAG_LSB = 15;

  // Request opcodes (req_data[1:0])
  typedef enum logic [1:0] {
    OP_GETS = 2'd0,
    OP_GETX = 2'd1,
    OP_PUTM = 2'd2,
    OP_RESERVED = 2'd3
  } opcode_t;

  // Egress message types (egr_message[2:0])
  typedef enum logic [2:0] {
    MSG_GRANT_S = 3'd0,
    MSG_GRANT_E = 3'd1,
    MSG_GRANT_M = 3'd2,
    MSG_FWD_GETS = 3'd3,
    MSG_FWD_GETX = 3'd4,
    MSG_INV = 3'd5,
    MSG_RETRY = 3'd6,
    MSG_PUT_ACK = 3'd7
  } message_t;

  // Directory entry states
  typedef enum logic [1:0] {
    ST_I = 2'd0,
    ST_S = 2'd1,
    ST_EM = 2'd2,
    ST_O = 2'd3
  } state_t;

  // Bank operation kinds (bank port op_kind)
  typedef enum logic [1:0] {
    KIND_LOOKUP = 2'd0,
    KIND_UNBLOCK = 2'd1,
    KIND_UNBLOCK_RECALL = 2'd2,
    KIND_MAINTENANCE = 2'd3
  } kind_t;

  // Bank result actions (bank port res_action)
  typedef enum logic [3:0] {
    ACT_NONE = 4'd0,
    ACT_GRANT_S = 4'd1,
    ACT_GRANT_E = 4'd2,
    ACT_GRANT_M = 4'd3,
    ACT_FWD_GETS = 4'd4,
    ACT_FWD_GETX = 4'd5,
    ACT_FWD_GETX_INV = 4'd6,
    ACT_INV_GRANT_E = 4'd7,
    ACT_INV_GRANT_M = 4'd8,
    ACT_RECALL = 4'd9,
    ACT_RETRY = 4'd10,
    ACT_PUT_ACK = 4'd11
  } action_t;

  // Directory entry, 55 bits of the 57-bit data word
  typedef struct packed {
    logic [1:0] reserved;
    logic [SHARER_BITS-1:0] sharers;
    logic format;
    logic [CORE_BITS-1:0] owner;
    logic busy;
    state_t state;
    logic [TAG_BITS-1:0] tag;
  } entry_t;

endpackage
