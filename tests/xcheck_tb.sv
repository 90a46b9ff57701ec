`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 0.41665;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int AFTER_CLEAR_CYCLES = 400;

  // Reset has acted once clk edge 6 has passed, edge 0 being the first that samples the
  // resets low. The core domain clears its registers at edge 2, and the control domain at
  // its second ctl_clk edge, which is clk edge 4 or 5 by the phase of ctl_clk.
  localparam int ACTED_EDGE = 6;

  logic clk = 0;
  logic ctl_clk = 0;
  logic rst_n;
  logic ctl_rst_n;

  logic scan_en = 0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  logic rx_valid = 0;
  logic [127:0] rx_hdr = 'x;
  logic [511:0] rx_data = 'x;
  logic [31:0] rx_sb = 'x;
  logic [15:0] rx_credit;

  logic cpl_valid;
  logic [127:0] cpl_data;
  logic cpl_ready = 1;

  logic [3:0] cmd_valid;
  logic [3:0] cmd_ready = '1;
  logic [3:0] beat_valid;
  logic [95:0] cmd [4];
  logic [255:0] beat_data [4];
  logic [31:0] beat_mask [4];

  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // media ports idle, with the handles and identifiers unknown
  mrx_rx dut (
    .clk(clk), .ctl_clk(ctl_clk), .rst_n(rst_n), .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .rx_valid(rx_valid), .rx_hdr(rx_hdr), .rx_data(rx_data), .rx_sb(rx_sb), .rx_credit(rx_credit),
    .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_ready(cpl_ready),
    .mp0_cmd_valid(cmd_valid[0]), .mp0_cmd(cmd[0]), .mp0_cmd_ready(cmd_ready[0]),
    .mp0_pull_valid(1'b0), .mp0_pull_handle(11'bx), .mp0_beat_valid(beat_valid[0]),
    .mp0_beat_data(beat_data[0]), .mp0_beat_mask(beat_mask[0]),
    .mp0_ack_valid(1'b0), .mp0_ack_read(1'bx), .mp0_ack_id(11'bx),
    .mp1_cmd_valid(cmd_valid[1]), .mp1_cmd(cmd[1]), .mp1_cmd_ready(cmd_ready[1]),
    .mp1_pull_valid(1'b0), .mp1_pull_handle(11'bx), .mp1_beat_valid(beat_valid[1]),
    .mp1_beat_data(beat_data[1]), .mp1_beat_mask(beat_mask[1]),
    .mp1_ack_valid(1'b0), .mp1_ack_read(1'bx), .mp1_ack_id(11'bx),
    .mp2_cmd_valid(cmd_valid[2]), .mp2_cmd(cmd[2]), .mp2_cmd_ready(cmd_ready[2]),
    .mp2_pull_valid(1'b0), .mp2_pull_handle(11'bx), .mp2_beat_valid(beat_valid[2]),
    .mp2_beat_data(beat_data[2]), .mp2_beat_mask(beat_mask[2]),
    .mp2_ack_valid(1'b0), .mp2_ack_read(1'bx), .mp2_ack_id(11'bx),
    .mp3_cmd_valid(cmd_valid[3]), .mp3_cmd(cmd[3]), .mp3_cmd_ready(cmd_ready[3]),
    .mp3_pull_valid(1'b0), .mp3_pull_handle(11'bx), .mp3_beat_valid(beat_valid[3]),
    .mp3_beat_data(beat_data[3]), .mp3_beat_mask(beat_mask[3]),
    .mp3_ack_valid(1'b0), .mp3_ack_read(1'bx), .mp3_ack_id(11'bx),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp)
  );

  // clocks
  // ctl_clk is divided by two with its rising edges on those of clk. It changes in the same
  // step as clk and ahead of it, so that no flop of either domain sees the other's new values.
  initial begin
    forever begin
      ctl_clk = !ctl_clk;
      clk = 1;
      #(CLK_HALF_NS);
      clk = 0;
      #(CLK_HALF_NS);
    end
  end

  // control outputs, in the order of the report
  localparam int WATCHED = 17;
  logic [WATCHED-1:0] unknown;
  int first_cycle [WATCHED];
  int last_cycle [WATCHED];
  int unknown_cycles [WATCHED];
  string names [WATCHED] = '{"rx_credit", "cpl_valid", "mp0_cmd_valid", "mp1_cmd_valid", "mp2_cmd_valid",
                             "mp3_cmd_valid", "mp0_beat_valid", "mp1_beat_valid", "mp2_beat_valid",
                             "mp3_beat_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
                             "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};

  always_comb begin
    unknown[0] = $isunknown(rx_credit);
    unknown[1] = $isunknown(cpl_valid);
    for (int port = 0; port < 4; port++) begin
      unknown[2 + port] = $isunknown(cmd_valid[port]);
      unknown[6 + port] = $isunknown(beat_valid[port]);
    end
    unknown[10] = $isunknown(s_axi_awready);
    unknown[11] = $isunknown(s_axi_wready);
    unknown[12] = $isunknown(s_axi_bvalid);
    unknown[13] = $isunknown(s_axi_bresp);
    unknown[14] = $isunknown(s_axi_arready);
    unknown[15] = $isunknown(s_axi_rvalid);
    unknown[16] = $isunknown(s_axi_rresp);
  end

  // edge 0 is the first rising edge of clk that samples the resets low
  int edge_count = -1;
  bit counting = 0;
  bit watching = 0;
  int seen_credits = 0;

  always @(posedge clk) begin
    if (counting)
      edge_count <= edge_count + 1;
    if (!$isunknown(rx_credit))
      seen_credits <= seen_credits + $countones(rx_credit);
  end

  // sampled between edges, when every output has settled
  always @(negedge clk) begin
    if (watching) begin
      for (int signal = 0; signal < WATCHED; signal++) begin
        if (unknown[signal]) begin
          if (unknown_cycles[signal] == 0)
            first_cycle[signal] = edge_count;
          last_cycle[signal] = edge_count;
          unknown_cycles[signal]++;
        end
      end
    end
  end

  // an access that is not accepted or answered in 16 ctl_clk cycles is abandoned and counted
  int axi_faults = 0;

  task automatic axi_wait(ref logic signal, input string what);
    int waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
    end while (signal !== 1'b1 && waited < 16);
    if (signal !== 1'b1) begin
      $display("AXI %s not seen in 16 ctl_clk cycles", what);
      axi_faults++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge ctl_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    axi_wait(s_axi_arready, "arready");
    s_axi_arvalid <= 0;
    s_axi_araddr <= 'x;
    axi_wait(s_axi_rvalid, "rvalid");
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      $display("read of %03h answered with response %b", address, s_axi_rresp);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge ctl_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1;
    axi_wait(s_axi_awready, "awready");
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_awaddr <= 'x;
    s_axi_wdata <= 'x;
    s_axi_wstrb <= 'x;
    axi_wait(s_axi_bvalid, "bvalid");
  endtask

  initial begin
    logic [31:0] status;
    int failed = 0;

    // both resets from an unknown start
    rst_n = 'x;
    ctl_rst_n = 'x;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    ctl_rst_n = 0;
    counting = 1;
    wait (edge_count == ACTED_EDGE);
    watching = 1;
    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1;
    ctl_rst_n = 1;

    // the cache clear, then control accesses and an idle stretch
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    axi_read(12'h004, status);
    axi_write(12'h008, 32'h0000_000F);
    repeat (AFTER_CLEAR_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 0;

    $display("checked clk edges %0d to %0d, resets released at edge %0d", ACTED_EDGE, edge_count, RESET_CYCLES);
    $display("STATUS %08h after the clear, %0d credits returned", status, seen_credits);
    for (int signal = 0; signal < WATCHED; signal++) begin
      if (unknown_cycles[signal] > 0) begin
        $display("%-16s unknown in %0d cycles, after edges %0d to %0d", names[signal], unknown_cycles[signal],
                 first_cycle[signal], last_cycle[signal]);
        failed++;
      end else begin
        $display("%-16s known", names[signal]);
      end
    end
    if (status[0] !== 1'b1) begin
      $display("the completion cache clear did not end (STATUS %08h)", status);
      failed++;
    end
    if (seen_credits != 16) begin
      $display("%0d credits returned after the clear, not the pool of 16", seen_credits);
      failed++;
    end
    failed += axi_faults;
    if (failed > 0)
      $error("X CHECK FAIL: %0d findings", failed);
    else
      $display("X CHECK PASS");
    $finish;
  end

endmodule
