module mrx_media_port
  import mrx_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_clk,
  input  logic                       rst,

  // command queue
  input  logic                       cmd_push,
  input  logic [CMD_BITS-1:0]        cmd_word,
  output logic                       cmd_pop,
  output logic                       cmd_valid,
  output logic [CMD_BITS-1:0]        cmd,
  input  logic                       cmd_ready,

  // pull intake
  input  logic                       pull_valid,
  input  logic [HANDLE_BITS-1:0]     pull_handle,
  output logic [BANKS-1:0]           pull_select,
  output logic [LINE_INDEX_BITS-1:0] pull_index,

  // beats
  input  logic                       read_valid,
  input  logic [READ_BUS_BITS-1:0]   read_data,
  output logic                       beat_valid,
  output logic [BEAT_BITS-1:0]       beat_data,
  output logic [BEAT_MASK_BITS-1:0]  beat_mask,

  // acknowledges
  input  logic                       ack_valid,
  input  logic                       ack_read,
  input  logic [HANDLE_BITS-1:0]     ack_id,
  output logic                       read_ack_valid,
  output logic [ENTRY_BITS-1:0]      read_ack_entry,
  output logic                       line_release_valid,
  output logic [HANDLE_BITS-1:0]     line_release_handle,

  output logic                       busy
);

  // The queue is the output register and STORE_DEPTH entries behind it,
  // CMDQ_DEPTH in all, so that cmd leaves straight from a register.
  localparam int STORE_DEPTH = CMDQ_DEPTH - 1;
  localparam int SLOT_BITS = $clog2(STORE_DEPTH);
  localparam int STORE_COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int OUTSTANDING_BITS = $clog2(PULL_DEPTH + 1);

  logic [CMD_BITS-1:0]         store [STORE_DEPTH];
  logic [SLOT_BITS-1:0]        store_head;
  logic [SLOT_BITS-1:0]        store_tail;
  logic [STORE_COUNT_BITS-1:0] store_count;
  logic                        cmd_load;
  logic                        store_pop;

  logic                        pull_accept;
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic                        beat_second;
  logic                        beat_last;
  logic                        pull_done;

  logic [HANDLE_BITS-1:0]      ack_id_q;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(STORE_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  // command store
  assign cmd_load = !cmd_valid || cmd_ready;
  assign store_pop = cmd_load && store_count != '0;

  always_ff @(posedge core_clk) begin
    if (cmd_push) store[store_tail] <= cmd_word;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      store_head <= '0;
      store_tail <= '0;
      store_count <= '0;
    end else begin
      if (cmd_push) store_tail <= next_slot(store_tail);
      if (store_pop) store_head <= next_slot(store_head);
      if (cmd_push && !store_pop) store_count <= store_count + 1'b1;
      if (store_pop && !cmd_push) store_count <= store_count - 1'b1;
    end
  end

  // command output
  always_ff @(posedge core_clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      cmd_valid <= store_count != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_pop) cmd <= store[store_head];
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cmd_pop <= 1'b0;
    end else begin
      cmd_pop <= cmd_valid && cmd_ready;
    end
  end

  // pull intake
  // The intake and the acknowledge registers stay on the free clock, so that
  // a pull or an acknowledge held there opens the coarse clock gates for the
  // edge at which it is first taken.
  // A pull is ignored one cycle after an accepted pull and while eight are
  // outstanding, a pull being outstanding up to the cycle of its second beat.
  assign pull_accept = pull_valid && !rst && pull_select == '0 && outstanding != OUTSTANDING_BITS'(PULL_DEPTH);
  assign pull_done = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_select <= '0;
    end else if (pull_accept || pull_select != '0) begin
      pull_select <= pull_accept ? BANKS'(1) << pull_handle[HANDLE_BITS-1:LINE_INDEX_BITS] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pull_accept) pull_index <= pull_handle[LINE_INDEX_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      if (pull_accept && !pull_done) outstanding <= outstanding + 1'b1;
      if (pull_done && !pull_accept) outstanding <= outstanding - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      beat_second <= 1'b0;
    end else if (read_valid) begin
      beat_second <= !beat_second;
    end
  end

  // beat output
  always_ff @(posedge core_clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      beat_data <= read_data[BEAT_BITS-1:0];
      beat_mask <= read_data[READ_BUS_BITS-1:BEAT_BITS];
      beat_last <= beat_second;
    end
  end

  // acknowledge intake
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack_valid <= 1'b0;
      line_release_valid <= 1'b0;
    end else begin
      read_ack_valid <= ack_valid && ack_read;
      line_release_valid <= ack_valid && !ack_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) ack_id_q <= ack_id;
  end

  // work in hand or due, for the coarse clock gates
  assign busy = pull_select != '0 || outstanding != '0 || read_ack_valid || line_release_valid || cmd_valid || beat_valid;

  assign read_ack_entry = ack_id_q[ENTRY_BITS-1:0];
  assign line_release_handle = ack_id_q;

endmodule
