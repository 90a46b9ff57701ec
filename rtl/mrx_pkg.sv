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
  parameter int PENDING_DEPTH = 7;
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
  parameter int CACHE_CHECK_BITS = 6;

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

  // counts of ones, wide enough for the largest tracker
  parameter int COUNT_WIDTH = 256;
  parameter int COUNT_BITS = $clog2(COUNT_WIDTH) + 1;

  // A count is a tree of ripple adders written in gates, not a chain of
  // additions, because synthesis keeps that shape and the equivalence prover
  // then finds every partial sum in the netlist.
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [COUNT_WIDTH-1:0] bits);
    logic [COUNT_BITS-1:0] sum [COUNT_WIDTH];
    logic [COUNT_BITS-1:0] low;
    logic [COUNT_BITS-1:0] high;
    logic                  carry;
    for (int i = 0; i < COUNT_WIDTH; i++) begin
      sum[i] = COUNT_BITS'(bits[i]);
    end
    for (int level = 0; level < COUNT_BITS - 1; level++) begin
      for (int i = 0; i < (COUNT_WIDTH >> (level + 1)); i++) begin
        low = sum[2*i];
        high = sum[2*i+1];
        carry = 1'b0;
        for (int k = 0; k <= level; k++) begin
          sum[i][k] = low[k] ^ high[k] ^ carry;
          carry = (low[k] & high[k]) | (carry & (low[k] ^ high[k]));
        end
        sum[i][level+1] = carry;
      end
    end
    return sum[0];
  endfunction

  // completion cache code
  // In the (64,57) extended Hamming code bit 0 is the overall parity, check
  // bit k sits at position 2^k, and the data bits fill the other positions
  // in order. Parity and syndrome come from one tree over aligned blocks of
  // positions, each block carrying its parity and the syndrome of its inner
  // positions, and the encoder uses the same tree. Synthesis keeps an XOR
  // tree written so, and the equivalence prover then matches it, which it
  // could not do for a separate chain per check bit.
  function automatic logic [CACHE_CHECK_BITS:0] cache_sums(input logic [CACHE_WORD_BITS-1:0] word);
    logic [CACHE_WORD_BITS-1:0]  parity;
    logic [CACHE_CHECK_BITS-1:0] syndrome [CACHE_WORD_BITS];
    parity = word;
    for (int p = 0; p < CACHE_WORD_BITS; p++) begin
      syndrome[p] = '0;
    end
    for (int level = 0; level < CACHE_CHECK_BITS; level++) begin
      for (int i = 0; i < (CACHE_WORD_BITS >> (level + 1)); i++) begin
        syndrome[i] = syndrome[2*i] ^ syndrome[2*i+1];
        syndrome[i][level] = parity[2*i+1];
        parity[i] = parity[2*i] ^ parity[2*i+1];
      end
    end
    return {parity[0], syndrome[0]};
  endfunction

  // the check bits are the syndrome of the data alone
  function automatic logic [CACHE_WORD_BITS-1:0] cache_encode(input logic [CACHE_DATA_BITS-1:0] data);
    logic [CACHE_WORD_BITS-1:0]  word;
    logic [CACHE_CHECK_BITS:0]   sums;
    int                          j;
    word = '0;
    j = 0;
    for (int p = 1; p < CACHE_WORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        word[p] = data[j];
        j++;
      end
    end
    sums = cache_sums(word);
    for (int k = 0; k < CACHE_CHECK_BITS; k++) begin
      word[1 << k] = sums[k];
    end
    word[0] = sums[CACHE_CHECK_BITS] ^ (^sums[CACHE_CHECK_BITS-1:0]);
    return word;
  endfunction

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
