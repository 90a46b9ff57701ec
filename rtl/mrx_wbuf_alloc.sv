module mrx_wbuf_alloc
  import mrx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  // line offer
  output logic [HANDLE_BITS-1:0]            alloc_handle,
  output logic                              alloc_ok,
  input  logic                              alloc_take,
  output logic [HANDLE_BITS-1:0]            free_even,
  output logic [HANDLE_BITS-1:0]            free_odd,

  // releases
  input  logic                              release_valid,
  input  logic [HANDLE_BITS-1:0]            release_handle,
  input  logic [PORTS-1:0]                  ack_release_valid,
  input  logic [PORTS-1:0][HANDLE_BITS-1:0] ack_release_handle
);

  // The map is kept in rows of 16 lines, row = handle[10:4], and a row is
  // the unit of update.
  localparam int SOURCES = PORTS + 1;
  localparam int GROUP_BITS = 4;
  localparam int GROUP_LINES = 1 << GROUP_BITS;
  localparam int ROWS = BANKS * LINES_PER_BANK / GROUP_LINES;
  localparam int ROWS_PER_BANK = LINES_PER_BANK / GROUP_LINES;
  localparam int HALF_BANKS = BANKS / 2;
  localparam int TURN_BITS = $clog2(HALF_BANKS);
  localparam int PHASE_LINES = BANKS * LINES_PER_BANK / 2;
  localparam int SWEEP_ROWS = 2;
  localparam int SWEEP_STEPS = ROWS_PER_BANK / SWEEP_ROWS;
  localparam int STEP_BITS = $clog2(SWEEP_STEPS);
  localparam int PART_BITS = $clog2(SWEEP_ROWS * GROUP_LINES + 1);
  localparam int GAIN_BITS = $clog2(HALF_BANKS * SWEEP_ROWS * GROUP_LINES + 1);
  localparam int SUM_BITS = HANDLE_BITS + 1;

  logic                                  phase;
  logic [ROWS-1:0][GROUP_LINES-1:0]      free_map;

  logic [SOURCES-1:0]                    source_valid;
  logic [SOURCES-1:0][HANDLE_BITS-1:0]   source_handle;
  logic [SOURCES-1:0]                    source_accept;
  logic [SOURCES-1:0][ROWS-1:0]          source_row;
  logic [SOURCES-1:0][GROUP_LINES-1:0]   source_line;
  logic [1:0]                            recent_take;
  logic [1:0][HANDLE_BITS-1:0]           recent_handle;

  logic [ROWS-1:0]                       take_row;
  logic [GROUP_LINES-1:0]                take_line;
  logic [ROWS-1:0][GROUP_LINES-1:0]      row_set;
  logic [ROWS-1:0]                       row_update;

  logic                                  take_even;
  logic                                  take_odd;
  logic                                  map_gain;
  logic                                  sweep_busy;
  logic                                  sweep_again;
  logic                                  sweep_last;
  logic [STEP_BITS-1:0]                  sweep_step;
  logic                                  take_counted;
  logic [BANKS-1:0][SWEEP_STEPS-1:0]     sweep_select;
  logic [BANKS-1:0][SWEEP_ROWS*GROUP_LINES-1:0] sweep_lines;
  logic [BANKS-1:0][PART_BITS-1:0]       part_next;
  logic [BANKS-1:0][PART_BITS-1:0]       part;
  logic                                  part_valid;
  logic                                  part_last;
  logic                                  part_take_even;
  logic                                  part_take_odd;
  logic [GAIN_BITS-1:0]                  gain_even;
  logic [GAIN_BITS-1:0]                  gain_odd;
  logic signed [SUM_BITS-1:0]            sweep_even;
  logic signed [SUM_BITS-1:0]            sweep_odd;
  logic signed [SUM_BITS-1:0]            sum_even;
  logic signed [SUM_BITS-1:0]            sum_odd;

  logic                                  offer_parity;
  logic [TURN_BITS-1:0]                  offer_turn;
  logic [HALF_BANKS-1:0]                 choice_ok;
  logic [TURN_BITS-1:0]                  choice;
  logic                                  next_ok;
  logic [BANK_BITS-1:0]                  next_bank;
  logic [LINES_PER_BANK-1:0]             next_lines;
  logic                                  next_found;
  logic [LINE_INDEX_BITS-1:0]            next_index;

  // {found, index} of the lowest free line, as a balanced tree
  function automatic logic [LINE_INDEX_BITS:0] lowest_line(input logic [LINES_PER_BANK-1:0] lines);
    logic [LINES_PER_BANK-1:0] found;
    logic [LINE_INDEX_BITS-1:0] index [LINES_PER_BANK];
    found = lines;
    for (int i = 0; i < LINES_PER_BANK; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level < LINE_INDEX_BITS; level++) begin
      for (int i = 0; i < (LINES_PER_BANK >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : index[2*i+1] | LINE_INDEX_BITS'(1 << level);
        found[i] = found[2*i] || found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // releases, registered on arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      source_valid <= '0;
    end else begin
      source_valid <= {release_valid, ack_release_valid};
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_ack
    always_ff @(posedge clk) begin
      if (ack_release_valid[k]) source_handle[k] <= ack_release_handle[k];
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) source_handle[PORTS] <= release_handle;
  end

  // takes of the last two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_take <= '0;
    end else begin
      recent_take <= {recent_take[0], alloc_take};
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) recent_handle[0] <= alloc_handle;
    if (recent_take[0]) recent_handle[1] <= recent_handle[0];
  end

  // release check
  // An acknowledge of a line taken in its own cycle or the next reaches the
  // map after the take, though the line was free when it was acknowledged,
  // so it is dropped. Any other release of a free line leaves it free, and
  // one of the line taken in the same cycle leaves it taken.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      logic too_early;
      too_early = k < PORTS && ((recent_take[0] && source_handle[k] == recent_handle[0])
                                || (recent_take[1] && source_handle[k] == recent_handle[1]));
      source_accept[k] = source_valid[k] && !too_early;
      source_row[k] = ROWS'(1) << source_handle[k][HANDLE_BITS-1:GROUP_BITS];
      source_line[k] = GROUP_LINES'(1) << source_handle[k][GROUP_BITS-1:0];
    end
  end

  // map update
  assign take_row = alloc_take ? ROWS'(1) << alloc_handle[HANDLE_BITS-1:GROUP_BITS] : '0;
  assign take_line = GROUP_LINES'(1) << alloc_handle[GROUP_BITS-1:0];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_set[r] = '0;
      row_update[r] = take_row[r];
      for (int k = 0; k < SOURCES; k++) begin
        if (source_accept[k] && source_row[k][r]) begin
          row_set[r] |= source_line[k];
          row_update[r] = 1'b1;
        end
      end
    end
  end

  // rows are gated in the RTL, since synthesis leaves a register ungated when
  // its reset is the delayed core reset
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    mrx_clock_gate u_gate (
      .clk(clk),
      .enable(rst || row_update[r]),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        free_map[r] <= '1;
      end else begin
        free_map[r] <= (free_map[r] | row_set[r]) & ~(take_row[r] ? take_line : '0);
      end
    end
  end

  // free counts
  // A take counts at once. Released lines are counted by a sweep over the
  // map, two rows of every bank per cycle, which starts when the map has
  // gained a line. The sweep is a pipeline of two cycles: the first reads
  // the rows and counts each bank's free lines in them, the second adds the
  // banks' counts to the sum. A take in a row that the sweep has already read
  // is taken off the sum, and so is a take in the cycle after the last read,
  // when the sum is loaded. The counts thus never exceed the lines free, and
  // a released line counts within two sweeps.
  assign take_even = alloc_take && !alloc_handle[LINE_INDEX_BITS];
  assign take_odd = alloc_take && alloc_handle[LINE_INDEX_BITS];
  assign map_gain = source_accept != '0;
  assign sweep_last = sweep_busy && sweep_step == STEP_BITS'(SWEEP_STEPS - 1);
  assign take_counted = sweep_busy && alloc_handle[LINE_INDEX_BITS-1:GROUP_BITS+1] <= sweep_step;

  // first cycle: the free lines of each bank in the rows of this step
  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_last <= 1'b0;
      part_take_even <= 1'b0;
      part_take_odd <= 1'b0;
    end else begin
      part_valid <= sweep_busy;
      part_last <= sweep_last;
      part_take_even <= take_even && take_counted;
      part_take_odd <= take_odd && take_counted;
    end
  end

  // Each bank has its own one-hot copy of the sweep step, so that the row select fans out
  // from a register of its own rather than from one decoder for the whole map.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < BANKS; b++) begin
        sweep_select[b] <= SWEEP_STEPS'(1);
      end
    end else if (sweep_busy) begin
      for (int b = 0; b < BANKS; b++) begin
        sweep_select[b] <= {sweep_select[b][SWEEP_STEPS-2:0], sweep_select[b][SWEEP_STEPS-1]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < SWEEP_ROWS; r++) begin
        for (int l = 0; l < GROUP_LINES; l++) begin
          sweep_lines[b][GROUP_LINES*r + l] = 1'b0;
          for (int step = 0; step < SWEEP_STEPS; step++) begin
            sweep_lines[b][GROUP_LINES*r + l] = sweep_lines[b][GROUP_LINES*r + l]
                | (sweep_select[b][step] & free_map[ROWS_PER_BANK*b + SWEEP_ROWS*step + r][l]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      part_next[b] = PART_BITS'(count_ones(COUNT_WIDTH'(sweep_lines[b])));
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_busy) part <= part_next;
  end

  // second cycle: the sum over the banks of each phase
  always_comb begin
    gain_even = '0;
    gain_odd = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (b % 2 == 0) begin
        gain_even = gain_even + GAIN_BITS'(part[b]);
      end else begin
        gain_odd = gain_odd + GAIN_BITS'(part[b]);
      end
    end
    sum_even = sweep_even + SUM_BITS'(gain_even) - SUM_BITS'(part_take_even)
             - SUM_BITS'(take_even && part_last);
    sum_odd = sweep_odd + SUM_BITS'(gain_odd) - SUM_BITS'(part_take_odd)
            - SUM_BITS'(take_odd && part_last);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b0;
      sweep_again <= 1'b0;
      sweep_step <= '0;
    end else begin
      sweep_busy <= sweep_busy ? !sweep_last || sweep_again || map_gain : map_gain;
      sweep_again <= sweep_busy && !sweep_last && (sweep_again || map_gain);
      if (sweep_busy) sweep_step <= sweep_step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_even <= '0;
      sweep_odd <= '0;
    end else if (part_valid) begin
      sweep_even <= part_last ? '0 : sum_even;
      sweep_odd <= part_last ? '0 : sum_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_even <= HANDLE_BITS'(PHASE_LINES);
      free_odd <= HANDLE_BITS'(PHASE_LINES);
    end else begin
      if (part_last) begin
        free_even <= sum_even < 0 ? '0 : HANDLE_BITS'(sum_even);
        free_odd <= sum_odd < 0 ? '0 : HANDLE_BITS'(sum_odd);
      end else begin
        if (take_even && free_even != '0) free_even <= free_even - 1'b1;
        if (take_odd && free_odd != '0) free_odd <= free_odd - 1'b1;
      end
    end
  end

  // offer
  // A line offered in cycle n reaches its bank's write slot in cycle n + 2,
  // so offers alternate between the two slot phases. The bank of the next
  // offer of a phase is chosen in the cycle of the current one, round robin
  // from the current bank, or from the bank after it once its line is taken.
  // The chosen bank's lowest free line is found in the cycle between. A bank
  // whose only free line was just taken comes last and then offers nothing.
  assign offer_parity = phase;
  assign offer_turn = alloc_handle[HANDLE_BITS-1:LINE_INDEX_BITS+1];

  always_comb begin
    for (int j = 0; j < HALF_BANKS; j++) begin
      choice_ok[j] = free_map[ROWS_PER_BANK*(2*j+offer_parity) +: ROWS_PER_BANK] != '0;
    end
  end

  always_comb begin
    logic [TURN_BITS-1:0] start;
    start = alloc_ok ? offer_turn + TURN_BITS'(alloc_take) : '0;
    choice = start;
    for (int step = HALF_BANKS - 1; step >= 0; step--) begin
      if (choice_ok[start + TURN_BITS'(step)]) choice = start + TURN_BITS'(step);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ok <= 1'b0;
    end else begin
      next_ok <= choice_ok != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (choice_ok != '0) next_bank <= {choice, offer_parity};
  end

  // lowest free line of the chosen bank
  always_comb begin
    next_lines = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (next_bank == BANK_BITS'(b)) next_lines = free_map[ROWS_PER_BANK*b +: ROWS_PER_BANK];
    end
    {next_found, next_index} = lowest_line(next_lines);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ok <= 1'b0;
    end else begin
      alloc_ok <= next_ok && next_found;
    end
  end

  always_ff @(posedge clk) begin
    if (next_ok && next_found) alloc_handle <= {next_bank, next_index};
  end

endmodule
