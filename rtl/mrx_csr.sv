module mrx_csr
  import mrx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_early,
  input  logic                                test_enable,
  input  logic                                ctl_clk,
  input  logic                                ctl_rst,

  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [11:0]                         s_axi_awaddr,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  output logic [1:0]                          s_axi_bresp,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  input  logic [11:0]                         s_axi_araddr,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp,

  output logic [LDID_COUNT-1:0]               ld_enable,
  output logic [RANGES-1:0]                   range_enable,
  output logic [RANGES-1:0][ADDR_BITS-1:0]    range_base,
  output logic [RANGES-1:0][ADDR_BITS-1:0]    range_limit,
  output logic [5:0]                          inject_bit_a,
  output logic [5:0]                          inject_bit_b,
  output logic                                inject_arm_a,
  output logic                                inject_arm_b,
  input  logic                                inject_taken,

  input  logic                                cache_ready,
  input  logic [4:0]                          queue_count,
  input  logic [7:0]                          tracker_count,
  input  logic [COUNTERS-1:0]                 events
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACCEPT = 3'd1;
  localparam logic [2:0] REQUEST = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] RESPOND = 3'd4;

  logic [2:0]  state;
  logic        core_resetting;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        response_error;
  logic [31:0] response_data;

  logic [9:0]  core_word;
  logic        core_write;
  logic [3:0]  core_strobe;
  logic        request_seen;
  logic        request_taken;
  logic        fire;
  logic        fire_write;
  logic        ack_first;
  logic        ack_second;
  logic        core_ack;
  logic [31:0] read_value;
  logic [31:0] core_rdata;
  logic [31:0] byte_mask;
  logic [15:0] counter_value;

  logic        select_ld_enable;
  logic        select_inject;
  logic        select_counter;
  logic        select_range;
  logic [3:0]  counter_index;
  logic [1:0]  range_index;
  logic [1:0]  range_field;

  logic [15:0] counter [COUNTERS];

  // The control domain sees the core reset through a core flop, not the
  // reset net itself. A reset net that another clock domain reads is no
  // longer taken as a reset by synthesis, which then leaves every register
  // that it resets without a clock gate. The flop takes the synchroniser's
  // output, three cycles ahead of the core reset, so that no access is
  // accepted once the registers are in reset.
  always_ff @(posedge clk) begin
    core_resetting <= rst_early;
  end

  // AXI4-Lite slave on the control clock
  // Ready is raised one cycle after both halves of a write (or a read) are
  // seen, so that no AXI input reaches an AXI output within one control cycle.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      state <= IDLE;
      access_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_resetting && s_axi_awvalid && s_axi_wvalid) begin
            state <= ACCEPT;
            access_write <= 1'b1;
          end else if (!core_resetting && s_axi_arvalid) begin
            state <= ACCEPT;
            access_write <= 1'b0;
          end
        end
        ACCEPT: begin
          state <= REQUEST;
        end
        REQUEST: begin
          state <= WAIT;
        end
        WAIT: begin
          state <= RESPOND;
        end
        default: begin
          if (access_write ? s_axi_bready : s_axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (state == ACCEPT) begin
      access_word <= access_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (state == ACCEPT && access_write) begin
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end
  end

  // the core answers within the control cycle after the request
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      response_error <= 1'b0;
    end else if (state == WAIT) begin
      response_error <= !core_ack;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (state == WAIT) begin
      response_data <= core_ack && !access_write ? core_rdata : 32'd0;
    end
  end

  assign s_axi_awready = state == ACCEPT && access_write;
  assign s_axi_wready = state == ACCEPT && access_write;
  assign s_axi_arready = state == ACCEPT && !access_write;
  assign s_axi_bvalid = state == RESPOND && access_write;
  assign s_axi_rvalid = state == RESPOND && !access_write;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};
  assign s_axi_rdata = response_data;

  // requests in the core domain
  // The request is copied into core flops first, so that every register
  // enable below starts in the core domain. request_seen and request_taken
  // reset to 1, so that a request that straddles the end of a core reset is
  // not executed late; the control side has answered it with SLVERR already.
  always_ff @(posedge clk) begin
    core_word <= access_word;
    core_write <= access_write;
    core_strobe <= access_strobe;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= 1'b1;
      request_taken <= 1'b1;
    end else begin
      request_seen <= state == REQUEST;
      request_taken <= request_seen;
    end
  end

  assign fire = request_seen && !request_taken;
  assign fire_write = fire && core_write;

  // acknowledge held for two core cycles for the control domain
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_first <= 1'b0;
      ack_second <= 1'b0;
    end else begin
      ack_first <= fire;
      ack_second <= ack_first;
    end
  end

  assign core_ack = ack_first || ack_second;

  // address decode
  assign select_ld_enable = core_word == 10'h002;
  assign select_inject = core_word == 10'h003;
  assign select_counter = core_word >= 10'h004 && core_word < 10'h004 + 10'(COUNTERS);
  assign counter_index = 4'(core_word - 10'h004);
  assign select_range = core_word[9:4] == 6'h04;
  assign range_index = core_word[3:2];
  assign range_field = core_word[1:0];

  assign byte_mask = {{8{core_strobe[3]}}, {8{core_strobe[2]}}, {8{core_strobe[1]}}, {8{core_strobe[0]}}};

  // identification and configuration
  // Registers written by the slave are gated in the RTL, since synthesis
  // leaves a register ungated when its reset is the delayed core reset.
  logic ld_clk;

  mrx_clock_gate u_ld_gate (
    .clk(clk),
    .enable(rst || (fire_write && select_ld_enable)),
    .test_enable(test_enable),
    .gated_clk(ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    if (rst) begin
      ld_enable <= 16'h0001;
    end else begin
      ld_enable <= (ld_enable & ~byte_mask[15:0]) | (access_data[15:0] & byte_mask[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_bit_a <= '0;
      inject_bit_b <= '0;
    end else if (fire_write && select_inject) begin
      inject_bit_a <= (inject_bit_a & ~byte_mask[5:0]) | (access_data[5:0] & byte_mask[5:0]);
      inject_bit_b <= (inject_bit_b & ~byte_mask[13:8]) | (access_data[13:8] & byte_mask[13:8]);
    end
  end

  // a write of the arm bits wins over the insert that would clear them
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm_a <= 1'b0;
      inject_arm_b <= 1'b0;
    end else if (fire_write && select_inject && core_strobe[2]) begin
      inject_arm_a <= access_data[16];
      inject_arm_b <= access_data[17];
    end else if (inject_taken) begin
      inject_arm_a <= 1'b0;
      inject_arm_b <= 1'b0;
    end
  end

  for (genvar i = 0; i < RANGES; i++) begin : g_range
    logic       write_range;
    logic [3:0] write_field;
    logic [3:0] field_clk;

    assign write_range = fire_write && select_range && range_index == 2'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        range_enable[i] <= 1'b0;
      end else if (write_range && range_field == 2'd1 && core_strobe[3]) begin
        range_enable[i] <= access_data[31];
      end
    end

    // base and limit, low and high words
    assign write_field[0] = write_range && range_field == 2'd0;
    assign write_field[1] = write_range && range_field == 2'd1 && core_strobe[0];
    assign write_field[2] = write_range && range_field == 2'd2;
    assign write_field[3] = write_range && range_field == 2'd3 && core_strobe[0];

    for (genvar f = 0; f < 4; f++) begin : g_field
      mrx_clock_gate u_gate (
        .clk(clk),
        .enable(rst || write_field[f]),
        .test_enable(test_enable),
        .gated_clk(field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      range_base[i][31:0] <= rst ? '0 : (range_base[i][31:0] & ~byte_mask) | (access_data & byte_mask);
    end

    always_ff @(posedge field_clk[1]) begin
      range_base[i][39:32] <= rst ? '0 : access_data[7:0];
    end

    always_ff @(posedge field_clk[2]) begin
      range_limit[i][31:0] <= rst ? '0 : (range_limit[i][31:0] & ~byte_mask) | (access_data & byte_mask);
    end

    always_ff @(posedge field_clk[3]) begin
      range_limit[i][39:32] <= rst ? '0 : access_data[7:0];
    end
  end

  // event counters
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic clear;

    assign clear = fire_write && select_counter && counter_index == 4'(n);

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[n] <= '0;
      end else if (clear) begin
        counter[n] <= '0;
      end else if (events[n] && counter[n] != 16'hFFFF) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    counter_value = 16'd0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (counter_index == 4'(n)) begin
        counter_value = counter[n];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (core_word == 10'h000) begin
      read_value = ID_VALUE;
    end else if (core_word == 10'h001) begin
      read_value = {8'd0, tracker_count, 3'd0, queue_count, 7'd0, cache_ready};
    end else if (select_ld_enable) begin
      read_value = {16'd0, ld_enable};
    end else if (select_inject) begin
      read_value = {14'd0, inject_arm_b, inject_arm_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
    end else if (select_counter) begin
      read_value = {16'd0, counter_value};
    end else if (select_range) begin
      case (range_field)
        2'd0: read_value = range_base[range_index][31:0];
        2'd1: read_value = {range_enable[range_index], 23'd0, range_base[range_index][39:32]};
        2'd2: read_value = range_limit[range_index][31:0];
        default: read_value = {24'd0, range_limit[range_index][39:32]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !core_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
