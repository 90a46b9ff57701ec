module mrx_ingress
  import mrx_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             rx_valid,
  input  logic [127:0]                     rx_hdr,
  input  logic [LINE_BITS-1:0]             rx_data,
  input  logic [31:0]                      rx_sb,
  output logic [CREDITS-1:0]               rx_credit,

  input  logic [LDID_COUNT-1:0]            ld_enable,
  input  logic [RANGES-1:0]                range_enable,
  input  logic [RANGES-1:0][ADDR_BITS-1:0] range_base,
  input  logic [RANGES-1:0][ADDR_BITS-1:0] range_limit,
  input  logic                             cache_ready,
  output logic [4:0]                       queue_count,

  input  logic [HANDLE_BITS-1:0]           alloc_handle,
  input  logic                             alloc_ok,
  output logic                             alloc_take,
  input  logic [HANDLE_BITS-1:0]           free_even,
  input  logic [HANDLE_BITS-1:0]           free_odd,

  output logic                             wbus_valid,
  output logic [HANDLE_BITS-1:0]           wbus_handle,
  output logic [LINE_BITS-1:0]             wbus_data,
  output logic [META_BITS-1:0]             wbus_meta,

  input  logic                             tracker_room,
  input  logic                             cpl_room,
  input  logic                             pending_room,
  input  logic                             replay_room,
  input  logic                             mark_clear,
  input  logic [9:0]                       mark_clear_seq,
  input  logic [9:0]                       mark_check_seq,
  output logic                             mark_check,
  input  logic [PORTS-1:0]                 cmd_pop,
  input  logic [PORTS-1:0]                 cmd_cancel,
  output logic                             deq_valid,
  output request_t                         deq_request,

  output logic                             busy
);

  localparam int QUEUE_DEPTH = CREDITS;
  localparam int SEEN_SLOTS = 8;
  localparam int SEEN_ROWS = SEEN_ENTRIES / SEEN_SLOTS;

  logic                      pin_valid;
  logic [127:0]              pin_hdr;
  logic                      pin_replay;
  logic                      pin_poison;
  logic [SEQ_BITS-1:0]       pin_seq;
  logic [LINE_BITS-1:0]      pin_data;

  logic [3:0]                opcode;
  logic [LDID_BITS-1:0]      ld_id;
  logic [TAG_BITS-1:0]       tag;
  logic [ADDR_BITS-1:0]      addr;
  logic [KEY_BITS-1:0]       key;
  logic                      is_read;
  logic                      is_write;
  logic [RANGES-1:0]         range_hit;
  logic [3:0]                error;
  logic                      accept;
  logic                      seen;
  request_t                  incoming;

  logic [4:0]                held;
  logic [4:0]                owed;
  logic                      pool_done;
  logic                      pool_return;
  logic                      return_one;
  logic                      lines_ok;

  logic [SEEN_ROWS-1:0][SEEN_SLOTS-1:0][2:0] seen_rows;
  logic [SEEN_SLOTS-1:0][2:0] seen_current;
  logic [SEEN_SLOTS-1:0][2:0] seen_update;
  logic [2:0]                seen_entry;
  logic [6:0]                seen_row;
  logic [2:0]                seen_slot;

  logic [SEEN_ROWS-1:0][SEEN_SLOTS-1:0] mark_rows;
  logic                      mark_arrive;
  logic [6:0]                mark_clear_row;
  logic [SEEN_SLOTS-1:0]     mark_arrive_update;
  logic [SEEN_SLOTS-1:0]     mark_clear_update;

  request_t                  queue [QUEUE_DEPTH];
  logic [3:0]                write_ptr;
  logic [3:0]                read_ptr;
  logic [4:0]                count;
  logic                      empty;
  request_t                  head;
  logic                      head_valid;
  logic                      room;
  logic                      enqueue;
  logic                      pop;

  logic [PORTS-1:0][3:0]     cmd_used;
  logic [PORTS-1:0]          cmd_room;

  // pin registers
  // They stay on the free clock, so that a header held here opens the coarse
  // clock gates for the edge at which the unit first takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      pin_hdr <= rx_hdr;
      pin_replay <= rx_sb[SB_REPLAY];
      pin_poison <= rx_sb[SB_POISON];
      pin_seq <= rx_sb[SB_SEQ_LSB +: SEQ_BITS];
    end
  end

  // only a write's line is taken
  always_ff @(posedge clk) begin
    if (rx_valid && (rx_hdr[3:0] == OP_MEM_WR || rx_hdr[3:0] == OP_MEM_WR_PTL)) begin
      pin_data <= rx_data;
    end
  end

  // header fields and checks
  assign opcode = pin_hdr[3:0];
  assign ld_id = pin_hdr[7:4];
  assign tag = pin_hdr[23:8];
  assign addr = pin_hdr[63:24];
  assign key = {ld_id, tag};
  assign is_read = opcode == OP_MEM_RD;
  assign is_write = opcode == OP_MEM_WR || opcode == OP_MEM_WR_PTL;

  for (genvar i = 0; i < RANGES; i++) begin : g_range
    assign range_hit[i] = range_enable[i] && addr >= range_base[i] && addr <= range_limit[i];
  end

  always_comb begin
    if (!is_read && !is_write) begin
      error = ERR_OPCODE;
    end else if (!ld_enable[ld_id]) begin
      error = ERR_LDID;
    end else if (is_write && pin_poison) begin
      error = ERR_POISON;
    end else if (range_hit == '0) begin
      error = ERR_RANGE;
    end else begin
      error = ERR_NONE;
    end
  end

  // a header that finds no credit with the link layer is ignored
  assign accept = pin_valid && held != 5'd0;

  // received sequence numbers
  // The table is kept in rows of eight entries. A row is written back whole
  // from the read port, so that each row loads under one enable and gets a
  // clock gate. Entries written one by one would form sets too small to gate.
  assign seen_row = pin_seq[9:3];
  assign seen_slot = pin_seq[2:0];
  assign seen_current = seen_rows[seen_row];
  assign seen_entry = seen_current[seen_slot];
  assign seen = seen_entry[2] && seen_entry[1:0] == pin_seq[11:10];

  always_comb begin
    seen_update = seen_current;
    seen_update[seen_slot] = {1'b1, pin_seq[11:10]};
  end

  // Each row has its own clock gate in the RTL. Synthesis gates no register
  // whose synchronous reset comes through more than two flops from rst_n, and
  // the core reset passes five, so that the control slave stops first.
  for (genvar r = 0; r < SEEN_ROWS; r++) begin : g_seen
    logic row_clk;

    mrx_clock_gate u_gate (
      .clk(core_clk),
      .enable(rst || (accept && seen_row == 7'(r))),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      seen_rows[r] <= rst ? '0 : seen_update;
    end
  end

  // first copies that failed a check or never arrived
  // A mark is written when a new number arrives and cleared when a copy of
  // that number with replay set executes, which can fall in another row in the same
  // cycle, so each row loads one of two updates. A row is loaded on every
  // accepted header and keeps its mark for a number already received, which
  // keeps the table lookup out of the clock gate's enable.
  assign mark_arrive = accept;
  assign mark_clear_row = mark_clear_seq[9:3];

  always_comb begin
    mark_clear_update = mark_rows[mark_clear_row];
    mark_clear_update[mark_clear_seq[2:0]] = 1'b0;
    mark_arrive_update = mark_clear && mark_clear_row == seen_row ? mark_clear_update : mark_rows[seen_row];
    if (!seen) begin
      mark_arrive_update[seen_slot] = is_write && (error != ERR_NONE || pin_replay);
    end
  end

  for (genvar r = 0; r < SEEN_ROWS; r++) begin : g_mark
    logic row_clk;
    logic arrive_here;

    assign arrive_here = mark_arrive && seen_row == 7'(r);

    mrx_clock_gate u_gate (
      .clk(core_clk),
      .enable(rst || arrive_here || (mark_clear && mark_clear_row == 7'(r))),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      mark_rows[r] <= rst ? '0 : arrive_here ? mark_arrive_update : mark_clear_update;
    end
  end

  assign mark_check = mark_rows[mark_check_seq[9:3]][mark_check_seq[2:0]];

  // line reservation and write bus
  assign alloc_take = accept && is_write && alloc_ok;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      wbus_valid <= 1'b0;
    end else begin
      wbus_valid <= alloc_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_take) begin
      wbus_handle <= alloc_handle;
      wbus_data <= pin_data;
      wbus_meta <= {opcode == OP_MEM_WR_PTL ? pin_hdr[127:64] : {MASK_BITS{1'b1}}, addr, tag, ld_id, 4'b0001};
    end
  end

  // ingress queue, bypassed when empty
  always_comb begin
    incoming.read = is_read;
    incoming.write = is_write;
    incoming.error = error;
    incoming.replay = pin_replay;
    incoming.seen = seen;
    incoming.ld_id = ld_id;
    incoming.tag = tag;
    incoming.addr = addr;
    incoming.seq = pin_seq;
    incoming.handle = alloc_handle;
    incoming.index = key[9:0] ^ key[19:10];
  end

  assign empty = count == 5'd0;
  assign head = empty ? incoming : queue[read_ptr];
  assign head_valid = !empty || accept;

  for (genvar p = 0; p < PORTS; p++) begin : g_cmd_room
    assign cmd_room[p] = cmd_used[p] < 4'(CMDQ_DEPTH);
  end

  assign room = tracker_room && cpl_room && pending_room && cmd_room[head.addr[1:0]] && (!(head.write && (head.replay || head.error != ERR_NONE)) || replay_room);
  assign deq_valid = head_valid && room;
  assign deq_request = head;
  assign enqueue = accept && !(empty && room);
  assign pop = deq_valid && !empty;

  always_ff @(posedge core_clk) begin
    if (enqueue) begin
      queue[write_ptr] <= incoming;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 4'd1;
      end
      if (enqueue != pop) begin
        count <= enqueue ? count + 5'd1 : count - 5'd1;
      end
    end
  end

  assign queue_count = count;

  // command queue slots held per port
  for (genvar p = 0; p < PORTS; p++) begin : g_cmd_used
    logic take;

    assign take = deq_valid && head.addr[1:0] == 2'(p);

    always_ff @(posedge core_clk) begin
      if (rst) begin
        cmd_used[p] <= '0;
      end else if (take || cmd_pop[p] || cmd_cancel[p]) begin
        cmd_used[p] <= cmd_used[p] + 4'(take) - 4'(cmd_pop[p]) - 4'(cmd_cancel[p]);
      end
    end
  end

  // credits
  // held counts credits returned and not yet used, owed the headers that
  // left the queue and whose credit has not been returned.
  assign pool_return = cache_ready && !pool_done;
  assign lines_ok = free_even > HANDLE_BITS'(held) && free_odd > HANDLE_BITS'(held);
  assign return_one = pool_done && (owed != 5'd0 || deq_valid) && lines_ok;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      pool_done <= 1'b0;
    end else if (pool_return) begin
      pool_done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      held <= '0;
    end else if (pool_return) begin
      held <= 5'(CREDITS);
    end else if (return_one != accept) begin
      held <= return_one ? held + 5'd1 : held - 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      owed <= '0;
    end else if (deq_valid != return_one) begin
      owed <= deq_valid ? owed + 5'd1 : owed - 5'd1;
    end
  end

  // a header in hand or credits going out, for the coarse clock gates
  assign busy = pin_valid || rx_credit != '0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rx_credit <= '0;
    end else if (pool_return || return_one || rx_credit[0]) begin
      rx_credit <= pool_return ? {CREDITS{1'b1}} : CREDITS'(return_one);
    end
  end

endmodule
