module function_proof
  import mrx_pkg::*;
(
  input  logic [TRACKER_DEPTH-1:0]   entries,
  input  logic [31:0]                sweep,
  input  logic [COUNT_WIDTH-1:0]     wide,
  input  logic [CACHE_WORD_BITS-1:0] word,
  input  logic [CACHE_DATA_BITS-1:0] data,
  output logic                       tracker_count_differ,
  output logic                       sweep_count_differ,
  output logic                       full_count_differ,
  output logic                       cache_sums_differ,
  output logic                       cache_encode_differ
);

  // the forms that the RTL used before
  function automatic logic [COUNT_BITS-1:0] count_chain(input logic [COUNT_WIDTH-1:0] bits, input int width);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int i = 0; i < width; i++) begin
      count = count + COUNT_BITS'(bits[i]);
    end
    return count;
  endfunction

  function automatic logic [CACHE_CHECK_BITS-1:0] syndrome_chain(input logic [CACHE_WORD_BITS-1:0] code);
    logic [CACHE_CHECK_BITS-1:0] syndrome;
    syndrome = '0;
    for (int k = 0; k < CACHE_CHECK_BITS; k++) begin
      for (int p = 1; p < CACHE_WORD_BITS; p++) begin
        if (((p >> k) & 1) == 1) begin
          syndrome[k] = syndrome[k] ^ code[p];
        end
      end
    end
    return syndrome;
  endfunction

  function automatic logic [CACHE_WORD_BITS-1:0] encode_chain(input logic [CACHE_DATA_BITS-1:0] bits);
    logic [CACHE_WORD_BITS-1:0] code;
    int                         j;
    code = '0;
    j = 0;
    for (int p = 1; p < CACHE_WORD_BITS; p++) begin
      if ((p & (p - 1)) != 0) begin
        code[p] = bits[j];
        j++;
      end
    end
    for (int k = 0; k < CACHE_CHECK_BITS; k++) begin
      for (int p = 1; p < CACHE_WORD_BITS; p++) begin
        if ((p & (p - 1)) != 0 && ((p >> k) & 1) == 1) begin
          code[1 << k] = code[1 << k] ^ code[p];
        end
      end
    end
    code[0] = ^code[CACHE_WORD_BITS-1:1];
    return code;
  endfunction

  // each use of the new functions against the old form
  assign tracker_count_differ = 8'(count_ones(COUNT_WIDTH'(entries))) != 8'(count_chain(COUNT_WIDTH'(entries), TRACKER_DEPTH));
  assign sweep_count_differ = 6'(count_ones(COUNT_WIDTH'(sweep))) != 6'(count_chain(COUNT_WIDTH'(sweep), 32));
  assign full_count_differ = count_ones(wide) != count_chain(wide, COUNT_WIDTH);
  assign cache_sums_differ = cache_sums(word) != {^word, syndrome_chain(word)};
  assign cache_encode_differ = cache_encode(data) != encode_chain(data);

endmodule
