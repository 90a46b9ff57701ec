module mrx_xbar
  import mrx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  // write bus
  input  logic                                  wbus_valid,
  input  logic [HANDLE_BITS-1:0]                wbus_handle,
  input  logic [LINE_BITS-1:0]                  wbus_data,
  input  logic [META_BITS-1:0]                  wbus_meta,
  output logic [BANKS-1:0]                      write_select,
  output logic [LINE_INDEX_BITS-1:0]            write_index,
  output logic [LINE_BITS-1:0]                  write_data,
  output logic [META_BITS-1:0]                  write_meta,

  // pulls
  input  logic [PORTS-1:0][BANKS-1:0]           pull_select,
  input  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] pull_index,
  output logic [BANKS-1:0][PORTS-1:0]           bank_pull_request,
  output logic [PORTS-1:0][LINE_INDEX_BITS-1:0] bank_pull_index,
  output logic [PORTS-1:0]                      port_no_wait,
  output logic [BANKS-1:0]                      bank_no_wait,
  output logic [BANKS-1:0][PORTS-1:0]           bank_issue_request,
  output logic [PORTS-1:0][LINE_INDEX_BITS-1:0] bank_issue_index,

  // read buses
  input  logic [BANKS-1:0][READ_BUS_BITS-1:0]   bank_read_data,
  input  logic [BANKS-1:0][PORTS-1:0]           bank_read_grant,
  output logic [PORTS-1:0]                      port_read_valid,
  output logic [PORTS-1:0][READ_BUS_BITS-1:0]   port_read_data
);

  // A pull's wait is the number of cycles by which its first beat leaves
  // after cycle 6. Waits are thermometer codes, bit i set while the wait
  // exceeds i, so the latest of several bounds is their OR and all four
  // ports' new pulls are placed in one cycle. Eight outstanding pulls on
  // each port give a wait of at most 56 cycles, within WAIT_SLOTS.
  localparam int WAIT_SLOTS = 2 * PORTS * PULL_DEPTH;
  localparam int TIME_BITS = $clog2(WAIT_SLOTS) + 1;
  localparam int QUEUE_BITS = $clog2(PULL_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(PULL_DEPTH + 1);

  typedef logic [WAIT_SLOTS-1:0] wait_t;

  wait_t [PORTS-1:0]                      port_wait;
  wait_t [BANKS-1:0]                      bank_wait;
  wait_t [PORTS-1:0]                      bank_term;
  wait_t [PORTS-1:0]                      pull_wait;
  wait_t [PORTS-1:0]                      port_wait_next;
  wait_t [BANKS-1:0]                      bank_wait_next;
  logic  [PORTS-1:0]                      pull_valid;
  logic  [PORTS-1:0][PORTS-1:0]           same_bank;
  logic  [BANKS-1:0]                      bank_pulled;
  logic  [PORTS-1:0]                      pull_soon;
  logic  [PORTS-1:0]                      pull_later;

  logic  [TIME_BITS-1:0]                  now;
  logic  [PORTS-1:0]                      later_valid;
  logic  [PORTS-1:0][BANKS-1:0]           later_select;
  logic  [PORTS-1:0][LINE_INDEX_BITS-1:0] later_index;
  logic  [PORTS-1:0][TIME_BITS-1:0]       later_time;
  logic  [PORTS-1:0]                      later_due;

  logic  [BANK_BITS-1:0]                  queue_bank  [PORTS][PULL_DEPTH];
  logic  [LINE_INDEX_BITS-1:0]            queue_index [PORTS][PULL_DEPTH];
  logic  [TIME_BITS-1:0]                  queue_time  [PORTS][PULL_DEPTH];
  logic  [PORTS-1:0][QUEUE_BITS-1:0]      queue_head;
  logic  [PORTS-1:0][QUEUE_BITS-1:0]      queue_tail;
  logic  [PORTS-1:0][QUEUE_COUNT_BITS-1:0] queue_count;
  logic  [PORTS-1:0]                      queue_push;
  logic  [PORTS-1:0]                      queue_due;

  logic  [PORTS-1:0][BANKS-1:0]           issue_select;
  logic  [PORTS-1:0][LINE_INDEX_BITS-1:0] issue_index;

  // wait plus cycles, cycles below WAIT_SLOTS
  function automatic wait_t later(input wait_t span, input int cycles);
    return (span << cycles) | ((wait_t'(1) << cycles) - 1'b1);
  endfunction

  function automatic logic [BANK_BITS-1:0] bank_number(input logic [BANKS-1:0] select);
    bank_number = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (select[b]) bank_number |= BANK_BITS'(b);
    end
  endfunction

  function automatic logic [TIME_BITS-1:0] wait_cycles(input wait_t span);
    logic [WAIT_SLOTS:0] padded;
    padded = {1'b0, span};
    wait_cycles = '0;
    for (int i = 0; i < WAIT_SLOTS; i++) begin
      if (padded[i] && !padded[i+1]) wait_cycles |= TIME_BITS'(i + 1);
    end
  endfunction

  // write bus register, midway along the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else if (wbus_valid || write_select != '0) begin
      write_select <= wbus_valid ? BANKS'(1) << wbus_handle[HANDLE_BITS-1:LINE_INDEX_BITS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (wbus_valid) begin
      write_index <= wbus_handle[LINE_INDEX_BITS-1:0];
      write_data <= wbus_data;
      write_meta <= wbus_meta;
    end
  end

  // wait of each new pull
  // A pull's first half goes out at least two cycles after that of its
  // port's previous pull, of its bank's previous pull and of each
  // lower-numbered port's pull to the same bank in this cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pull_valid[p] = pull_select[p] != '0;
      bank_term[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pull_select[p][b]) bank_term[p] |= bank_wait[b];
      end
      for (int q = 0; q < PORTS; q++) begin
        same_bank[p][q] = q < p && (pull_select[p] & pull_select[q]) != '0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int steps;
      steps = 0;
      pull_wait[p] = port_wait[p];
      for (int q = PORTS - 1; q >= 0; q--) begin
        if (same_bank[p][q]) begin
          steps = steps + 2;
          pull_wait[p] |= later(port_wait[q], steps);
        end
      end
      pull_wait[p] |= later(bank_term[p], steps);
    end
  end

  // wait bounds
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_wait_next[p] = pull_valid[p] ? later(pull_wait[p], 1) : port_wait[p] >> 1;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_wait_next[b] = bank_wait[b] >> 1;
      bank_pulled[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (pull_select[p][b]) begin
          bank_wait_next[b] = later(pull_wait[p], 1);
          bank_pulled[b] = 1'b1;
        end
      end
    end
  end

  // The wait lines are gated in the RTL, since synthesis leaves a register
  // ungated when its reset is the delayed core reset.
  for (genvar p = 0; p < PORTS; p++) begin : g_port_wait
    logic wait_clk;

    mrx_clock_gate u_gate (
      .clk(clk),
      .enable(rst || pull_valid[p] || port_wait[p][0]),
      .test_enable(test_enable),
      .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      port_wait[p] <= rst ? '0 : port_wait_next[p];
    end

    assign port_no_wait[p] = !port_wait[p][0];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_wait
    logic wait_clk;

    mrx_clock_gate u_gate (
      .clk(clk),
      .enable(rst || bank_pulled[b] || bank_wait[b][0]),
      .test_enable(test_enable),
      .gated_clk(wait_clk)
    );

    always_ff @(posedge wait_clk) begin
      bank_wait[b] <= rst ? '0 : bank_wait_next[b];
    end

    assign bank_no_wait[b] = !bank_wait[b][0];
  end

  // new pulls go straight to the banks, with the flags that let a bank
  // serve one at once
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_pull_request[b][p] = pull_select[p][b];
        bank_issue_request[b][p] = issue_select[p][b];
      end
    end
  end

  assign bank_pull_index = pull_index;
  assign bank_issue_index = issue_index;

  // held pulls
  // A pull that waits is sent to its bank four cycles before its first half
  // is due on the read bus, as a pull that does not wait is. A wait of one
  // cycle is sent at once, longer ones are timed in each port's queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_held
    assign pull_soon[p] = pull_valid[p] && pull_wait[p][0] && !pull_wait[p][1];
    assign pull_later[p] = pull_valid[p] && pull_wait[p][1];

    always_ff @(posedge clk) begin
      if (rst) begin
        later_valid[p] <= 1'b0;
      end else begin
        later_valid[p] <= pull_later[p];
      end
    end

    always_ff @(posedge clk) begin
      if (pull_later[p]) begin
        later_select[p] <= pull_select[p];
        later_index[p] <= pull_index[p];
      end
    end

    // port_wait now holds the pull's wait plus one
    assign later_time[p] = now + wait_cycles(port_wait[p]) - TIME_BITS'(2);
    assign later_due[p] = later_valid[p] && later_time[p] == now + 1'b1;
    assign queue_push[p] = later_valid[p] && !later_due[p];
    assign queue_due[p] = queue_count[p] != '0 && queue_time[p][queue_head[p]] == now + 1'b1;

    always_ff @(posedge clk) begin
      if (queue_push[p]) begin
        queue_bank[p][queue_tail[p]] <= bank_number(later_select[p]);
        queue_index[p][queue_tail[p]] <= later_index[p];
        queue_time[p][queue_tail[p]] <= later_time[p];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_head[p] <= '0;
        queue_tail[p] <= '0;
        queue_count[p] <= '0;
      end else begin
        if (queue_push[p]) queue_tail[p] <= queue_tail[p] + 1'b1;
        if (queue_due[p]) queue_head[p] <= queue_head[p] + 1'b1;
        if (queue_push[p] && !queue_due[p]) queue_count[p] <= queue_count[p] + 1'b1;
        if (queue_due[p] && !queue_push[p]) queue_count[p] <= queue_count[p] - 1'b1;
      end
    end

    // issue register, its bank's view of this port's held pulls
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_select[p] <= '0;
      end else if (pull_soon[p]) begin
        issue_select[p] <= pull_select[p];
      end else if (later_due[p]) begin
        issue_select[p] <= later_select[p];
      end else if (queue_due[p]) begin
        issue_select[p] <= BANKS'(1) << queue_bank[p][queue_head[p]];
      end else if (issue_select[p] != '0) begin
        issue_select[p] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (pull_soon[p]) begin
        issue_index[p] <= pull_index[p];
      end else if (later_due[p]) begin
        issue_index[p] <= later_index[p];
      end else if (queue_due[p]) begin
        issue_index[p] <= queue_index[p][queue_head[p]];
      end
    end
  end

  // read buses
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_read_valid[p] = 1'b0;
      port_read_data[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_read_valid[p] |= bank_read_grant[b][p];
        port_read_data[p] |= bank_read_data[b] & {READ_BUS_BITS{bank_read_grant[b][p]}};
      end
    end
  end

endmodule
