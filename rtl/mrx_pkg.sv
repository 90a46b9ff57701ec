package mrx_pkg;

  // sizing
  parameter int TRACKER_DEPTH = 72;
  parameter int ENTRY_BITS = 8;
  parameter int CREDITS = 16;
  parameter int CPLQ_DEPTH = 16;
  parameter int CMDQ_DEPTH = 8;
  parameter int PULL_DEPTH = 8;
  parameter int PORTS = 4;
  parameter int BANKS = 8;
  parameter int LINES_PER_BANK = 256;
  parameter int PENDING_DEPTH = 4;
  parameter int SEEN_ENTRIES = 1024;

  // widths
  parameter int KEY_BITS = 20;
  parameter int TAG_BITS = 16;
  parameter int LDID_BITS = 4;
  parameter int ADDR_BITS = 40;
  parameter int SEQ_BITS = 12;
  parameter int HANDLE_BITS = 11;
  parameter int LINE_BITS = 512;
  parameter int MASK_BITS = 64;
  parameter int META_BITS = 128;
  parameter int BEAT_BITS = 256;
  parameter int CMD_BITS = 96;
  parameter int CPL_BITS = 128;
  parameter int CPL_USED_BITS = 81;
  parameter int INDEX_BITS = 10;
  parameter int CACHE_DATA_BITS = 57;
  parameter int CACHE_WORD_BITS = 64;
  parameter int CACHE_ADDR_BITS = 36;

  // write buffer
  parameter int BANK_BITS = 3;
  parameter int LINE_INDEX_BITS = 8;
  parameter int BEAT_MASK_BITS = 32;
  parameter int READ_BUS_BITS = 288;

  // rx_hdr opcodes
  parameter logic [3:0] OP_MEM_RD = 4'h1;
  parameter logic [3:0] OP_MEM_WR = 4'h2;
  parameter logic [3:0] OP_MEM_WR_PTL = 4'h3;

  // cpl_data kinds
  parameter logic [3:0] CPL_CMP = 4'h1;
  parameter logic [3:0] CPL_REPLAYED = 4'h2;
  parameter logic [3:0] CPL_ERR = 4'h3;

  // cpl_data error codes
  parameter logic [3:0] ERR_NONE = 4'h0;
  parameter logic [3:0] ERR_OPCODE = 4'h1;
  parameter logic [3:0] ERR_LDID = 4'h2;
  parameter logic [3:0] ERR_POISON = 4'h3;
  parameter logic [3:0] ERR_RANGE = 4'h4;
  parameter logic [3:0] ERR_REPLAY = 4'h5;

  // rx_sb fields
  parameter int SB_REPLAY = 0;
  parameter int SB_POISON = 1;
  parameter int SB_SEQ_LSB = 16;

  // control registers
  parameter int RANGES = 4;
  parameter int LDID_COUNT = 16;
  parameter int COUNTERS = 9;
  parameter logic [31:0] ID_VALUE = 32'h4D52_5801;

  // counter order, as at offsets 0x010 to 0x030
  parameter int CNT_ERR_OPCODE = 0;
  parameter int CNT_ERR_LDID = 1;
  parameter int CNT_ERR_POISON = 2;
  parameter int CNT_ERR_RANGE = 3;
  parameter int CNT_ERR_REPLAY = 4;
  parameter int CNT_DUP_DROP = 5;
  parameter int CNT_REPLAYED = 6;
  parameter int CNT_CORRECTED = 7;
  parameter int CNT_UNSEEN = 8;

  // a header as it leaves the ingress queue
  typedef struct packed {
    logic                   read;
    logic                   write;
    logic [3:0]             error;
    logic                   replay;
    logic                   seen;
    logic [LDID_BITS-1:0]   ld_id;
    logic [TAG_BITS-1:0]    tag;
    logic [ADDR_BITS-1:0]   addr;
    logic [SEQ_BITS-1:0]    seq;
    logic [HANDLE_BITS-1:0] handle;
    logic [INDEX_BITS-1:0]  index;
  } request_t;

endpackage
