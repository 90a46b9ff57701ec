module mrx_cpl_cache
  import mrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  input  logic                       lookup_valid,
  input  logic [INDEX_BITS-1:0]      lookup_index,

  input  logic                       stage_valid,
  input  logic [INDEX_BITS-1:0]      stage_index,
  input  logic [KEY_BITS-1:0]        stage_key,
  input  logic [CACHE_ADDR_BITS-1:0] stage_addr,
  input  logic                       stage_erase,
  output logic                       lookup_hit,
  output logic                       lookup_key_hit,
  output logic                       lookup_invalid,
  output logic                       lookup_corrected,

  input  logic                       insert_valid,
  output logic [2:0]                 pending_count,

  input  logic [5:0]                 inject_bit_a,
  input  logic [5:0]                 inject_bit_b,
  input  logic                       inject_arm_a,
  input  logic                       inject_arm_b,
  output logic                       inject_taken,

  output logic                       ready
);

  localparam int MACROS = 4;
  localparam int ROW_BITS = INDEX_BITS - 2;
  localparam int CHECK_BITS = CACHE_CHECK_BITS;

  typedef logic [CACHE_DATA_BITS-1:0] data_t;
  typedef logic [CACHE_WORD_BITS-1:0] word_t;

  // clear after reset
  logic                             clearing;
  logic                             clear_write;
  logic [ROW_BITS-1:0]              clear_row;

  // macros
  logic [MACROS-1:0]                macro_enable;
  logic [MACROS-1:0]                macro_write;
  logic [MACROS-1:0][ROW_BITS-1:0]  macro_addr;
  word_t [MACROS-1:0]               macro_wdata;
  word_t [MACROS-1:0]               macro_rdata;
  logic [MACROS-1:0]                direct;
  logic [MACROS-1:0][PENDING_DEPTH-1:0] drain_pick;

  // pending buffer
  logic [PENDING_DEPTH-1:0]         pending_valid;
  logic [INDEX_BITS-1:0]            pending_index [PENDING_DEPTH];
  word_t                            pending_word [PENDING_DEPTH];
  logic [PENDING_DEPTH-1:0][PENDING_DEPTH-1:0] older;
  logic [PENDING_DEPTH-1:0]         same_index;
  logic [PENDING_DEPTH-1:0]         youngest;
  logic [PENDING_DEPTH-1:0]         drained;
  logic [PENDING_DEPTH-1:0]         open_slot;
  logic [PENDING_DEPTH-1:0]         new_slot;
  logic                             queue_insert;
  word_t                            held_word;

  // insert
  logic [INDEX_BITS-1:0]            insert_index;
  word_t                            insert_code;
  word_t                            insert_word;
  word_t                            inject_mask;

  // lookup, cycles 3 and 4
  logic                             l3_valid;
  logic [1:0]                       l3_macro;
  logic                             l3_held;
  word_t                            l3_held_word;
  word_t                            l3_word;
  logic [CHECK_BITS:0]              l3_sums;
  data_t                            l4_data;
  logic [CHECK_BITS-1:0]            l4_syndrome;
  logic                             l4_parity;
  data_t                            l4_flip;
  data_t                            corrected;
  logic                             uncorrectable;

  // data bits of a word, in the layout of cache_encode
  function automatic data_t data_of(input word_t word);
    data_t data;
    int    j;
    data = '0;
    j = 0;
    for (int p = 1; p < CACHE_WORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[j] = word[p];
        j++;
      end
    end
    return data;
  endfunction

  // the data bit that a syndrome points at, if any
  function automatic data_t flip_of(input logic [CHECK_BITS-1:0] syndrome);
    data_t flip;
    int    j;
    flip = '0;
    j = 0;
    for (int p = 1; p < CACHE_WORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        flip[j] = syndrome == CHECK_BITS'(p);
        j++;
      end
    end
    return flip;
  endfunction

  // clear, four macros in parallel
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == '1) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_write = clearing && !rst;
  assign ready = !clearing;

  // pending buffer search at lookup
  always_comb begin
    for (int s = 0; s < PENDING_DEPTH; s++) begin
      same_index[s] = pending_valid[s] && pending_index[s] == lookup_index;
    end
    for (int s = 0; s < PENDING_DEPTH; s++) begin
      youngest[s] = same_index[s];
      for (int t = 0; t < PENDING_DEPTH; t++) begin
        if (t != s && same_index[t] && older[s][t]) begin
          youngest[s] = 1'b0;
        end
      end
    end
    held_word = '0;
    for (int s = 0; s < PENDING_DEPTH; s++) begin
      if (youngest[s]) begin
        held_word = held_word | pending_word[s];
      end
    end
  end

  // Each macro serves a lookup first, then its oldest pending entry, then
  // the insert. An insert goes to the pending buffer if anything is ahead of
  // it, so it never passes an older completion of its own index.
  assign inject_mask = (inject_arm_a ? word_t'(1) << inject_bit_a : '0) ^ (inject_arm_b ? word_t'(1) << inject_bit_b : '0);
  assign insert_word = insert_code ^ inject_mask;
  assign inject_taken = insert_valid;

  for (genvar i = 0; i < MACROS; i++) begin : g_ram
    logic                     lookup_here;
    logic                     insert_here;
    logic                     drain_here;
    logic [PENDING_DEPTH-1:0] queued;
    logic [PENDING_DEPTH-1:0] oldest;
    logic [ROW_BITS-1:0]      drain_row;
    word_t                    drain_word;

    assign lookup_here = lookup_valid && lookup_index[1:0] == 2'(i);
    assign insert_here = insert_valid && insert_index[1:0] == 2'(i);

    always_comb begin
      for (int s = 0; s < PENDING_DEPTH; s++) begin
        queued[s] = pending_valid[s] && pending_index[s][1:0] == 2'(i);
      end
      for (int s = 0; s < PENDING_DEPTH; s++) begin
        oldest[s] = queued[s];
        for (int t = 0; t < PENDING_DEPTH; t++) begin
          if (t != s && queued[t] && older[t][s]) begin
            oldest[s] = 1'b0;
          end
        end
      end
      drain_row = '0;
      drain_word = '0;
      for (int s = 0; s < PENDING_DEPTH; s++) begin
        if (oldest[s]) begin
          drain_row = drain_row | pending_index[s][INDEX_BITS-1:2];
          drain_word = drain_word | pending_word[s];
        end
      end
    end

    assign drain_here = !lookup_here && queued != '0;
    assign direct[i] = insert_here && !lookup_here && queued == '0;

    assign macro_enable[i] = clear_write || lookup_here || drain_here || direct[i];
    assign macro_write[i] = clearing || !lookup_here;

    always_comb begin
      if (clearing) begin
        macro_addr[i] = clear_row;
      end else if (lookup_here) begin
        macro_addr[i] = lookup_index[INDEX_BITS-1:2];
      end else if (drain_here) begin
        macro_addr[i] = drain_row;
      end else begin
        macro_addr[i] = insert_index[INDEX_BITS-1:2];
      end
    end

    assign macro_wdata[i] = clearing ? '0 : drain_here ? drain_word : insert_word;

    assign drain_pick[i] = drain_here ? oldest : '0;

    mrx_sram_256x64 u_ram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (macro_enable[i]),
      .write       (macro_write[i]),
      .addr        (macro_addr[i]),
      .wdata       (macro_wdata[i]),
      .rdata       (macro_rdata[i])
    );
  end

  // pending buffer update
  // An insert may take a slot drained in the same cycle, which the dequeue
  // rule for replays counts on.
  always_comb begin
    drained = '0;
    for (int i = 0; i < MACROS; i++) begin
      drained = drained | drain_pick[i];
    end
  end

  assign queue_insert = insert_valid && direct == '0;
  assign open_slot = ~pending_valid | drained;

  always_comb begin
    new_slot = '0;
    for (int s = PENDING_DEPTH - 1; s >= 0; s--) begin
      if (open_slot[s]) begin
        new_slot = '0;
        new_slot[s] = queue_insert;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else if (queue_insert || drained != '0) begin
      pending_valid <= (pending_valid & ~drained) | new_slot;
    end
  end

  for (genvar s = 0; s < PENDING_DEPTH; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (new_slot[s]) begin
        pending_index[s] <= insert_index;
        pending_word[s] <= insert_word;
        older[s] <= '0;
      end else if (queue_insert) begin
        older[s] <= older[s] | new_slot;
      end
    end
  end

  always_comb begin
    pending_count = '0;
    for (int s = 0; s < PENDING_DEPTH; s++) begin
      pending_count = pending_count + 3'(pending_valid[s]);
    end
  end

  // word of a possible insert, encoded a cycle ahead
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      insert_index <= stage_index;
      insert_code <= stage_erase ? '0 : cache_encode({stage_addr, stage_key, 1'b1});
    end
  end

  // lookup, pending hit carried from cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      l3_macro <= lookup_index[1:0];
      l3_held <= same_index != '0;
      l3_held_word <= held_word;
    end
  end

  assign l3_word = l3_held ? l3_held_word : macro_rdata[l3_macro];
  assign l3_sums = cache_sums(l3_word);

  always_ff @(posedge clk) begin
    if (l3_valid) begin
      l4_data <= data_of(l3_word);
      l4_syndrome <= l3_sums[CHECK_BITS-1:0];
      l4_parity <= l3_sums[CHECK_BITS];
    end
  end

  // An overall parity error marks a single-bit error, and a syndrome
  // without one a double-bit error.
  assign l4_flip = flip_of(l4_syndrome);
  assign corrected = l4_parity ? l4_data ^ l4_flip : l4_data;
  assign uncorrectable = !l4_parity && l4_syndrome != '0;

  assign lookup_key_hit = !uncorrectable && corrected[0] && corrected[KEY_BITS:1] == stage_key;
  assign lookup_hit = lookup_key_hit && corrected[CACHE_DATA_BITS-1:KEY_BITS+1] == stage_addr;
  assign lookup_invalid = !uncorrectable && !corrected[0];
  assign lookup_corrected = l4_parity;

endmodule
