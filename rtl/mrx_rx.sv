module mrx_rx
  import mrx_pkg::*;
(
  input  logic           clk,
  input  logic           ctl_clk,
  input  logic           rst_n,
  input  logic           ctl_rst_n,

  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  input  logic           rx_valid,
  input  logic [127:0]   rx_hdr,
  input  logic [511:0]   rx_data,
  input  logic [31:0]    rx_sb,
  output logic [15:0]    rx_credit,

  output logic           cpl_valid,
  output logic [127:0]   cpl_data,
  input  logic           cpl_ready,

  output logic           mp0_cmd_valid,
  output logic [95:0]    mp0_cmd,
  input  logic           mp0_cmd_ready,
  input  logic           mp0_pull_valid,
  input  logic [10:0]    mp0_pull_handle,
  output logic           mp0_beat_valid,
  output logic [255:0]   mp0_beat_data,
  output logic [31:0]    mp0_beat_mask,
  input  logic           mp0_ack_valid,
  input  logic           mp0_ack_read,
  input  logic [10:0]    mp0_ack_id,

  output logic           mp1_cmd_valid,
  output logic [95:0]    mp1_cmd,
  input  logic           mp1_cmd_ready,
  input  logic           mp1_pull_valid,
  input  logic [10:0]    mp1_pull_handle,
  output logic           mp1_beat_valid,
  output logic [255:0]   mp1_beat_data,
  output logic [31:0]    mp1_beat_mask,
  input  logic           mp1_ack_valid,
  input  logic           mp1_ack_read,
  input  logic [10:0]    mp1_ack_id,

  output logic           mp2_cmd_valid,
  output logic [95:0]    mp2_cmd,
  input  logic           mp2_cmd_ready,
  input  logic           mp2_pull_valid,
  input  logic [10:0]    mp2_pull_handle,
  output logic           mp2_beat_valid,
  output logic [255:0]   mp2_beat_data,
  output logic [31:0]    mp2_beat_mask,
  input  logic           mp2_ack_valid,
  input  logic           mp2_ack_read,
  input  logic [10:0]    mp2_ack_id,

  output logic           mp3_cmd_valid,
  output logic [95:0]    mp3_cmd,
  input  logic           mp3_cmd_ready,
  input  logic           mp3_pull_valid,
  input  logic [10:0]    mp3_pull_handle,
  output logic           mp3_beat_valid,
  output logic [255:0]   mp3_beat_data,
  output logic [31:0]    mp3_beat_mask,
  input  logic           mp3_ack_valid,
  input  logic           mp3_ack_read,
  input  logic [10:0]    mp3_ack_id,

  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp
);

  logic                                  rst;
  logic                                  rst_early;
  logic [2:0]                            rst_delay;
  logic                                  ctl_rst;

  logic                                  ingress_busy;
  logic [PORTS-1:0]                      port_busy;
  logic                                  core_activity;
  logic [6:0]                            quiet_count;
  logic                                  core_awake;
  logic                                  ingress_clk;
  logic                                  tracker_clk;
  logic                                  cache_clk;
  logic                                  queue_clk;
  logic                                  alloc_clk;
  logic                                  xbar_clk;
  logic [BANKS-1:0]                      bank_clk;
  logic [PORTS-1:0]                      port_clk;

  logic [LDID_COUNT-1:0]                 ld_enable;
  logic [RANGES-1:0]                     range_enable;
  logic [RANGES-1:0][ADDR_BITS-1:0]      range_base;
  logic [RANGES-1:0][ADDR_BITS-1:0]      range_limit;
  logic [5:0]                            inject_bit_a;
  logic [5:0]                            inject_bit_b;
  logic                                  inject_arm_a;
  logic                                  inject_arm_b;
  logic                                  inject_taken;
  logic                                  cache_ready;
  logic [4:0]                            queue_count;
  logic [7:0]                            tracker_count;
  logic [COUNTERS-1:0]                   events;

  logic [HANDLE_BITS-1:0]                alloc_handle;
  logic                                  alloc_ok;
  logic                                  alloc_take;
  logic [HANDLE_BITS-1:0]                free_even;
  logic [HANDLE_BITS-1:0]                free_odd;
  logic                                  wbus_valid;
  logic [HANDLE_BITS-1:0]                wbus_handle;
  logic [LINE_BITS-1:0]                  wbus_data;
  logic [META_BITS-1:0]                  wbus_meta;
  logic                                  release_valid;
  logic [HANDLE_BITS-1:0]                release_handle;

  logic                                  deq_valid;
  request_t                              deq_request;
  logic                                  tracker_room;
  logic                                  cpl_room;
  logic                                  pending_room;
  logic                                  replay_room;
  logic [2:0]                            pending_count;

  logic                                  lookup_valid;
  logic [INDEX_BITS-1:0]                 lookup_index;
  logic                                  stage_valid;
  logic [INDEX_BITS-1:0]                 stage_index;
  logic [KEY_BITS-1:0]                   stage_key;
  logic [CACHE_ADDR_BITS-1:0]            stage_addr;
  logic                                  lookup_hit;
  logic                                  lookup_key_hit;
  logic                                  stage_erase;
  logic                                  mark_clear;
  logic [9:0]                            mark_clear_seq;
  logic [9:0]                            mark_check_seq;
  logic                                  mark_check;
  logic                                  lookup_invalid;
  logic                                  lookup_corrected;
  logic                                  insert_valid;

  logic                                  cpl_push;
  logic [CPL_USED_BITS-1:0]              cpl_word;
  logic                                  cpl_cancel;

  logic [PORTS-1:0]                      cmd_push;
  logic [CMD_BITS-1:0]                   cmd_word;
  logic [PORTS-1:0]                      cmd_pop;
  logic [PORTS-1:0]                      cmd_cancel;
  logic [PORTS-1:0]                      read_ack_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]      read_ack_entry;
  logic [PORTS-1:0]                      line_release_valid;
  logic [PORTS-1:0][HANDLE_BITS-1:0]     line_release_handle;

  logic [PORTS-1:0]                      port_cmd_valid;
  logic [PORTS-1:0][CMD_BITS-1:0]        port_cmd;
  logic [PORTS-1:0]                      port_cmd_ready;
  logic [PORTS-1:0]                      port_pull_valid;
  logic [PORTS-1:0][HANDLE_BITS-1:0]     port_pull_handle;
  logic [PORTS-1:0]                      port_beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]       port_beat_data;
  logic [PORTS-1:0][BEAT_MASK_BITS-1:0]  port_beat_mask;
  logic [PORTS-1:0]                      port_ack_valid;
  logic [PORTS-1:0]                      port_ack_read;
  logic [PORTS-1:0][HANDLE_BITS-1:0]     port_ack_id;

  logic [PORTS-1:0][BANKS-1:0]           pull_select;
  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] pull_index;
  logic [PORTS-1:0]                      port_read_valid;
  logic [PORTS-1:0][READ_BUS_BITS-1:0]   port_read_data;

  logic [BANKS-1:0]                      write_select;
  logic [LINE_INDEX_BITS-1:0]            write_index;
  logic [LINE_BITS-1:0]                  write_data;
  logic [META_BITS-1:0]                  write_meta;
  logic [BANKS-1:0][PORTS-1:0]           bank_pull_request;
  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] bank_pull_index;
  logic [PORTS-1:0]                      port_no_wait;
  logic [BANKS-1:0]                      bank_no_wait;
  logic [BANKS-1:0][PORTS-1:0]           bank_issue_request;
  logic [PORTS-1:0][LINE_INDEX_BITS-1:0] bank_issue_index;
  logic [BANKS-1:0][READ_BUS_BITS-1:0]   bank_read_data;
  logic [BANKS-1:0][PORTS-1:0]           bank_read_grant;

  // resets
  mrx_sync u_rst_sync (
    .clk (clk),
    .d   (!rst_n),
    .q   (rst_early)
  );

  // The core reset follows its synchroniser by three cycles, so that the
  // control side stops accepting AXI accesses before the registers behind
  // them are reset.
  always_ff @(posedge clk) begin
    rst_delay <= {rst_delay[1:0], rst_early};
  end

  assign rst = rst_delay[2];

  mrx_sync u_ctl_rst_sync (
    .clk (ctl_clk),
    .d   (!ctl_rst_n),
    .q   (ctl_rst)
  );

  // coarse clock gates
  // Each unit has a clock gate of its own at the root of its tree, and all of
  // them stop once the block has been quiet for 127 cycles: no header, pull
  // or acknowledge in the input registers, no valid on an output, no credit
  // going out and the completion cache cleared. The input registers, the
  // control registers and the resets stay on the free clock. A header, pull
  // or acknowledge is held there and opens the gates for the edge at which
  // the units first take it, so waking costs no cycle. The quiet time covers
  // the work that runs on with no input, the longest being the recount of
  // freed lines (at most 22 cycles), with a wide margin.
  assign core_activity = ingress_busy || port_busy != '0 || cpl_valid || !cache_ready;

  always_ff @(posedge clk) begin
    if (rst || core_activity) begin
      quiet_count <= '1;
    end else if (quiet_count != '0) begin
      quiet_count <= quiet_count - 7'd1;
    end
  end

  assign core_awake = rst || core_activity || quiet_count != '0;

  mrx_clock_gate u_ingress_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(ingress_clk));
  mrx_clock_gate u_tracker_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(tracker_clk));
  mrx_clock_gate u_cache_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(cache_clk));
  mrx_clock_gate u_queue_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(queue_clk));
  mrx_clock_gate u_alloc_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(alloc_clk));
  mrx_clock_gate u_xbar_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(xbar_clk));

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_gate
    mrx_clock_gate u_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(bank_clk[b]));
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_gate
    mrx_clock_gate u_gate (.clk(clk), .enable(core_awake), .test_enable(scan_en), .gated_clk(port_clk[p]));
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // media port pins
  assign mp0_cmd_valid = port_cmd_valid[0];
  assign mp0_cmd = port_cmd[0];
  assign mp0_beat_valid = port_beat_valid[0];
  assign mp0_beat_data = port_beat_data[0];
  assign mp0_beat_mask = port_beat_mask[0];
  assign mp1_cmd_valid = port_cmd_valid[1];
  assign mp1_cmd = port_cmd[1];
  assign mp1_beat_valid = port_beat_valid[1];
  assign mp1_beat_data = port_beat_data[1];
  assign mp1_beat_mask = port_beat_mask[1];
  assign mp2_cmd_valid = port_cmd_valid[2];
  assign mp2_cmd = port_cmd[2];
  assign mp2_beat_valid = port_beat_valid[2];
  assign mp2_beat_data = port_beat_data[2];
  assign mp2_beat_mask = port_beat_mask[2];
  assign mp3_cmd_valid = port_cmd_valid[3];
  assign mp3_cmd = port_cmd[3];
  assign mp3_beat_valid = port_beat_valid[3];
  assign mp3_beat_data = port_beat_data[3];
  assign mp3_beat_mask = port_beat_mask[3];

  assign port_cmd_ready = {mp3_cmd_ready, mp2_cmd_ready, mp1_cmd_ready, mp0_cmd_ready};
  assign port_pull_valid = {mp3_pull_valid, mp2_pull_valid, mp1_pull_valid, mp0_pull_valid};
  assign port_pull_handle = {mp3_pull_handle, mp2_pull_handle, mp1_pull_handle, mp0_pull_handle};
  assign port_ack_valid = {mp3_ack_valid, mp2_ack_valid, mp1_ack_valid, mp0_ack_valid};
  assign port_ack_read = {mp3_ack_read, mp2_ack_read, mp1_ack_read, mp0_ack_read};
  assign port_ack_id = {mp3_ack_id, mp2_ack_id, mp1_ack_id, mp0_ack_id};

  // request side
  mrx_ingress u_ingress (
    .clk           (clk),
    .core_clk      (ingress_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .rx_valid      (rx_valid),
    .rx_hdr        (rx_hdr),
    .rx_data       (rx_data),
    .rx_sb         (rx_sb),
    .rx_credit     (rx_credit),
    .ld_enable     (ld_enable),
    .range_enable  (range_enable),
    .range_base    (range_base),
    .range_limit   (range_limit),
    .cache_ready   (cache_ready),
    .queue_count   (queue_count),
    .alloc_handle  (alloc_handle),
    .alloc_ok      (alloc_ok),
    .alloc_take    (alloc_take),
    .free_even     (free_even),
    .free_odd      (free_odd),
    .wbus_valid    (wbus_valid),
    .wbus_handle   (wbus_handle),
    .wbus_data     (wbus_data),
    .wbus_meta     (wbus_meta),
    .tracker_room  (tracker_room),
    .cpl_room      (cpl_room),
    .pending_room  (pending_room),
    .replay_room   (replay_room),
    .mark_clear    (mark_clear),
    .mark_clear_seq(mark_clear_seq),
    .mark_check_seq(mark_check_seq),
    .mark_check    (mark_check),
    .cmd_pop       (cmd_pop),
    .cmd_cancel    (cmd_cancel),
    .deq_valid     (deq_valid),
    .deq_request   (deq_request),
    .busy          (ingress_busy)
  );

  mrx_tracker u_tracker (
    .clk              (tracker_clk),
    .rst              (rst),
    .deq_valid        (deq_valid),
    .deq_request      (deq_request),
    .tracker_room     (tracker_room),
    .pending_room     (pending_room),
    .replay_room      (replay_room),
    .pending_count    (pending_count),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .stage_valid      (stage_valid),
    .stage_index      (stage_index),
    .stage_key        (stage_key),
    .stage_addr       (stage_addr),
    .stage_erase      (stage_erase),
    .lookup_hit       (lookup_hit),
    .lookup_key_hit   (lookup_key_hit),
    .lookup_invalid   (lookup_invalid),
    .lookup_corrected (lookup_corrected),
    .insert_valid     (insert_valid),
    .mark_clear       (mark_clear),
    .mark_clear_seq   (mark_clear_seq),
    .mark_check_seq   (mark_check_seq),
    .mark_check       (mark_check),
    .cpl_push         (cpl_push),
    .cpl_word         (cpl_word),
    .cpl_cancel       (cpl_cancel),
    .cmd_push         (cmd_push),
    .cmd_word         (cmd_word),
    .cmd_cancel       (cmd_cancel),
    .release_valid    (release_valid),
    .release_handle   (release_handle),
    .read_ack_valid   (read_ack_valid),
    .read_ack_entry   (read_ack_entry),
    .events           (events),
    .in_use           (tracker_count)
  );

  mrx_cpl_cache u_cpl_cache (
    .clk              (cache_clk),
    .rst              (rst),
    .test_enable      (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .stage_valid      (stage_valid),
    .stage_index      (stage_index),
    .stage_key        (stage_key),
    .stage_addr       (stage_addr),
    .stage_erase      (stage_erase),
    .lookup_hit       (lookup_hit),
    .lookup_key_hit   (lookup_key_hit),
    .lookup_invalid   (lookup_invalid),
    .lookup_corrected (lookup_corrected),
    .insert_valid     (insert_valid),
    .pending_count    (pending_count),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_arm_a     (inject_arm_a),
    .inject_arm_b     (inject_arm_b),
    .inject_taken     (inject_taken),
    .ready            (cache_ready)
  );

  mrx_cpl_queue u_cpl_queue (
    .clk       (queue_clk),
    .rst       (rst),
    .reserve   (deq_valid),
    .cancel    (cpl_cancel),
    .room      (cpl_room),
    .push      (cpl_push),
    .push_data (cpl_word),
    .cpl_valid (cpl_valid),
    .cpl_data  (cpl_data),
    .cpl_ready (cpl_ready)
  );

  mrx_csr u_csr (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .test_enable   (scan_en),
    .ctl_clk       (ctl_clk),
    .ctl_rst       (ctl_rst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ld_enable     (ld_enable),
    .range_enable  (range_enable),
    .range_base    (range_base),
    .range_limit   (range_limit),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_arm_a  (inject_arm_a),
    .inject_arm_b  (inject_arm_b),
    .inject_taken  (inject_taken),
    .cache_ready   (cache_ready),
    .queue_count   (queue_count),
    .tracker_count (tracker_count),
    .events        (events)
  );

  // buffer side
  mrx_wbuf_alloc u_alloc (
    .clk                (alloc_clk),
    .rst                (rst),
    .test_enable        (scan_en),
    .alloc_handle       (alloc_handle),
    .alloc_ok           (alloc_ok),
    .alloc_take         (alloc_take),
    .free_even          (free_even),
    .free_odd           (free_odd),
    .release_valid      (release_valid),
    .release_handle     (release_handle),
    .ack_release_valid  (line_release_valid),
    .ack_release_handle (line_release_handle)
  );

  mrx_xbar u_xbar (
    .clk                (xbar_clk),
    .rst                (rst),
    .test_enable        (scan_en),
    .wbus_valid         (wbus_valid),
    .wbus_handle        (wbus_handle),
    .wbus_data          (wbus_data),
    .wbus_meta          (wbus_meta),
    .write_select       (write_select),
    .write_index        (write_index),
    .write_data         (write_data),
    .write_meta         (write_meta),
    .pull_select        (pull_select),
    .pull_index         (pull_index),
    .bank_pull_request  (bank_pull_request),
    .bank_pull_index    (bank_pull_index),
    .port_no_wait       (port_no_wait),
    .bank_no_wait       (bank_no_wait),
    .bank_issue_request (bank_issue_request),
    .bank_issue_index   (bank_issue_index),
    .bank_read_data     (bank_read_data),
    .bank_read_grant    (bank_read_grant),
    .port_read_valid    (port_read_valid),
    .port_read_data     (port_read_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mrx_wbuf_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (bank_clk[b]),
      .rst           (rst),
      .test_enable   (scan_en),
      .write_enable  (write_select[b]),
      .write_index   (write_index),
      .write_data    (write_data),
      .write_meta    (write_meta),
      .pull_request  (bank_pull_request[b]),
      .pull_index    (bank_pull_index),
      .port_no_wait  (port_no_wait),
      .bank_no_wait  (bank_no_wait[b]),
      .issue_request (bank_issue_request[b]),
      .issue_index   (bank_issue_index),
      .read_data     (bank_read_data[b]),
      .read_grant    (bank_read_grant[b])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    mrx_media_port u_port (
      .clk                 (clk),
      .core_clk            (port_clk[p]),
      .rst                 (rst),
      .cmd_push            (cmd_push[p]),
      .cmd_word            (cmd_word),
      .cmd_pop             (cmd_pop[p]),
      .cmd_valid           (port_cmd_valid[p]),
      .cmd                 (port_cmd[p]),
      .cmd_ready           (port_cmd_ready[p]),
      .pull_valid          (port_pull_valid[p]),
      .pull_handle         (port_pull_handle[p]),
      .pull_select         (pull_select[p]),
      .pull_index          (pull_index[p]),
      .read_valid          (port_read_valid[p]),
      .read_data           (port_read_data[p]),
      .beat_valid          (port_beat_valid[p]),
      .beat_data           (port_beat_data[p]),
      .beat_mask           (port_beat_mask[p]),
      .ack_valid           (port_ack_valid[p]),
      .ack_read            (port_ack_read[p]),
      .ack_id              (port_ack_id[p]),
      .read_ack_valid      (read_ack_valid[p]),
      .read_ack_entry      (read_ack_entry[p]),
      .line_release_valid  (line_release_valid[p]),
      .line_release_handle (line_release_handle[p]),
      .busy                (port_busy[p])
    );
  end

endmodule
