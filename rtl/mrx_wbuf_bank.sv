module mrx_wbuf_bank
  import mrx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_enable,

  // write port
  input  logic                                  write_enable,
  input  logic [LINE_INDEX_BITS-1:0]            write_index,
  input  logic [LINE_BITS-1:0]                  write_data,
  input  logic [META_BITS-1:0]                  write_meta,

  // pulls
  input  logic [PORTS-1:0]                      pull_request,
  input  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] pull_index,
  input  logic [PORTS-1:0]                      port_no_wait,
  input  logic                                  bank_no_wait,
  input  logic [PORTS-1:0]                      issue_request,
  input  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] issue_index,

  // read bus drive
  output logic [READ_BUS_BITS-1:0]              read_data,
  output logic [PORTS-1:0]                      read_grant
);

  // Macros 0 and 1 with the metadata macro hold the first half of a line,
  // macros 2 and 3 the second. The halves can be read in different slots.
  localparam int DATA_RAMS = LINE_BITS / 128;
  localparam int HALF_BITS = LINE_BITS / 2;
  localparam logic WRITE_PHASE = BANK % 2 == 1;

  logic                                  phase;
  logic                                  read_slot;

  logic [PORTS-1:0]                      fresh_first;
  logic                                  fresh_go;
  logic [LINE_INDEX_BITS-1:0]            fresh_index;
  logic [LINE_INDEX_BITS-1:0]            due_index;

  logic                                  arrive_valid;
  logic [PORTS-1:0]                      arrive_port;
  logic [LINE_INDEX_BITS-1:0]            arrive_index;
  logic                                  pend_valid;

  logic                                  read_now;
  logic [LINE_INDEX_BITS-1:0]            second_index;
  logic                                  first_enable;
  logic                                  second_enable;
  logic [LINE_INDEX_BITS-1:0]            first_addr;
  logic [LINE_INDEX_BITS-1:0]            second_addr;

  logic [HALF_BITS-1:0]                  first_word;
  logic [HALF_BITS-1:0]                  second_word;
  logic [MASK_BITS-1:0]                  meta_mask;
  logic [META_BITS-MASK_BITS-1:0]        meta_unused;

  logic                                  read_done;
  logic                                  read_done_late;
  logic [PORTS-1:0]                      read_done_port;
  logic                                  early_ready;
  logic [PORTS-1:0]                      early_port;
  logic [READ_BUS_BITS-1:0]              stash;
  logic [BEAT_MASK_BITS-1:0]             late_mask;
  logic                                  load_first_now;
  logic                                  sending_first;
  logic                                  sending_late;

  // slot phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign read_slot = phase != WRITE_PHASE;

  // pull arrival
  // A fresh pull is served at once only if it is the lowest-numbered fresh
  // pull here and neither its port nor this bank has a pull ahead of it. The
  // crossbar holds back every other pull and issues it when it falls due,
  // which is never in the cycle of a fresh pull that goes.
  assign fresh_first = pull_request & ~(pull_request - 1'b1);
  assign fresh_go = bank_no_wait && (fresh_first & port_no_wait) != '0;

  always_comb begin
    fresh_index = '0;
    due_index = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (fresh_first[p]) fresh_index |= pull_index[p];
      if (issue_request[p]) due_index |= issue_index[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fresh_go || issue_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_go) begin
      arrive_port <= fresh_first;
      arrive_index <= fresh_index;
    end else if (issue_request != '0) begin
      arrive_port <= issue_request;
      arrive_index <= due_index;
    end
  end

  // read slot
  // A pull that arrives in a write slot is read in the next cycle. One that
  // arrives in a read slot is read at once, a cycle early, and its second
  // half is read two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= arrive_valid && !read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && read_slot) second_index <= arrive_index;
  end

  assign read_now = read_slot && (arrive_valid || pend_valid);

  // macros
  assign first_enable = write_enable || read_now;
  assign second_enable = write_enable || (read_slot && (pend_valid || early_ready));
  assign first_addr = read_slot ? arrive_index : write_index;
  assign second_addr = !read_slot ? write_index : early_ready ? second_index : arrive_index;

  for (genvar m = 0; m < DATA_RAMS; m++) begin : g_data
    logic half;
    logic [127:0] word;

    assign half = m >= DATA_RAMS / 2;

    mrx_sram_256x128 u_data_ram (
      .clk(clk),
      .test_enable(test_enable),
      .enable(half ? second_enable : first_enable),
      .write(write_enable),
      .addr(half ? second_addr : first_addr),
      .wdata(write_data[128*m +: 128]),
      .rdata(word)
    );

    if (m < DATA_RAMS / 2) begin : g_first
      assign first_word[128*m +: 128] = word;
    end else begin : g_second
      assign second_word[128*(m-DATA_RAMS/2) +: 128] = word;
    end
  end

  mrx_sram_256x128 u_meta_ram (
    .clk(clk),
    .test_enable(test_enable),
    .enable(first_enable),
    .write(write_enable),
    .addr(first_addr),
    .wdata(write_meta),
    .rdata({meta_mask, meta_unused})
  );

  // line registers
  // stash holds the second half of a line read on time, or the first half
  // of one read early until the cycle before it is due.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      early_ready <= 1'b0;
    end else begin
      read_done <= read_now;
      early_ready <= read_done && read_done_late;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_done_late <= !pend_valid;
      read_done_port <= arrive_port;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      if (read_done_late) begin
        stash <= {meta_mask[BEAT_MASK_BITS-1:0], first_word};
      end else begin
        stash <= {meta_mask[MASK_BITS-1:BEAT_MASK_BITS], second_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done && read_done_late) begin
      late_mask <= meta_mask[MASK_BITS-1:BEAT_MASK_BITS];
      early_port <= read_done_port;
    end
  end

  // read bus drive
  assign load_first_now = read_done && !read_done_late;

  always_ff @(posedge clk) begin
    if (load_first_now) begin
      read_data <= {meta_mask[BEAT_MASK_BITS-1:0], first_word};
    end else if (early_ready) begin
      read_data <= stash;
    end else if (sending_first && sending_late) begin
      read_data <= {late_mask, second_word};
    end else if (sending_first) begin
      read_data <= stash;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sending_first <= 1'b0;
      read_grant <= '0;
    end else begin
      sending_first <= load_first_now || early_ready;
      if (load_first_now) begin
        read_grant <= read_done_port;
      end else if (early_ready) begin
        read_grant <= early_port;
      end else if (!sending_first) begin
        read_grant <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first_now || early_ready) sending_late <= early_ready;
  end

endmodule
