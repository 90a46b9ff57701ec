`timescale 1ns / 1ps

module mrx_tb;
  import mrx_ref_pkg::*;

  // pull of a line by a media controller
  class pull_job;
    logic [10:0] handle;
    mrx_request request;
    longint ready_cycle;
    longint at_cycle;
    longint expect_first;
    bit ignored;
    longint sample;
    bit uncontended;
    int beats;
    longint first_beat;

    function new(logic [10:0] handle, mrx_request request);
      this.handle = handle;
      this.request = request;
      ready_cycle = 0;
      at_cycle = 0;
      expect_first = 0;
      ignored = 0;
      sample = 0;
      uncontended = 0;
      beats = 0;
      first_beat = 0;
    endfunction
  endclass

  typedef struct {
    longint due;
    bit read;
    logic [10:0] id;
    bit forced;
  } ack_t;

  typedef pull_job pull_queue_t[$];
  typedef ack_t ack_queue_t[$];

  // clocks and resets
  real period_ns;
  logic clk = 0;
  logic ctl_clk = 0;
  logic rst_n = 0;
  logic ctl_rst_n = 0;

  // ports
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic rx_valid = 0;
  logic [127:0] rx_hdr = '0;
  logic [511:0] rx_data = '0;
  logic [31:0] rx_sb = '0;
  wire [15:0] rx_credit;

  wire cpl_valid;
  wire [127:0] cpl_data;
  logic cpl_ready = 0;

  wire [3:0] mp_cmd_valid;
  wire [95:0] mp_cmd[4];
  logic [3:0] mp_cmd_ready = '0;
  logic [3:0] mp_pull_valid = '0;
  logic [10:0] mp_pull_handle[4] = '{default: '0};
  wire [3:0] mp_beat_valid;
  wire [255:0] mp_beat_data[4];
  wire [31:0] mp_beat_mask[4];
  logic [3:0] mp_ack_valid = '0;
  logic [3:0] mp_ack_read = '0;
  logic [10:0] mp_ack_id[4] = '{default: '0};

  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  mrx_rx dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_hdr(rx_hdr),
    .rx_data(rx_data),
    .rx_sb(rx_sb),
    .rx_credit(rx_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .mp0_cmd_valid(mp_cmd_valid[0]),
    .mp0_cmd(mp_cmd[0]),
    .mp0_cmd_ready(mp_cmd_ready[0]),
    .mp0_pull_valid(mp_pull_valid[0]),
    .mp0_pull_handle(mp_pull_handle[0]),
    .mp0_beat_valid(mp_beat_valid[0]),
    .mp0_beat_data(mp_beat_data[0]),
    .mp0_beat_mask(mp_beat_mask[0]),
    .mp0_ack_valid(mp_ack_valid[0]),
    .mp0_ack_read(mp_ack_read[0]),
    .mp0_ack_id(mp_ack_id[0]),
    .mp1_cmd_valid(mp_cmd_valid[1]),
    .mp1_cmd(mp_cmd[1]),
    .mp1_cmd_ready(mp_cmd_ready[1]),
    .mp1_pull_valid(mp_pull_valid[1]),
    .mp1_pull_handle(mp_pull_handle[1]),
    .mp1_beat_valid(mp_beat_valid[1]),
    .mp1_beat_data(mp_beat_data[1]),
    .mp1_beat_mask(mp_beat_mask[1]),
    .mp1_ack_valid(mp_ack_valid[1]),
    .mp1_ack_read(mp_ack_read[1]),
    .mp1_ack_id(mp_ack_id[1]),
    .mp2_cmd_valid(mp_cmd_valid[2]),
    .mp2_cmd(mp_cmd[2]),
    .mp2_cmd_ready(mp_cmd_ready[2]),
    .mp2_pull_valid(mp_pull_valid[2]),
    .mp2_pull_handle(mp_pull_handle[2]),
    .mp2_beat_valid(mp_beat_valid[2]),
    .mp2_beat_data(mp_beat_data[2]),
    .mp2_beat_mask(mp_beat_mask[2]),
    .mp2_ack_valid(mp_ack_valid[2]),
    .mp2_ack_read(mp_ack_read[2]),
    .mp2_ack_id(mp_ack_id[2]),
    .mp3_cmd_valid(mp_cmd_valid[3]),
    .mp3_cmd(mp_cmd[3]),
    .mp3_cmd_ready(mp_cmd_ready[3]),
    .mp3_pull_valid(mp_pull_valid[3]),
    .mp3_pull_handle(mp_pull_handle[3]),
    .mp3_beat_valid(mp_beat_valid[3]),
    .mp3_beat_data(mp_beat_data[3]),
    .mp3_beat_mask(mp_beat_mask[3]),
    .mp3_ack_valid(mp_ack_valid[3]),
    .mp3_ack_read(mp_ack_read[3]),
    .mp3_ack_id(mp_ack_id[3]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // bench state
  mrx_ref_model model;
  string test_name;
  longint test_start = 0;
  longint cycle = 0;
  longint ctl_cycle = 0;
  longint watchdog_cycles = 60000;
  int errors = 0;
  int unsigned random_state = 32'h1234_5678;
  logic [11:0] next_seq = '0;
  int unsigned key_counter = 0;

  // resets, as the edge numbers after which the pins changed; the core
  // registers see a core reset pin change at the sixth edge after it
  localparam int CORE_RESET_LATENCY = 6;
  longint core_fall = 0;
  longint core_rise = -1;
  longint ctl_fall = 0;
  longint ctl_rise = -1;
  bit started = 0;

  // Credit pool, lines of one write slot phase, and the cycles after its
  // write acknowledge within which a freed line counts for credits again.
  localparam int CREDIT_POOL = 16;
  localparam int PHASE_LINES = 1024;
  localparam int RECOUNT_CYCLES = 19;

  // link layer
  mrx_request link_queue[$];
  int link_credits = 0;
  bit link_junk = 0;
  longint link_last_send = -10;
  int link_sent = 0;
  bit expect_pool = 1;
  longint pool_cycle = 0;
  longint last_credit_cycle = 0;
  longint window_start = 0;
  longint window_length = 0;
  int window_requests = 0;
  int window_lines = 0;
  bit log_credits = 0;
  longint credit_cycles[$];
  int phase_tracked = -1;
  int phase_free = 0;

  // transmit path
  int cpl_ready_percent = 100;
  bit cpl_waiting = 0;
  logic [127:0] cpl_held = '0;
  logic [127:0] watch_word = '0;
  longint watch_cycle = -1;

  // media controllers
  int cmd_ready_percent[4] = '{default: 100};
  bit cmd_waiting[4] = '{default: 0};
  logic [95:0] cmd_held[4] = '{default: '0};
  pull_queue_t to_pull[4];
  pull_queue_t manual_pulls[4];
  pull_queue_t outstanding[4];
  ack_queue_t acks[4];
  bit hold_pulls[4] = '{default: 0};
  int pull_gap[4] = '{default: 2};
  localparam int PULL_LIMIT = 8;
  int pull_delay = 1;
  longint last_pull[4] = '{default: -10};
  longint last_pull_done = -10;
  int write_ack_min = 4;
  int write_ack_max = 40;
  int read_ack_min = 150;
  int read_ack_max = 170;
  bit hold_write_acks = 0;
  bit hold_read_acks = 0;
  bit handle_busy[2048];
  longint ack_cycle[2048];
  logic [10:0] commanded_lines[$];
  bit entry_busy[256];
  int read_commands = 0;
  int lines_pulled = 0;
  int pull_latency_max = 0;
  int replay_latency_max = 0;
  bit latency_measured = 0;
  bit latency_seen[4][8];

  // control master
  bit axi_abandon = 0;
  bit axi_b_waiting = 0;
  bit axi_r_waiting = 0;
  logic [1:0] axi_b_held = '0;
  logic [33:0] axi_r_held = '0;
  longint axi_w_accept = 0;
  longint axi_r_accept = 0;
  longint axi_b_rise = 0;
  longint axi_r_rise = 0;
  bit axi_b_last = 0;
  bit axi_r_last = 0;

  // next values of the inputs, applied at the clock edge
  logic next_rx_valid;
  logic [127:0] next_rx_hdr;
  logic [511:0] next_rx_data;
  logic [31:0] next_rx_sb;
  logic next_cpl_ready;
  logic [3:0] next_cmd_ready;
  logic [3:0] next_pull_valid;
  logic [10:0] next_pull_handle[4];
  logic [3:0] next_ack_valid;
  logic [3:0] next_ack_read;
  logic [10:0] next_ack_id[4];

  // clocks: ctl_clk is set first, so that a process woken by clk sees its new value
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    forever begin
      ctl_clk = !ctl_clk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < percent;
  endfunction

  // requests
  function automatic mrx_request make_request(logic [3:0] opcode, logic [3:0] ld_id, logic [15:0] tag, logic [39:0] addr,
                                              logic [63:0] mask = '1, bit poison = 0);
    logic [511:0] data;
    logic [31:0] sb;
    mrx_request request;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = random32();
    sb = random32();
    sb[0] = 0;
    sb[1] = poison;
    sb[27:16] = next_seq;
    next_seq++;
    request = new({mask, addr, tag, ld_id, opcode}, data, sb);
    return request;
  endfunction

  function automatic mrx_request make_write(logic [3:0] ld_id, logic [15:0] tag, logic [39:0] addr);
    return make_request(4'h2, ld_id, tag, addr, random32());
  endfunction

  function automatic mrx_request make_partial(logic [3:0] ld_id, logic [15:0] tag, logic [39:0] addr);
    return make_request(4'h3, ld_id, tag, addr, {random32(), random32()});
  endfunction

  function automatic mrx_request make_read(logic [3:0] ld_id, logic [15:0] tag, logic [39:0] addr);
    return make_request(4'h1, ld_id, tag, addr, {random32(), random32()});
  endfunction

  // the same header and line sent again by transaction-layer retry
  function automatic mrx_request make_retry(mrx_request original);
    mrx_request twin = original.copy();
    twin.sb[0] = 1;
    twin.replay = 1;
    return twin;
  endfunction

  // a sequence number that is used by no header, as if that header was lost
  function automatic logic [11:0] skip_seq();
    logic [11:0] lost = next_seq;
    next_seq++;
    return lost;
  endfunction

  function automatic mrx_request with_seq(mrx_request request, logic [11:0] seq);
    request.sb[27:16] = seq;
    request.seq = seq;
    return request;
  endfunction

  function automatic logic [15:0] fresh_tag();
    key_counter++;
    return 16'(key_counter * 32'h9E37);
  endfunction

  function automatic logic [39:0] port_addr(int port);
    logic [39:0] addr = {random32(), random32()};
    addr[1:0] = port[1:0];
    return addr;
  endfunction

  function automatic logic [39:0] lower_addr(int port);
    logic [39:0] addr = port_addr(port);
    addr[39] = 0;
    return addr;
  endfunction

  // a tag whose key has the cache index wanted
  function automatic logic [15:0] tag_for_index(logic [3:0] ld_id, logic [5:0] upper, logic [9:0] index);
    return {upper, index ^ {ld_id, upper}};
  endfunction

  task automatic send(mrx_request request, int gap = 0);
    request.send_gap = gap;
    link_queue.push_back(request);
  endtask

  // one clock edge
  function automatic bit core_active(longint edge_number);
    return core_rise >= 0 && edge_number >= core_rise + CORE_RESET_LATENCY;
  endfunction

  function automatic bit core_quiet(longint edge_number);
    return edge_number >= core_fall + CORE_RESET_LATENCY + 1 && (core_rise < 0 || edge_number <= core_rise + CORE_RESET_LATENCY);
  endfunction

  function automatic bit ctl_quiet(longint edge_number);
    return edge_number >= ctl_fall + 4 && (ctl_rise < 0 || edge_number <= ctl_rise + 3);
  endfunction

  function automatic bit ctl_active(longint edge_number);
    return ctl_rise >= 0 && edge_number >= ctl_rise + 3;
  endfunction

  function automatic void check_known();
    if ($isunknown(rx_credit) || $isunknown(cpl_valid) || $isunknown(mp_cmd_valid) || $isunknown(mp_beat_valid))
      fail($sformatf("unknown control output: rx_credit %h cpl_valid %b cmd_valid %b beat_valid %b", rx_credit, cpl_valid,
                     mp_cmd_valid, mp_beat_valid));
  endfunction

  function automatic void check_core_quiet();
    if (rx_credit !== '0 || cpl_valid !== 0 || mp_cmd_valid !== '0 || mp_beat_valid !== '0)
      fail($sformatf("core in reset: rx_credit %h cpl_valid %b cmd_valid %b beat_valid %b", rx_credit, cpl_valid, mp_cmd_valid,
                     mp_beat_valid));
  endfunction

  function automatic void sample_link(longint now);
    int returned = $countones(rx_credit);
    if (expect_pool) begin
      if (rx_credit !== '0) begin
        if (rx_credit !== 16'hFFFF)
          fail($sformatf("first credit return after reset is %h, not the whole pool", rx_credit));
        if (now < core_rise + CORE_RESET_LATENCY + 256)
          fail($sformatf("pool returned %0d cycles after reset, before the 256-cycle cache clear", now - core_rise - CORE_RESET_LATENCY));
        expect_pool = 0;
        pool_cycle = now;
      end
    end else if ((rx_credit & 16'hFFFE) !== '0)
      fail($sformatf("credit return %h uses more than rx_credit[0]", rx_credit));
    link_credits += returned;
    if (returned > 0)
      last_credit_cycle = now;
    if (log_credits)
      repeat (returned) credit_cycles.push_back(now);
    if (returned > 0 && phase_tracked >= 0 && link_credits > phase_free)
      fail($sformatf("link layer holds %0d credits with %0d lines of the full slot phase free", link_credits, phase_free));
    if (link_credits > CREDIT_POOL)
      fail($sformatf("link layer holds %0d credits, more than the pool", link_credits));
  endfunction

  function automatic void drive_link(longint now);
    next_rx_valid = 0;
    if (link_junk) begin
      next_rx_hdr = {random32(), random32(), random32(), random32()};
      next_rx_sb = random32();
      next_rx_data = {16{random32()}};
    end else begin
      next_rx_hdr = '0;
      next_rx_sb = '0;
      next_rx_data = '0;
    end
    if (link_queue.size() > 0 && rst_n) begin
      mrx_request request = link_queue[0];
      longint arrival = now + 1;
      bit timed = request.send_at != 0;
      bit ready = timed ? request.send_at == arrival : arrival - link_last_send >= request.send_gap;
      if (request.send_parity >= 0 && arrival % 2 != request.send_parity)
        ready = 0;
      if (timed && request.send_at < arrival) begin
        fail($sformatf("header %s missed its cycle %0d", request.describe(), request.send_at));
        void'(link_queue.pop_front());
      end else if (ready && request.no_credit) begin
        next_rx_valid = 1;
        next_rx_hdr = request.hdr;
        next_rx_data = request.data;
        next_rx_sb = request.sb;
        void'(link_queue.pop_front());
      end else if (ready && link_credits > 0) begin
        next_rx_valid = 1;
        next_rx_hdr = request.hdr;
        next_rx_data = request.data;
        next_rx_sb = request.sb;
        link_credits--;
        link_last_send = arrival;
        link_sent++;
        if (phase_tracked >= 0 && request.is_write)
          phase_free--;
        model.add(request, arrival);
        if (arrival > window_start && arrival <= window_start + window_length) begin
          window_requests++;
          if (request.is_write)
            window_lines++;
        end
        void'(link_queue.pop_front());
      end else if (timed && ready)
        fail($sformatf("no credit to send %s at cycle %0d", request.describe(), arrival));
    end
  endfunction

  function automatic void sample_cpl(longint now);
    if (cpl_waiting && (cpl_valid !== 1 || cpl_data !== cpl_held))
      fail($sformatf("completion %032h withdrawn or changed before cpl_ready", cpl_held));
    if (cpl_valid === 1 && cpl_data === watch_word && watch_cycle < 0)
      watch_cycle = now;
    if (cpl_valid === 1 && cpl_ready === 1) begin
      model.observe_cpl(cpl_data, now);
    end
    cpl_waiting = cpl_valid === 1 && cpl_ready !== 1;
    cpl_held = cpl_data;
  endfunction

  function automatic void take_cmd(int port, logic [95:0] word, longint now);
    logic [10:0] id = word[11:1];
    if (word[95:84] !== '0)
      fail($sformatf("port %0d command %024h has reserved bits set", port, word));
    if (word[13:12] !== port[1:0])
      fail($sformatf("port %0d command %024h for an address of port %0d", port, word, word[13:12]));
    if (word[0] === 1) begin
      pull_job job;
      mrx_request request = model.bind_write(port, word);
      if (request == null)
        fail($sformatf("port %0d write command %024h belongs to no request", port, word));
      if (handle_busy[id])
        fail($sformatf("port %0d write command names line %03h, which holds another write", port, id));
      handle_busy[id] = 1;
      commanded_lines.push_back(id);
      job = new(id, request);
      job.ready_cycle = now + pull_delay;
      to_pull[port].push_back(job);
    end else begin
      if (id[10:8] !== 0 || id >= mrx_pkg::TRACKER_DEPTH)
        fail($sformatf("port %0d read command %024h names no tracker entry", port, word));
      else if (entry_busy[id[7:0]])
        fail($sformatf("port %0d read command names entry %0d, which holds another read", port, id));
      entry_busy[id[7:0]] = 1;
      read_commands++;
      acks[port].push_back('{now + random_range(read_ack_min, read_ack_max), 1, id, 0});
    end
    model.observe_cmd(port, word, now);
  endfunction

  function automatic void take_beat(int port, longint now);
    pull_job job;
    if (outstanding[port].size() == 0 || outstanding[port][0].sample >= now) begin
      fail($sformatf("port %0d beat with no pull outstanding", port));
      return;
    end
    job = outstanding[port][0];
    if (job.request != null) begin
      int half = job.beats;
      logic [31:0] mask = job.request.mask[32 * half +: 32];
      logic [255:0] data = job.request.data[256 * half +: 256];
      if (mp_beat_mask[port] !== mask)
        fail($sformatf("port %0d line %03h beat %0d mask %08h, expected %08h for %s", port, job.handle, half, mp_beat_mask[port],
                       mask, job.request.describe()));
      for (int lane = 0; lane < 32; lane++)
        if (mask[lane] && mp_beat_data[port][8 * lane +: 8] !== data[8 * lane +: 8]) begin
          fail($sformatf("port %0d line %03h beat %0d byte %0d is %02h, expected %02h for %s", port, job.handle, half, lane,
                         mp_beat_data[port][8 * lane +: 8], data[8 * lane +: 8], job.request.describe()));
          break;
        end
    end
    job.beats++;
    if (job.beats == 1) begin
      int latency = int'(now - job.sample);
      job.first_beat = now;
      if (job.uncontended) begin
        if (latency != 6)
          fail($sformatf("port %0d uncontended pull of line %03h gave its first beat after %0d cycles, not 6", port,
                         job.handle, latency));
        if (latency > pull_latency_max)
          pull_latency_max = latency;
        latency_seen[port][job.handle[10:8]] = 1;
      end
      if (job.expect_first != 0 && now != job.expect_first)
        fail($sformatf("port %0d pull of line %03h gave its first beat in cycle %0d, expected %0d", port, job.handle, now,
                       job.expect_first));
      return;
    end
    if (job.uncontended && now != job.first_beat + 1)
      fail($sformatf("port %0d uncontended pull of line %03h gave its second beat %0d cycles after the first", port,
                     job.handle, now - job.first_beat));
    void'(outstanding[port].pop_front());
    last_pull_done = now;
    if (job.request != null) begin
      lines_pulled++;
      job.request.pulled = 1;
      acks[port].push_back('{now + random_range(write_ack_min, write_ack_max), 0, job.handle, 0});
    end
  endfunction

  function automatic void sample_port(int port, longint now);
    if (cmd_waiting[port] && (mp_cmd_valid[port] !== 1 || mp_cmd[port] !== cmd_held[port]))
      fail($sformatf("port %0d command %024h withdrawn or changed before cmd_ready", port, cmd_held[port]));
    if (mp_cmd_valid[port] === 1 && mp_cmd_ready[port] === 1)
      take_cmd(port, mp_cmd[port], now);
    cmd_waiting[port] = mp_cmd_valid[port] === 1 && mp_cmd_ready[port] !== 1;
    cmd_held[port] = mp_cmd[port];
    if (mp_beat_valid[port] === 1)
      take_beat(port, now);
  endfunction

  // a pull sampled now is uncontended when no other pull is outstanding
  function automatic void mark_uncontended(longint now);
    int busy = 0;
    for (int port = 0; port < 4; port++)
      busy += outstanding[port].size();
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < outstanding[port].size(); slot++)
        if (outstanding[port][slot].sample == now)
          outstanding[port][slot].uncontended = busy == 1 && last_pull_done < now;
  endfunction

  function automatic bit pull_allowed(int port, longint arrival);
    return arrival - last_pull[port] >= pull_gap[port] && outstanding[port].size() < PULL_LIMIT;
  endfunction

  function automatic void issue_pull(int port, pull_job job, longint arrival);
    if (job.ignored && arrival - last_pull[port] >= 2 && outstanding[port].size() < 8)
      fail($sformatf("port %0d pull of line %03h meant to break the pull rules keeps them", port, job.handle));
    next_pull_valid[port] = 1;
    next_pull_handle[port] = job.handle;
    job.sample = arrival;
    if (!job.ignored) begin
      last_pull[port] = arrival;
      outstanding[port].push_back(job);
    end
  endfunction

  function automatic void drive_port(int port, longint now);
    longint arrival = now + 1;
    next_cmd_ready[port] = chance(cmd_ready_percent[port]);
    next_pull_valid[port] = 0;
    next_pull_handle[port] = '0;
    if (manual_pulls[port].size() > 0) begin
      pull_job job = manual_pulls[port][0];
      if (job.at_cycle != 0 && job.at_cycle < arrival) begin
        fail($sformatf("port %0d pull of line %03h missed its cycle", port, job.handle));
        void'(manual_pulls[port].pop_front());
      end else if (job.at_cycle == arrival || (job.at_cycle == 0 && pull_allowed(port, arrival))) begin
        issue_pull(port, job, arrival);
        void'(manual_pulls[port].pop_front());
      end
    end else if (!hold_pulls[port] && to_pull[port].size() > 0 && to_pull[port][0].ready_cycle <= arrival
                 && pull_allowed(port, arrival)) begin
      issue_pull(port, to_pull[port][0], arrival);
      void'(to_pull[port].pop_front());
    end
    next_ack_valid[port] = 0;
    next_ack_read[port] = 0;
    next_ack_id[port] = '0;
    for (int slot = 0; slot < acks[port].size(); slot++) begin
      ack_t ack = acks[port][slot];
      if (ack.due <= arrival && (ack.forced || !(ack.read ? hold_read_acks : hold_write_acks))) begin
        next_ack_valid[port] = 1;
        next_ack_read[port] = ack.read;
        next_ack_id[port] = ack.id;
        if (ack.read)
          entry_busy[ack.id[7:0]] = 0;
        if (!ack.read) begin
          if (phase_tracked >= 0 && handle_busy[ack.id] && ack.id[8] == phase_tracked[0])
            phase_free++;
          handle_busy[ack.id] = 0;
          ack_cycle[ack.id] = arrival;
        end
        acks[port].delete(slot);
        break;
      end
    end
  endfunction

  function automatic void sample_axi(longint now);
    longint edge_number = ctl_cycle;
    bit core_hold = now >= core_fall + CORE_RESET_LATENCY && (core_rise < 0 || now <= core_rise + 3);
    if (started && ctl_active(edge_number) && ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})))
      fail("unknown AXI ready or valid");
    if (ctl_quiet(edge_number) && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== '0)
      fail("AXI slave raises a ready or a response during the control reset");
    if (core_hold && {s_axi_awready, s_axi_wready, s_axi_arready} !== '0)
      fail("AXI slave raises a ready during the core reset");
    if (ctl_active(edge_number) && s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (ctl_active(edge_number) && axi_b_waiting && (s_axi_bvalid !== 1 || s_axi_bresp !== axi_b_held))
      fail("write response withdrawn or changed before bready");
    if (ctl_active(edge_number) && axi_r_waiting && (s_axi_rvalid !== 1 || {s_axi_rresp, s_axi_rdata} !== axi_r_held))
      fail("read response withdrawn or changed before rready");
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1 && s_axi_wready === 1)
      axi_w_accept = now;
    if (s_axi_arvalid && s_axi_arready === 1)
      axi_r_accept = now;
    if (s_axi_bvalid === 1 && !axi_b_last)
      axi_b_rise = now;
    if (s_axi_rvalid === 1 && !axi_r_last)
      axi_r_rise = now;
    axi_b_waiting = ctl_active(edge_number) && s_axi_bvalid === 1 && s_axi_bready !== 1;
    axi_r_waiting = ctl_active(edge_number) && s_axi_rvalid === 1 && s_axi_rready !== 1;
    axi_b_last = s_axi_bvalid === 1 && s_axi_bready !== 1;
    axi_r_last = s_axi_rvalid === 1 && s_axi_rready !== 1;
    axi_b_held = s_axi_bresp;
    axi_r_held = {s_axi_rresp, s_axi_rdata};
  endfunction

  always @(posedge clk) begin
    longint now;
    cycle = cycle + 1;
    now = cycle;
    if (now - test_start > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (ctl_clk) begin
      ctl_cycle = ctl_cycle + 1;
      sample_axi(now);
    end
    if (core_quiet(now))
      check_core_quiet();
    if (core_active(now)) begin
      check_known();
      sample_link(now);
      sample_cpl(now);
      for (int port = 0; port < 4; port++)
        sample_port(port, now);
      mark_uncontended(now);
    end
    drive_link(now);
    next_cpl_ready = chance(cpl_ready_percent);
    for (int port = 0; port < 4; port++)
      drive_port(port, now);
    rx_valid <= next_rx_valid;
    rx_hdr <= next_rx_hdr;
    rx_data <= next_rx_data;
    rx_sb <= next_rx_sb;
    cpl_ready <= next_cpl_ready;
    mp_cmd_ready <= next_cmd_ready;
    mp_pull_valid <= next_pull_valid;
    mp_ack_valid <= next_ack_valid;
    mp_ack_read <= next_ack_read;
    for (int port = 0; port < 4; port++) begin
      mp_pull_handle[port] <= next_pull_handle[port];
      mp_ack_id[port] <= next_ack_id[port];
    end
  end

  // waiting
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (link_queue.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link layer could not send %0d headers in %0d cycles", link_queue.size(), limit));
        link_queue.delete();
      end
    end
  endtask

  function automatic bit ports_idle();
    if (cpl_valid === 1 || mp_cmd_valid !== '0 || mp_beat_valid !== '0)
      return 0;
    for (int port = 0; port < 4; port++) begin
      if (manual_pulls[port].size() > 0 || outstanding[port].size() > 0)
        return 0;
      if (!hold_pulls[port] && to_pull[port].size() > 0)
        return 0;
      for (int slot = 0; slot < acks[port].size(); slot++)
        if (acks[port][slot].forced || !(acks[port][slot].read ? hold_read_acks : hold_write_acks))
          return 0;
    end
    return 1;
  endfunction

  // waits until the block and the models have nothing left to do, then
  // settles every request whose outcome the completions left open.
  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    int still = 0;
    wait_sent(limit);
    while (still < 48) begin
      @(negedge clk);
      if (ports_idle() && link_queue.size() == 0 && cycle - link_last_send > 8)
        still++;
      else
        still = 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("block not quiet after %0d cycles", limit));
        break;
      end
    end
    model.drain();
  endtask

  task automatic wait_pool(int limit = 1000);
    int waited = 0;
    while (expect_pool) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("credit pool not returned after the core reset");
        expect_pool = 0;
      end
    end
  endtask

  // waits until no credit has come back for a while, and says whether
  // credits stopped within the limit.
  task automatic wait_credits_stop(int quiet_cycles, int limit);
    int waited = 0;
    while (cycle - last_credit_cycle < quiet_cycles) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("credits did not stop within %0d cycles", limit));
        break;
      end
    end
  endtask

  // resets
  task automatic reset_bench_models();
    link_queue.delete();
    link_credits = 0;
    link_last_send = -10;
    expect_pool = 1;
    cpl_waiting = 0;
    for (int port = 0; port < 4; port++) begin
      to_pull[port].delete();
      manual_pulls[port].delete();
      outstanding[port].delete();
      acks[port].delete();
      cmd_waiting[port] = 0;
      last_pull[port] = -10;
    end
    for (int handle = 0; handle < 2048; handle++)
      handle_busy[handle] = 0;
    for (int entry = 0; entry < 256; entry++)
      entry_busy[entry] = 0;
  endtask

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 0;
    core_fall = cycle;
    core_rise = -1;
    reset_bench_models();
    model.core_reset();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n = 1;
    core_rise = cycle;
  endtask

  task automatic ctl_reset_begin();
    @(negedge clk);
    ctl_rst_n = 0;
    ctl_fall = ctl_cycle;
    ctl_rise = -1;
    axi_abandon = 1;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endtask

  // both domains reset between two tests of one run, with the bench's own settings back at their defaults
  task automatic restart();
    ctl_reset_begin();
    core_reset_begin();
    link_junk = 0;
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++) begin
      cmd_ready_percent[port] = 100;
      hold_pulls[port] = 0;
      pull_gap[port] = 2;
    end
    pull_delay = 1;
    write_ack_min = 4;
    write_ack_max = 40;
    read_ack_min = 150;
    read_ack_max = 170;
    hold_write_acks = 0;
    hold_read_acks = 0;
    phase_tracked = -1;
    log_credits = 0;
    started = 0;
  endtask

  task automatic ctl_reset_end();
    @(negedge clk);
    ctl_rst_n = 1;
    ctl_rise = ctl_cycle;
  endtask

  // control master. Inputs change only at falling edges of clk, because a
  // process woken by a clock edge could otherwise change an input that the
  // block samples at that same edge.
  task automatic axi_access(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp, output logic [31:0] rdata, output bit answered,
                            input int accept_limit = 64);
    int waited = 0;
    bit accepted = 0;
    answered = 0;
    resp = 2'b11;
    rdata = '0;
    @(negedge clk);
    axi_abandon = 0;
    if (write) begin
      s_axi_awvalid = 1;
      s_axi_awaddr = addr;
      s_axi_wvalid = 1;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
    end else begin
      s_axi_arvalid = 1;
      s_axi_araddr = addr;
    end
    while (!accepted) begin
      @(posedge ctl_clk);
      if (axi_abandon)
        return;
      accepted = write ? s_axi_awready === 1 && s_axi_wready === 1 : s_axi_arready === 1;
      waited++;
      if (!accepted && waited > accept_limit) begin
        fail($sformatf("AXI %s of %03h not accepted in %0d ctl_clk cycles", write ? "write" : "read", addr, accept_limit));
        accepted = 1;
      end
    end
    @(negedge clk);
    if (write) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
    end else
      s_axi_arvalid = 0;
    if (waited > accept_limit)
      return;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axi_abandon)
        return;
      waited++;
      if (write && s_axi_bvalid === 1 && s_axi_bready === 1) begin
        resp = s_axi_bresp;
        break;
      end
      if (!write && s_axi_rvalid === 1 && s_axi_rready === 1) begin
        resp = s_axi_rresp;
        rdata = s_axi_rdata;
        break;
      end
      if (waited > 8 && s_axi_bready === 1 && s_axi_rready === 1) begin
        fail($sformatf("AXI %s of %03h not answered within 8 ctl_clk cycles", write ? "write" : "read", addr));
        return;
      end
    end
    answered = 1;
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    logic [31:0] unused;
    bit answered;
    axi_access(1, addr, data, strb, resp, unused, answered);
    if (!answered || resp !== 2'b00)
      fail($sformatf("AXI write of %03h answered %0d with %b", addr, answered, resp));
    model.csr_write(addr, data, strb);
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    axi_access(0, addr, '0, '0, resp, data, answered);
    if (!answered || resp !== 2'b00)
      fail($sformatf("AXI read of %03h answered %0d with %b", addr, answered, resp));
  endtask

  // reads a register and compares it with the model
  task automatic csr_check(logic [11:0] addr);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] care;
    logic [31:0] high;
    csr_read(addr, data);
    model.csr_expect(addr, value, care, high);
    if ((data & care) < (value & care) || (data & care) > (high & care) || $isunknown(data & care))
      fail($sformatf("register %03h reads %08h, expected %08h to %08h under %08h", addr, data, value, high, care));
  endtask

  task automatic check_counters();
    for (int counter = 0; counter < COUNTERS; counter++)
      csr_check(12'h010 + 12'(4 * counter));
  endtask

  task automatic clear_counters();
    for (int counter = 0; counter < COUNTERS; counter++)
      csr_write(12'h010 + 12'(4 * counter), '0);
  endtask

  task automatic check_status_idle();
    logic [31:0] status;
    csr_read(12'h004, status);
    if (status[0] !== 1 || status[12:8] !== 0 || status[23:16] !== 0)
      fail($sformatf("STATUS %08h when idle, expected ready with no header queued and no entry in use", status));
  endtask

  task automatic set_range(int range, logic [39:0] base, logic [39:0] limit, bit enable);
    csr_write(12'h100 + 12'(16 * range), base[31:0]);
    csr_write(12'h104 + 12'(16 * range), {enable, 23'h0, base[39:32]});
    csr_write(12'h108 + 12'(16 * range), limit[31:0]);
    csr_write(12'h10C + 12'(16 * range), {24'h0, limit[39:32]});
  endtask

  task automatic open_all(logic [15:0] ld_enable);
    csr_write(12'h008, {16'h0, ld_enable});
    set_range(0, '0, '1, 1);
  endtask

  // releases both resets, waits for the pool and opens the address space; a
  // second call in one test starts from the idle block instead
  task automatic start(logic [15:0] ld_enable = 16'hFFFF);
    if (started) begin
      wait_quiet();
      open_all(ld_enable);
      return;
    end
    cycles(10);
    rst_n = 1;
    ctl_rst_n = 1;
    core_rise = cycle;
    ctl_rise = ctl_cycle;
    started = 1;
    wait_pool();
    open_all(ld_enable);
  endtask

  function automatic void expect_outcome(mrx_request request, outcome_t first, outcome_t second = OUTCOME_ERROR,
                                         bit either = 0);
    if (!request.resolved)
      fail($sformatf("%s never resolved", request.describe()));
    else if (!(request.outcome == first || (either && request.outcome == second)))
      fail($sformatf("%s was %s, expected %s%s", request.describe(), outcome_name(request.outcome), outcome_name(first),
                     either ? {" or ", outcome_name(second)} : ""));
  endfunction

  // write commands held back from their pulls, by port and bank
  function automatic int held_in_bank(int port, int bank);
    int count = 0;
    for (int slot = 0; slot < to_pull[port].size(); slot++)
      count += to_pull[port][slot].handle[10:8] == bank;
    return count;
  endfunction

  function automatic int fewest_held();
    int fewest = 1 << 30;
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 8; bank++)
        if (held_in_bank(port, bank) < fewest)
          fewest = held_in_bank(port, bank);
    return fewest;
  endfunction

  // a bank in which every port holds at least count lines, the far banks first
  function automatic int common_bank(int count);
    int order[8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    foreach (order[slot]) begin
      bit enough = 1;
      for (int port = 0; port < 4; port++)
        if (held_in_bank(port, order[slot]) < count)
          enough = 0;
      if (enough)
        return order[slot];
    end
    return -1;
  endfunction

  // a bank of the phase given, other than avoid, in which the port holds a line
  function automatic int held_bank(int port, int phase, int avoid = -1);
    for (int bank = phase; bank < 8; bank += 2)
      if (bank != avoid && held_in_bank(port, bank) > 0)
        return bank;
    return -1;
  endfunction

  function automatic pull_job take_held(int port, int bank);
    for (int slot = 0; slot < to_pull[port].size(); slot++)
      if (to_pull[port][slot].handle[10:8] == bank) begin
        pull_job job = to_pull[port][slot];
        to_pull[port].delete(slot);
        return job;
      end
    fail($sformatf("port %0d holds no line in bank %0d for a directed pull", port, bank));
    return null;
  endfunction

  // the block alone chooses the bank of each line, so writes are sent to
  // random ports in random slot phases, and their pulls held back until
  // every port holds enough lines in every bank.
  task automatic gather_lines(int per_bank, int per_common, int limit);
    int sent = 0;
    for (int port = 0; port < 4; port++)
      hold_pulls[port] = 1;
    while (sent < limit && (fewest_held() < per_bank || common_bank(per_common) < 0)) begin
      for (int number = 0; number < 64; number++) begin
        mrx_request request = make_write(4'h0, fresh_tag(), port_addr(random_range(0, 3)));
        request.send_parity = random_range(0, 1);
        send(request, random_range(1, 3));
      end
      sent += 64;
      wait_sent();
      cycles(24);
    end
    if (fewest_held() < per_bank || common_bank(per_common) < 0)
      fail($sformatf("after %0d writes the lines held do not cover every port and bank", sent));
  endtask

  // lets one withheld read acknowledge of the port go, and says whether there was one
  function automatic bit release_read(int port);
    for (int slot = 0; slot < acks[port].size(); slot++)
      if (acks[port][slot].read && !acks[port][slot].forced) begin
        acks[port][slot].forced = 1;
        acks[port][slot].due = cycle;
        return 1;
      end
    return 0;
  endfunction

  // Lets the withheld write acknowledges go, on all four ports in one cycle
  // where it can, with lines of one row of 16 together.
  task automatic release_writes_by_row();
    forever begin
      int row = -1;
      for (int port = 0; port < 4 && row < 0; port++)
        for (int slot = 0; slot < acks[port].size(); slot++)
          if (!acks[port][slot].read && !acks[port][slot].forced) begin
            row = acks[port][slot].id[10:4];
            break;
          end
      if (row < 0)
        break;
      for (int port = 0; port < 4; port++)
        for (int slot = 0; slot < acks[port].size(); slot++)
          if (!acks[port][slot].read && !acks[port][slot].forced && acks[port][slot].id[10:4] == row) begin
            acks[port][slot].forced = 1;
            acks[port][slot].due = cycle;
            break;
          end
      cycles(1);
    end
  endtask

  task automatic release_pulls();
    for (int port = 0; port < 4; port++)
      hold_pulls[port] = 0;
  endtask

  task automatic manual_pull(int port, pull_job job, longint at_cycle = 0, longint expect_first = 0);
    if (job == null)
      return;
    job.at_cycle = at_cycle;
    job.expect_first = expect_first;
    manual_pulls[port].push_back(job);
  endtask

  task automatic wait_pulls_done(int limit = 200);
    int waited = 0;
    bit busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = 0;
      for (int port = 0; port < 4; port++)
        if (manual_pulls[port].size() > 0 || outstanding[port].size() > 0)
          busy = 1;
      waited++;
      if (waited > limit) begin
        fail("pulls still outstanding");
        break;
      end
    end
  endtask

  // Makes every counter count. Leaves LD-ID 15 disabled and range 0 over the
  // lower half of the address space.
  task automatic touch_every_counter();
    mrx_request first;
    mrx_request second;
    csr_write(12'h008, 32'h0000_7FFF);
    set_range(0, '0, 40'h7F_FFFF_FFFF, 1);
    send(make_request(4'hF, 4'h1, fresh_tag(), lower_addr(0)));
    send(make_write(4'hF, fresh_tag(), lower_addr(1)));
    send(make_request(4'h2, 4'h1, fresh_tag(), lower_addr(2), '1, 1));
    send(make_read(4'h1, fresh_tag(), 40'hF0_0000_0000));
    first = make_write(4'h2, tag_for_index(4'h2, 6'h21, 10'h0F1), lower_addr(3));
    send(first);
    send(make_retry(first), 1);
    wait_quiet();
    send(make_retry(first));
    wait_quiet();
    second = make_write(4'h2, tag_for_index(4'h2, 6'h22, 10'h0F1), lower_addr(0));
    send(second);
    wait_quiet();
    send(make_retry(first));
    csr_write(12'h00C, 32'h0001_0009);
    first = make_write(4'h3, fresh_tag(), lower_addr(1));
    send(first);
    wait_quiet();
    send(make_retry(first));
    first = with_seq(make_write(4'h3, fresh_tag(), lower_addr(2)), skip_seq());
    first.sb[0] = 1;
    first.replay = 1;
    send(first);
    wait_quiet();
    for (int counter = 0; counter < COUNTERS; counter++)
      if (model.count_low[counter] == 0)
        fail($sformatf("counter %0d did not count", counter));
  endtask

  // replay counterexamples, each from a core reset with LD-ID 0 and lines 0x100 to 0x1FF open
  task automatic counterexample_start(output longint base);
    core_reset_begin();
    cycles(4);
    core_reset_end();
    wait_pool();
    csr_write(12'h008, 32'h1);
    set_range(0, 40'h100, 40'h1FF, 1);
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++) begin
      cmd_ready_percent[port] = 100;
      hold_pulls[port] = 0;
    end
    next_seq = '0;
    cycles(2);
    base = cycle + 4;
  endtask

  function automatic mrx_request case_write(logic [15:0] tag, logic [39:0] addr, bit replay, logic [11:0] seq, longint at,
                                            bit poison = 0);
    mrx_request request = with_seq(make_write(4'h0, tag, addr), seq);
    request.sb[0] = replay;
    request.replay = replay;
    request.sb[1] = poison;
    request.poison = poison;
    request.send_at = at;
    return request;
  endfunction

  // the same header and line again with replay set and poison clear, sent at the cycle given
  function automatic mrx_request case_retry(mrx_request original, longint at);
    mrx_request again = original.copy();
    again.sb[0] = 1;
    again.replay = 1;
    again.sb[1] = 0;
    again.poison = 0;
    again.send_at = at;
    return again;
  endfunction

  function automatic void expect_dropped(string label, mrx_request request);
    if (!request.resolved || request.outcome != OUTCOME_DROP || request.commanded)
      fail($sformatf("%s: %s was %s%s, expected dropped with no completion and no media write", label, request.describe(),
                     request.resolved ? outcome_name(request.outcome) : "never resolved",
                     request.commanded ? " with a write command" : ""));
  endfunction

  // write commands of one sequence number among the headers of a case
  function automatic void expect_media_writes(string label, mrx_request sent[$], logic [11:0] seq, int count);
    int found = 0;
    foreach (sent[slot])
      if (sent[slot].seq == seq && sent[slot].commanded)
        found++;
    if (found != count)
      fail($sformatf("%s: seq %0d written to the media %0d times, expected %0d", label, seq, found, count));
  endfunction

  // the host may reuse a tag only once the completion of its last write is taken
  function automatic void expect_taken_before(string label, mrx_request request, longint at);
    if (!request.cpl_seen || request.cpl_cycle >= at)
      fail($sformatf("%s: completion of %s %s, the case reuses its tag in cycle %0d", label, request.describe(),
                     request.cpl_seen ? $sformatf("taken in cycle %0d", request.cpl_cycle) : "never taken", at));
  endfunction

  task automatic expect_counter(int counter, int unsigned low, int unsigned high = 0);
    logic [31:0] data;
    csr_read(12'h010 + 12'(4 * counter), data);
    if (data[15:0] < low || data[15:0] > (high == 0 ? low : high))
      fail($sformatf("counter %03h reads %0d, the case expects %0d%s", 12'h010 + 12'(4 * counter), data[15:0], low,
                     high == 0 ? "" : " or more"));
  endtask

  task automatic expect_cpl_cycle(mrx_request request, longint at);
    if (!request.cpl_seen || request.cpl_cycle != at)
      fail($sformatf("Cmp of %s taken in cycle %0d, the pipeline gives it in cycle %0d", request.describe(), request.cpl_cycle, at));
  endtask

  task automatic counterexample_sequence_table();
    longint base;
    mrx_request first;
    mrx_request again;
    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    again = case_write(16'h0400, 40'h100, 1, 1, base + 1);
    send(first);
    send(again);
    wait_quiet();
    expect_outcome(first, OUTCOME_NEW_WRITE);
    expect_outcome(again, OUTCOME_NEW_WRITE);
    expect_counter(COUNT_UNSEEN, 1);
    check_counters();

    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    again = case_write(16'h0001, 40'h100, 1, 1, base + 8);
    send(first);
    send(again);
    wait_quiet();
    expect_cpl_cycle(first, base + 6);
    expect_outcome(first, OUTCOME_NEW_WRITE);
    expect_outcome(again, OUTCOME_NEW_WRITE);
    expect_counter(COUNT_UNSEEN, 1);
    check_counters();
  endtask

  task automatic counterexample_tag_reuse();
    longint base;
    mrx_request first;
    mrx_request second;
    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    second = case_write(16'h0001, 40'h101, 0, 1, base + 7);
    send(first);
    send(second);
    wait_quiet();
    expect_cpl_cycle(first, base + 6);
    expect_outcome(first, OUTCOME_NEW_WRITE);
    expect_outcome(second, OUTCOME_NEW_WRITE);
    expect_counter(COUNT_DUP_DROP, 0);
    check_counters();
  endtask

  task automatic counterexample_pending_search();
    longint base;
    mrx_request first;
    mrx_request early;
    mrx_request late;
    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    early = case_write(16'h0001, 40'h100, 1, 0, base + 3);
    late = case_write(16'h0001, 40'h100, 1, 0, base + 4);
    send(first);
    send(early);
    send(late);
    wait_quiet();
    expect_outcome(first, OUTCOME_NEW_WRITE);
    expect_outcome(early, OUTCOME_DROP);
    expect_outcome(late, OUTCOME_REPLAYED);
    expect_counter(COUNT_DUP_DROP, 1);
    expect_counter(COUNT_REPLAYED, 1);
    check_counters();
    counterexample_pending_erase();
  endtask

  // The insert of tag 0400 waits in the pending buffer behind two lookups
  // while the failed write of tag 0001 looks up the same index, so its erase
  // must follow the pending word, not the array word of its own key. The
  // replay from cycle 6 searches the pending buffer in cycle 8 and finds the
  // word of tag 0400 there too, so it is refused.
  task automatic counterexample_pending_erase();
    string label = "pending buffer search for an erase";
    longint base;
    mrx_request sent[$];
    mrx_request again;
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base));
    sent.push_back(case_write(16'h0400, 40'h100, 0, 1, base + 2));
    sent.push_back(case_retry(sent[0], base + 5));
    sent.push_back(case_retry(sent[0], base + 6));
    sent.push_back(case_write(16'h0001, 40'h100, 0, 2, base + 7, 1));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_cpl_cycle(sent[0], base + 6);
    expect_ports(label, sent[0], 4'h1, 4'h0, 1);
    expect_ports(label, sent[1], 4'h1, 4'h0, 1);
    expect_ports(label, sent[2], 4'h2, 4'h0, 0);
    expect_ports(label, sent[3], 4'h3, 4'h5, 0);
    expect_ports(label, sent[4], 4'h3, 4'h3, 0);
    again = make_retry(sent[1]);
    sent.push_back(again);
    send(again);
    wait_quiet();
    expect_ports(label, again, 4'h2, 4'h0, 0);
    expect_media_writes(label, sent, 0, 1);
    expect_media_writes(label, sent, 1, 1);
    expect_counter(COUNT_REPLAYED, 2);
    expect_counter(COUNT_ERR_REPLAY, 1);
    check_counters();
  endtask

  // Tags 0001 and 0400 share index 1 on macro 1, and poisoned first copies
  // of tags on that macro look up in the cycles of their inserts, so both
  // completions wait in the pending buffer when the replay of 0400 searches
  // it. The replay must find the younger word, 0400's. With a completion of
  // tag 0005 ahead of them, which leaves the buffer in the cycle of 0400's
  // insert, 0400 takes the lower slot, below the older word of 0001.
  task automatic pending_youngest(bit below);
    string label = $sformatf("two completions of one index pending, the younger in the %s slot", below ? "lower" : "upper");
    longint base;
    mrx_request sent[$];
    mrx_request first;
    mrx_request second;
    mrx_request again;
    int shift = below;
    counterexample_start(base);
    if (below)
      sent.push_back(case_write(16'h0005, 40'h104, 0, 0, base));
    first = case_write(16'h0001, 40'h100, 0, 12'(shift), base + shift);
    second = case_write(16'h0400, 40'h101, 0, 12'(shift + 1), base + shift + 1);
    sent.push_back(first);
    sent.push_back(second);
    sent.push_back(case_write(16'h0009, 40'h102, 0, 12'(shift + 2), base + 3, 1));
    sent.push_back(case_write(16'h000D, 40'h103, 0, 12'(shift + 3), base + 4, 1));
    again = case_retry(second, base + shift + 5);
    sent.push_back(again);
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_ports(label, first, 4'h1, 4'h0, 1);
    expect_ports(label, second, 4'h1, 4'h0, 1);
    expect_ports(label, again, 4'h2, 4'h0, 0);
    again = make_retry(first);
    sent.push_back(again);
    send(again);
    wait_quiet();
    expect_ports(label, again, 4'h3, 4'h5, 0);
    again = make_retry(second);
    sent.push_back(again);
    send(again);
    wait_quiet();
    expect_ports(label, again, 4'h2, 4'h0, 0);
    expect_media_writes(label, sent, 12'(shift + 1), 1);
    expect_counter(COUNT_REPLAYED, 2);
    expect_counter(COUNT_ERR_REPLAY, 1);
    check_counters();
  endtask

  task automatic counterexample_match_targets();
    longint base;
    mrx_request first;
    mrx_request again;
    mrx_request second;
    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    again = case_write(16'h0001, 40'h100, 1, 0, base + 6);
    second = case_write(16'h0001, 40'h100, 0, 1, base + 7);
    send(first);
    send(again);
    send(second);
    wait_quiet();
    expect_cpl_cycle(first, base + 6);
    expect_outcome(first, OUTCOME_NEW_WRITE);
    expect_outcome(again, OUTCOME_REPLAYED);
    expect_outcome(second, OUTCOME_NEW_WRITE);
    expect_counter(COUNT_DUP_DROP, 0);
    check_counters();
  endtask

  task automatic counterexample_reset_tables();
    longint base;
    mrx_request first;
    mrx_request second;
    mrx_request again_second;
    mrx_request again_first;
    counterexample_start(base);
    first = case_write(16'h0001, 40'h100, 0, 0, base);
    second = case_write(16'h0400, 40'h100, 0, 1, base + 1);
    send(first);
    send(second);
    while (cycle < base + 2)
      cycles(1);
    core_reset_begin();
    cycles(3);
    core_reset_end();
    again_second = case_write(16'h0400, 40'h100, 1, 1, 0);
    again_first = case_write(16'h0001, 40'h100, 1, 0, 0);
    send(again_second);
    send(again_first, 1);
    csr_write(12'h008, 32'h1);
    set_range(0, 40'h100, 40'h1FF, 1);
    if (!expect_pool)
      fail("pool returned before the registers were written in the cache clear");
    wait_pool();
    wait_quiet();
    expect_outcome(again_second, OUTCOME_NEW_WRITE);
    expect_outcome(again_first, OUTCOME_NEW_WRITE);
    if (again_first.arrival != again_second.arrival + 1 || again_second.arrival != pool_cycle + 1)
      fail("the replays after the reset did not follow the pool in consecutive cycles");
    expect_counter(COUNT_UNSEEN, 2);
    check_counters();
  endtask

  // Three new writes, five replays whose first copies were lost and three
  // replays of the new writes, one per cycle, every key on macro 0.
  task automatic counterexample_dequeue_rule();
    longint base;
    mrx_request sent[$];
    int executed[8];
    counterexample_start(base);
    for (int seq = 0; seq < 8; seq++)
      sent.push_back(case_write(16'(4 * (seq + 1)), 40'h100 + 40'(seq), seq >= 3, 12'(seq), base + seq));
    for (int seq = 0; seq < 3; seq++)
      sent.push_back(case_retry(sent[seq], base + 8 + seq));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    for (int seq = 0; seq < 8; seq++)
      expect_outcome(sent[seq], OUTCOME_NEW_WRITE);
    for (int slot = 8; slot < 11; slot++)
      expect_outcome(sent[slot], OUTCOME_REPLAYED);
    for (int seq = 0; seq < 8; seq++) begin
      mrx_request again = case_retry(sent[seq], 0);
      sent.push_back(again);
      send(again, 1);
    end
    wait_quiet();
    for (int slot = 11; slot < 19; slot++)
      expect_outcome(sent[slot], OUTCOME_REPLAYED);
    for (int seq = 0; seq < 8; seq++)
      executed[seq] = 0;
    foreach (sent[slot])
      if (sent[slot].outcome == OUTCOME_NEW_WRITE)
        executed[sent[slot].seq]++;
    foreach (executed[seq])
      if (executed[seq] != 1)
        fail($sformatf("seq %0d written to the media %0d times", seq, executed[seq]));
    expect_counter(COUNT_UNSEEN, 5);
    expect_counter(COUNT_REPLAYED, 11, 16'hFFFF);
    check_counters();
    dequeue_failed_retries();
  endtask

  // Replays whose number was received look up the cache and those above do
  // not, so this stream takes both from every header: eleven failed first
  // copies on macro 0, then their clean retries in consecutive cycles, each
  // of which looks up in its cycle 2 and inserts in its cycle 5, so that
  // every insert meets the lookup of the retry three behind it.
  task automatic dequeue_failed_retries();
    string label = "dequeue rule, retries of failed first copies";
    longint base;
    mrx_request failed[$];
    mrx_request sent[$];
    counterexample_start(base);
    for (int seq = 0; seq < 11; seq++) begin
      failed.push_back(case_write(16'(4 * (seq + 1)), 40'h100 + 40'(seq), 0, 12'(seq), base + seq, 1));
      send(failed[seq]);
    end
    foreach (failed[seq]) begin
      mrx_request again = case_retry(failed[seq], 0);
      sent.push_back(again);
      send(again);
    end
    wait_quiet();
    foreach (failed[seq]) begin
      expect_ports(label, failed[seq], 4'h3, 4'h3, 0);
      expect_ports(label, sent[seq], 4'h1, 4'h0, 1);
    end
    foreach (failed[seq]) begin
      mrx_request again = case_retry(failed[seq], 0);
      sent.push_back(again);
      send(again, 1);
    end
    wait_quiet();
    for (int slot = 11; slot < 22; slot++)
      expect_ports(label, sent[slot], 4'h2, 4'h0, 0);
    foreach (failed[seq])
      expect_media_writes(label, sent, 12'(seq), 1);
    check_counters();
  endtask

  // runs
  task automatic test_workload();
    int window = 3000;
    int warmup = 300;
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    start(16'h000F);
    for (int number = 0; number < warmup + window + 200; number++) begin
      logic [15:0] tag;
      logic [3:0] ld_id;
      if (number >= warmup && number < warmup + window / 2) begin
        ld_id = 4'h1;
        tag = 16'(number - warmup);
      end else begin
        ld_id = 4'(2 + number % 2);
        tag = fresh_tag();
      end
      send(chance(20) ? make_partial(ld_id, tag, port_addr(number % 4)) : make_write(ld_id, tag, port_addr(number % 4)));
    end
    while (link_sent < warmup)
      cycles(1);
    window_start = cycle + 1;
    window_length = window;
    busy_start = $realtime;
    cycles(window);
    busy_end = $realtime;
    wait_quiet();
    check_counters();
    check_status_idle();
    $display("FIGURE requests_per_kcycle %0d", window_requests * 1000 / window);
    $display("FIGURE lines_per_kcycle %0d", window_lines * 1000 / window);
    $display("sustained window: %0d requests and %0d lines in %0d cycles, %0d lines pulled in the run", window_requests,
             window_lines, window, lines_pulled);
    cycles(20);
    idle_start = $realtime;
    cycles(2000);
    idle_end = $realtime;
    if (link_credits != CREDIT_POOL)
      fail($sformatf("link layer holds %0d credits when idle, not the pool", link_credits));
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);
  endtask

  // A stream of writes against credits in which the given share of the
  // headers, at random places, are retries of writes sent 40 to 400 headers
  // earlier, long completed, so that each gets a replayed Cmp. Retries at
  // even spacing would hide a dequeue rule that needs gaps, since a retry
  // every fourth header always finds one. Each new write takes the next
  // cache index, so that no retry finds its index overwritten.
  task automatic retry_stream(int percent);
    int window = 3000;
    int warmup = 300;
    int sent_before = link_sent;
    int next_index = 0;
    int missed = 0;
    mrx_request recent[$];
    int recent_position[$];
    mrx_request written[$];
    mrx_request retries[$];
    for (int number = 0; number < warmup + window + 200; number++) begin
      mrx_request request;
      int eligible = 0;
      while (recent.size() > 0 && recent_position[0] < number - 400) begin
        void'(recent.pop_front());
        void'(recent_position.pop_front());
      end
      while (eligible < recent.size() && recent_position[eligible] <= number - 40)
        eligible++;
      if (chance(percent) && eligible > 0) begin
        request = make_retry(recent[random_range(0, eligible - 1)]);
        retries.push_back(request);
      end else begin
        logic [3:0] ld_id = 4'(random_range(0, 3));
        logic [15:0] tag = tag_for_index(ld_id, 6'(random32()), 10'(next_index));
        logic [39:0] addr = port_addr(random_range(0, 3));
        next_index++;
        request = chance(20) ? make_partial(ld_id, tag, addr) : make_write(ld_id, tag, addr);
        recent.push_back(request);
        recent_position.push_back(number);
        written.push_back(request);
      end
      send(request);
    end
    while (link_sent - sent_before < warmup)
      cycles(1);
    window_start = cycle + 1;
    window_length = window;
    window_requests = 0;
    window_lines = 0;
    cycles(window);
    wait_quiet();
    window_length = 0;

    foreach (retries[slot])
      if (!retries[slot].resolved || retries[slot].outcome != OUTCOME_REPLAYED) begin
        if (missed == 0)
          expect_outcome(retries[slot], OUTCOME_REPLAYED);
        missed++;
      end
    foreach (written[slot])
      if (!written[slot].resolved || written[slot].outcome != OUTCOME_NEW_WRITE) begin
        if (missed == 0)
          expect_outcome(written[slot], OUTCOME_NEW_WRITE);
        missed++;
      end
    if (missed > 0)
      fail($sformatf("%0d of %0d headers with %0d%% retries not new writes or replayed as sent", missed,
                     retries.size() + written.size(), percent));
    $display("FIGURE requests_per_kcycle_with_%0d_percent_retries %0d", percent, window_requests * 1000 / window);
    $display("retry stream: %0d requests in %0d cycles with %0d%% retries, %0d retries in the run", window_requests, window,
             percent, retries.size());
    if (window_requests < window)
      fail($sformatf("%0d requests taken in a %0d-cycle window with %0d%% of the headers retries, not %0d", window_requests,
                     window, percent, window));
  endtask

  task automatic test_retry_rate();
    start(16'h000F);
    retry_stream(10);
    retry_stream(25);
    retry_stream(50);
    check_counters();
    check_status_idle();
  endtask

  // a replay whose completion word is watched, held to the 7-cycle bound
  task automatic measure_replay(mrx_request again);
    int latency;
    if (watch_cycle < 0) begin
      fail($sformatf("replayed completion of %s never seen", again.describe()));
      return;
    end
    latency = int'(watch_cycle - again.arrival);
    if (latency > 7)
      fail($sformatf("replayed completion %0d cycles after its header, over 7", latency));
    if (latency > replay_latency_max)
      replay_latency_max = latency;
  endtask

  task automatic test_latency();
    latency_measured = 1;
    start();
    gather_lines(1, 0, 2048);
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 8; bank++) begin
        manual_pull(port, take_held(port, bank));
        wait_pulls_done();
        cycles(2);
      end
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 8; bank++)
        if (!latency_seen[port][bank])
          fail($sformatf("no uncontended pull measured on port %0d from bank %0d", port, bank));
    release_pulls();
    wait_quiet();

    // replays over every cache macro, port and slot phase
    for (int port = 0; port < 4; port++)
      for (int macro = 0; macro < 4; macro++)
        for (int phase = 0; phase < 2; phase++) begin
          mrx_request original = make_write(4'h2, tag_for_index(4'h2, 6'(port * 8 + phase), 10'(64 * port + 4 * phase + macro)),
                                            port_addr(port));
          mrx_request again;
          send(original);
          wait_quiet();
          again = make_retry(original);
          again.send_parity = phase;
          watch_word = mrx_ref_model::cpl_word(again, 4'h2, 4'h0);
          watch_cycle = -1;
          send(again);
          wait_quiet();
          expect_outcome(again, OUTCOME_REPLAYED);
          measure_replay(again);
        end
    check_counters();
  endtask

  task automatic test_duplicates();
    mrx_request original;
    mrx_request twin;
    mrx_request queued[$];
    mrx_request twins[$];
    logic [9:0] index;
    start();

    // back to back: a retry and a reused tag in the next cycle
    for (int round = 0; round < 4; round++) begin
      original = make_write(4'h1, fresh_tag(), port_addr(round));
      twin = round % 2 ? make_retry(original) : make_write(4'h1, original.tag, port_addr(3 - round));
      send(original);
      send(twin, 1);
      wait_quiet();
      expect_outcome(twin, OUTCOME_DROP);
    end

    // in flight or completed, at growing distance
    for (int distance = 2; distance <= 12; distance++) begin
      original = make_write(4'h1, fresh_tag(), port_addr(distance % 4));
      twin = make_retry(original);
      send(original);
      send(twin, distance);
      wait_quiet();
      expect_outcome(twin, OUTCOME_DROP, OUTCOME_REPLAYED, 1);
    end

    // completed long ago
    for (int round = 0; round < 4; round++) begin
      original = make_partial(4'h2, fresh_tag(), port_addr(round));
      send(original);
      wait_quiet();
      twin = make_retry(original);
      send(twin);
      wait_quiet();
      expect_outcome(twin, OUTCOME_REPLAYED);
    end

    // queued behind the original while cpl_ready is low
    cpl_ready_percent = 0;
    for (int number = 0; number < 24; number++)
      send(make_write(4'h3, fresh_tag(), port_addr(number % 4)));
    original = make_write(4'h3, fresh_tag(), port_addr(1));
    send(original);
    twin = make_retry(original);
    send(twin, 1);
    send(make_write(4'h3, fresh_tag(), port_addr(2)));
    twins.push_back(twin);
    original = make_write(4'h3, fresh_tag(), port_addr(2));
    send(original);
    twin = make_retry(original);
    send(twin, 3);
    twins.push_back(twin);
    cycles(200);
    cpl_ready_percent = 100;
    wait_quiet();
    foreach (twins[slot])
      expect_outcome(twins[slot], OUTCOME_DROP, OUTCOME_REPLAYED, 1);
    twins.delete();

    // around the cycle of the original's cache insert, and with that insert
    // pushed into the pending buffer by lookups of other keys on its macro.
    index = 10'h155;
    queued.delete();
    for (int number = 0; number < 8; number++) begin
      mrx_request cached = make_write(4'h4, tag_for_index(4'h4, 6'(number + 1), 10'(index + 4 * (number + 1))), port_addr(number % 4));
      queued.push_back(cached);
      send(cached);
    end
    wait_quiet();
    for (int offset = 1; offset <= 10; offset++)
      for (int busy = 0; busy < 2; busy++) begin
        original = make_write(4'h5, tag_for_index(4'h5, 6'(offset * 2 + busy), index), port_addr(offset % 4));
        twin = make_retry(original);
        for (int step = 0; step < 14; step++) begin
          if (step == 3)
            send(original, 1);
          else if (step == 3 + offset)
            send(twin, 1);
          else if (busy)
            send(make_retry(queued[step % 8]), 1);
        end
        if (offset > 10)
          send(twin, 1);
        twins.push_back(twin);
        wait_quiet();
        expect_outcome(twin, OUTCOME_DROP, OUTCOME_REPLAYED, 1);
      end

    // Streams of writes, each followed 1 to 3 headers later by its retry or
    // a reused tag, while a growing number of reads holds tracker entries,
    // so that the writes meet their duplicates in entries all over the
    // tracker. Writes with the keys of the reads held are new writes.
    hold_read_acks = 1;
    for (int backlog = 0; backlog < mrx_pkg::TRACKER_DEPTH - 8; backlog += 8) begin
      mrx_request later[$];
      mrx_request reads[$];
      int due[$];
      for (int number = 0; number < 8; number++) begin
        reads.push_back(make_read(4'h7, fresh_tag(), port_addr(number % 4)));
        send(reads[number]);
      end
      for (int number = 0; number < 24; number++) begin
        mrx_request request = make_write(4'(number % 8), fresh_tag(), port_addr(random_range(0, 3)));
        send(request, 1);
        later.push_back(chance(75) ? make_retry(request) : make_write(request.ld_id, request.tag, port_addr(random_range(0, 3))));
        due.push_back(number + random_range(1, 3));
        for (int slot = 0; slot < due.size(); slot++)
          if (due[slot] <= number) begin
            send(later[slot], 1);
            later.delete(slot);
            due.delete(slot);
            slot--;
          end
      end
      foreach (later[slot])
        send(later[slot], 1);
      foreach (reads[slot])
        later.push_back(make_write(4'h7, reads[slot].tag, port_addr(slot % 4)));
      for (int slot = 0; slot < 8; slot++)
        send(later[later.size() - 8 + slot], 1);
      wait_quiet();
      for (int slot = later.size() - 8; slot < later.size(); slot++)
        expect_outcome(later[slot], OUTCOME_NEW_WRITE);
    end
    hold_read_acks = 0;
    wait_quiet();

    twins.delete();

    // A retry in the next cycle, with the write in every tracker entry in
    // turn. Reads hold every entry but two, the one wanted and its
    // neighbour, so that the write takes one of them and the retry can
    // leave the ingress queue in the next cycle. The write may take either,
    // so each entry is freed twice, with the neighbour above and below.
    hold_read_acks = 1;
    for (int number = 0; number < mrx_pkg::TRACKER_DEPTH; number++)
      send(make_read(4'h5, fresh_tag(), port_addr(number % 4)));
    wait_sent();
    cycles(40);
    for (int step = 0; step < 2 * mrx_pkg::TRACKER_DEPTH; step++) begin
      int entry = step % mrx_pkg::TRACKER_DEPTH;
      int pair[2] = '{entry, (entry + (step < mrx_pkg::TRACKER_DEPTH ? 1 : mrx_pkg::TRACKER_DEPTH - 1)) % mrx_pkg::TRACKER_DEPTH};
      foreach (pair[member]) begin
        bit found = 0;
        for (int port = 0; port < 4 && !found; port++)
          for (int slot = 0; slot < acks[port].size(); slot++)
            if (acks[port][slot].read && !acks[port][slot].forced && acks[port][slot].id == 11'(pair[member])) begin
              acks[port][slot].forced = 1;
              acks[port][slot].due = cycle;
              found = 1;
              break;
            end
        if (!found)
          fail($sformatf("no read holds tracker entry %0d", pair[member]));
      end
      cycles(12);
      original = make_write(4'h5, fresh_tag(), port_addr(entry % 4));
      twin = make_retry(original);
      send(original);
      send(twin, 1);
      twins.push_back(twin);
      wait_sent();
      cycles(30);
      send(make_read(4'h5, fresh_tag(), port_addr(entry % 4)));
      send(make_read(4'h5, fresh_tag(), port_addr((entry + 1) % 4)));
      wait_sent();
      cycles(12);
    end
    hold_read_acks = 0;
    wait_quiet();
    foreach (twins[slot])
      expect_outcome(twins[slot], OUTCOME_DROP);

    // reads re-execute, and a write is not a duplicate of a read
    original = make_read(4'h6, fresh_tag(), port_addr(0));
    send(original);
    send(original.copy(), 1);
    twin = make_write(4'h6, original.tag, port_addr(0));
    send(twin, 1);
    wait_quiet();
    expect_outcome(twin, OUTCOME_NEW_WRITE);
    check_counters();
    counterexample_tag_reuse();
    counterexample_pending_search();
    counterexample_match_targets();
    pending_youngest(0);
    pending_youngest(1);
  endtask

  // A replay whose number was never received and a write with replay clear
  // that reuses its key in the next cycle must both execute, with the replay
  // in every tracker entry in turn. Reads hold every entry but the one wanted
  // and a neighbour, and entries are taken lowest first. For the top entry a
  // header that fails the opcode check takes the neighbour three cycles
  // ahead of the replay and frees it in time for the write.
  task automatic test_reuse_beside_replay();
    string label;
    mrx_request replays[$];
    mrx_request writes[$];
    start();
    hold_read_acks = 1;
    for (int number = 0; number < mrx_pkg::TRACKER_DEPTH; number++)
      send(make_read(4'h5, fresh_tag(), port_addr(number % 4)));
    wait_sent();
    cycles(40);
    for (int entry = 0; entry < mrx_pkg::TRACKER_DEPTH; entry++) begin
      int neighbour = entry < mrx_pkg::TRACKER_DEPTH - 1 ? entry + 1 : entry - 1;
      longint base;
      mrx_request replay;
      mrx_request second;
      if (!release_entry(entry) || !release_entry(neighbour))
        fail($sformatf("no read holds tracker entry %0d or %0d", entry, neighbour));
      cycles(12);
      base = cycle + 4;
      replay = with_seq(make_write(4'h5, fresh_tag(), port_addr(entry % 4)), skip_seq());
      replay.sb[0] = 1;
      replay.replay = 1;
      second = make_write(4'h5, replay.tag, port_addr((entry + 1) % 4));
      if (neighbour < entry) begin
        mrx_request failed = make_request(4'h0, 4'h5, fresh_tag(), port_addr(0));
        failed.send_at = base;
        send(failed);
        base += 3;
      end
      replay.send_at = base;
      second.send_at = base + 1;
      send(replay);
      send(second);
      replays.push_back(replay);
      writes.push_back(second);
      wait_sent();
      cycles(30);
      send(make_read(4'h5, fresh_tag(), port_addr(entry % 4)));
      send(make_read(4'h5, fresh_tag(), port_addr(neighbour % 4)));
      wait_sent();
      cycles(12);
      if (!entry_busy[entry] || !entry_busy[neighbour])
        fail($sformatf("reads did not take back tracker entries %0d and %0d", entry, neighbour));
    end
    hold_read_acks = 0;
    wait_quiet();
    foreach (replays[slot]) begin
      label = $sformatf("write with replay clear behind a replay in tracker entry %0d", slot);
      expect_ports(label, replays[slot], 4'h1, 4'h0, 1);
      expect_ports(label, writes[slot], 4'h1, 4'h0, 1);
    end
    expect_counter(COUNT_DUP_DROP, 0);
    expect_counter(COUNT_UNSEEN, mrx_pkg::TRACKER_DEPTH);
    check_counters();
  endtask

  task automatic test_replay_refused();
    mrx_request first;
    mrx_request second;
    mrx_request again;
    mrx_request poisoned;
    logic [31:0] inject;
    start();
    clear_counters();

    // colliding key pair: the completion of the first is lost and replaced
    first = make_write(4'h0, 16'h0001, port_addr(1));
    second = make_write(4'h0, 16'h0400, first.addr);
    send(first);
    send(second, 4);
    wait_quiet();
    again = make_retry(first);
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_REFUSED);
    again = make_retry(second);
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_REPLAYED);

    // a key whose cache entry holds another address
    first = make_write(4'h1, fresh_tag(), port_addr(0));
    send(first);
    wait_quiet();
    again = make_retry(first);
    again.hdr[24 + 20] = !again.hdr[24 + 20];
    again.addr = again.hdr[63:24];
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_REFUSED);

    // double-bit error injected into the next insert
    csr_write(12'h00C, 32'h0003_2803);
    csr_check(12'h00C);
    first = make_write(4'h2, fresh_tag(), port_addr(3));
    send(first);
    wait_quiet();
    csr_read(12'h00C, inject);
    if (inject[17:16] !== 2'b00)
      fail($sformatf("INJECT arm bits %b after the insert", inject[17:16]));
    csr_check(12'h00C);
    again = make_retry(first);
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_REFUSED);

    // single-bit errors, in a low and a high bit of the word
    for (int round = 0; round < 2; round++) begin
      csr_write(12'h00C, round ? 32'h0002_3F00 : 32'h0001_0005);
      first = make_write(4'h3, fresh_tag(), port_addr(round));
      send(first);
      wait_quiet();
      again = make_retry(first);
      send(again);
      wait_quiet();
      expect_outcome(again, OUTCOME_REPLAYED);
    end

    // Retries whose first copy never arrived: one whose key and address the
    // cache holds from an earlier write, and one whose index another key
    // holds. Both execute as new writes.
    first = make_write(4'h4, fresh_tag(), port_addr(2));
    second = make_write(4'h4, tag_for_index(4'h4, 6'h11, 10'h2A5), port_addr(1));
    send(first);
    send(second, 2);
    wait_quiet();
    again = with_seq(make_write(4'h4, first.tag, first.addr), skip_seq());
    again.sb[0] = 1;
    again.replay = 1;
    poisoned = with_seq(make_write(4'h4, tag_for_index(4'h4, 6'h12, 10'h2A5), port_addr(0)), skip_seq());
    poisoned.sb[0] = 1;
    poisoned.replay = 1;
    for (int number = 0; number < 3; number++)
      send(make_write(4'h4, fresh_tag(), port_addr(number)));
    send(again);
    send(poisoned);
    wait_quiet();
    expect_outcome(again, OUTCOME_NEW_WRITE);
    expect_outcome(poisoned, OUTCOME_NEW_WRITE);

    // a received number whose cache index is empty: the first copy was poisoned
    poisoned = make_request(4'h2, 4'h5, fresh_tag(), port_addr(3), '1, 1);
    send(poisoned);
    wait_quiet();
    again = make_retry(poisoned);
    again.sb[1] = 0;
    again.poison = 0;
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_NEW_WRITE);

    // Two copies of such a retry, 1 to 3 cycles apart. The first becomes a
    // new write and so is in flight, and the second must not execute again.
    for (int distance = 1; distance <= 3; distance++) begin
      mrx_request twin;
      poisoned = make_request(4'h2, 4'h5, fresh_tag(), port_addr(distance), '1, 1);
      send(poisoned);
      wait_quiet();
      again = make_retry(poisoned);
      again.sb[1] = 0;
      again.poison = 0;
      twin = again.copy();
      send(again);
      send(twin, distance);
      wait_quiet();
      expect_outcome(again, OUTCOME_NEW_WRITE);
      expect_outcome(twin, OUTCOME_DROP, OUTCOME_REPLAYED, 1);
    end
    check_counters();
    counterexample_sequence_table();
  endtask

  // Replays of writes whose first copies never arrived, one for each entry of
  // the received table. Sequence numbers 0 to 1,023 after the core reset fill
  // every entry once, so each replay must become a new write counted in UNSEEN.
  // The keys have cache indexes 0 to 1,023, which keeps every lookup on an
  // empty index, where a replay taken as received also becomes a new write
  // and only the counter tells them apart.
  task automatic test_unseen_all();
    mrx_request replays[$];
    start();
    clear_counters();

    for (int group = 0; group < 16; group++) begin
      replays.delete();
      for (int entry = 64 * group; entry < 64 * (group + 1); entry++) begin
        mrx_request again = with_seq(make_write(4'h0, 16'(entry), port_addr(entry % 4)), 12'(entry));
        again.sb[0] = 1;
        again.replay = 1;
        replays.push_back(again);
        send(again);
      end
      wait_quiet();
      foreach (replays[slot])
        expect_outcome(replays[slot], OUTCOME_NEW_WRITE);
      expect_counter(COUNT_UNSEEN, 64 * (group + 1));
    end
    check_counters();
  endtask

  // Writes whose first copy failed a check, and their clean retries, all
  // with LD-ID 3, tag 08DC and line 55_B970_D62B on port 3.
  localparam int FAIL_POISON = 0;
  localparam int FAIL_LDID = 1;
  localparam int FAIL_RANGE = 2;
  localparam logic [3:0] CASE_LD_ID = 4'h3;
  localparam logic [15:0] CASE_TAG = 16'h08DC;
  localparam logic [39:0] CASE_ADDR = 40'h55_B970_D62B;

  function automatic string failure_name(int failure);
    case (failure)
      FAIL_POISON: return "poison";
      FAIL_LDID: return "LD-ID";
      default: return "range";
    endcase
  endfunction

  task automatic open_case_address();
    csr_write(12'h008, 32'h1 << CASE_LD_ID);
    set_range(0, CASE_ADDR - 40'h100, CASE_ADDR + 40'h100, 1);
  endtask

  // each case from its own core reset, so that sequence numbers start at 0
  task automatic failure_case_start();
    core_reset_begin();
    cycles(4);
    core_reset_end();
    wait_pool();
    open_case_address();
    next_seq = '0;
  endtask

  task automatic break_check(int failure);
    if (failure == FAIL_LDID)
      csr_write(12'h008, 32'h0000_0001);
    else if (failure == FAIL_RANGE)
      set_range(0, CASE_ADDR + 40'h1, CASE_ADDR + 40'h100, 1);
  endtask

  // a partial write of the case key with new data, failing the check given
  function automatic mrx_request failing_copy(int failure, logic [11:0] seq);
    mrx_request request = make_request(4'h3, CASE_LD_ID, CASE_TAG, CASE_ADDR, {random32(), random32()}, failure == FAIL_POISON);
    return with_seq(request, seq);
  endfunction

  function automatic mrx_request clean_retry(mrx_request original);
    mrx_request again = make_retry(original);
    again.sb[1] = 0;
    again.poison = 0;
    return again;
  endfunction

  function automatic logic [3:0] failure_code(int failure);
    return failure == FAIL_POISON ? 4'h3 : failure == FAIL_LDID ? 4'h2 : 4'h4;
  endfunction

  // the completion word of a request as seen at cpl_data, and whether a
  // write command named it and its line was pulled
  function automatic void expect_ports(string label, mrx_request request, logic [3:0] kind, logic [3:0] code, bit executed);
    if (!request.cpl_seen)
      fail($sformatf("%s: no completion for %s", label, request.describe()));
    else if (request.cpl_observed[3:0] !== kind || request.cpl_observed[27:24] !== code)
      fail($sformatf("%s: %s completed with kind %0d code %0d, expected kind %0d code %0d", label, request.describe(),
                     request.cpl_observed[3:0], request.cpl_observed[27:24], kind, code));
    if (request.commanded != executed || request.pulled != executed)
      fail($sformatf("%s: %s had %s write command on port %0d and %s line pulled, expected %s", label, request.describe(),
                     request.commanded ? "a" : "no", request.addr[1:0], request.pulled ? "its" : "no",
                     executed ? "both" : "neither"));
  endfunction

  // W0 executes and its Cmp is taken, W1 reuses the tag and fails the check
  // given, and W1's clean retry follows once W1's error completion is taken
  // or 1 to 3 headers behind W1. The retry must execute as a new write, and
  // a second retry must get a replayed Cmp.
  task automatic failed_then_retried(int failure, int behind);
    string label = behind == 0 ? $sformatf("%s failure, retry after its error completion", failure_name(failure))
                               : $sformatf("%s failure, retry %0d header%s behind", failure_name(failure), behind,
                                           behind > 1 ? "s" : "");
    mrx_request first;
    mrx_request failed;
    mrx_request again;
    mrx_request twice;
    failure_case_start();
    first = with_seq(make_write(CASE_LD_ID, CASE_TAG, CASE_ADDR), 0);
    send(first);
    wait_quiet();
    expect_ports(label, first, 4'h1, 4'h0, 1);

    break_check(failure);
    failed = failing_copy(failure, 1);
    again = clean_retry(failed);
    send(failed);
    if (behind == 0) begin
      wait_quiet();
      open_case_address();
      send(again);
    end else begin
      for (int number = 1; number < behind; number++)
        send(with_seq(make_write(CASE_LD_ID, tag_for_index(CASE_LD_ID, 6'(number), 10'h200 + 10'(number)),
                                 CASE_ADDR + 40'(number)), 12'(number + 1)), 1);
      send(again, 1);
    end
    wait_quiet();
    expect_ports(label, failed, 4'h3, failure_code(failure), 0);
    expect_ports(label, again, 4'h1, 4'h0, 1);

    twice = clean_retry(failed);
    send(twice);
    wait_quiet();
    expect_ports(label, twice, 4'h2, 4'h0, 0);
    expect_counter(failure_code(failure) - 1, 1);
    expect_counter(COUNT_REPLAYED, 1);
    expect_counter(COUNT_ERR_REPLAY, 0);
    expect_counter(COUNT_UNSEEN, 0);
    check_counters();
  endtask

  // W1 fails the check given and its error completion is taken, W2 reuses
  // the tag for the same address and executes, and W1's clean retry then
  // must be refused with code 5, since executing it would put W1's data
  // over W2's.
  task automatic failed_then_reused(int failure);
    string label = $sformatf("%s failure, tag reused before the retry", failure_name(failure));
    mrx_request failed;
    mrx_request second;
    mrx_request again;
    failure_case_start();
    break_check(failure);
    failed = failing_copy(failure, 1);
    send(failed);
    wait_quiet();
    open_case_address();
    second = with_seq(make_write(CASE_LD_ID, CASE_TAG, CASE_ADDR), 2);
    send(second);
    wait_quiet();
    expect_ports(label, second, 4'h1, 4'h0, 1);
    again = clean_retry(failed);
    send(again);
    wait_quiet();
    expect_ports(label, failed, 4'h3, failure_code(failure), 0);
    expect_ports(label, again, 4'h3, 4'h5, 0);
    expect_counter(COUNT_ERR_REPLAY, 1);
    expect_counter(COUNT_REPLAYED, 0);
    check_counters();
  endtask

  // replay counterexamples of failed first copies, tag 0001 and line 100 unless given
  task automatic counterexample_retry_next();
    string label = "clean retry in the next cycle";
    longint base;
    mrx_request failed;
    mrx_request again;
    counterexample_start(base);
    failed = case_write(16'h0001, 40'h100, 0, 0, base, 1);
    again = case_retry(failed, base + 1);
    send(failed);
    send(again);
    wait_quiet();
    expect_ports(label, failed, 4'h3, 4'h3, 0);
    expect_ports(label, again, 4'h1, 4'h0, 1);
    expect_counter(COUNT_ERR_REPLAY, 0);
    check_counters();
  endtask

  task automatic counterexample_retry_copies();
    string label = "two copies of a failed write's retry";
    longint base;
    mrx_request sent[$];
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base, 1));
    sent.push_back(case_retry(sent[0], base + 1));
    sent.push_back(case_retry(sent[0], base + 2));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_ports(label, sent[0], 4'h3, 4'h3, 0);
    expect_ports(label, sent[1], 4'h1, 4'h0, 1);
    expect_dropped(label, sent[2]);
    expect_media_writes(label, sent, 0, 1);
    expect_counter(COUNT_DUP_DROP, 1);
    check_counters();
  endtask

  // seq 0 fails, its clean retry executes, and seq 1 reuses the tag in cycle 7
  task automatic counterexample_reuse_beside_retry(int retry_at);
    string label = $sformatf("tag reused beside a failed write's retry in cycle %0d", retry_at);
    longint base;
    mrx_request sent[$];
    mrx_request again;
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base, 1));
    sent.push_back(case_retry(sent[0], base + retry_at));
    sent.push_back(case_write(16'h0001, 40'h100, 0, 1, base + 7));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_taken_before(label, sent[0], base + 7);
    expect_ports(label, sent[0], 4'h3, 4'h3, 0);
    expect_ports(label, sent[1], 4'h1, 4'h0, 1);
    expect_ports(label, sent[2], 4'h1, 4'h0, 1);
    expect_counter(COUNT_DUP_DROP, 0);
    again = make_retry(sent[2]);
    sent.push_back(again);
    send(again);
    wait_quiet();
    expect_ports(label, again, 4'h2, 4'h0, 0);
    expect_media_writes(label, sent, 0, 1);
    expect_media_writes(label, sent, 1, 1);
    check_counters();
  endtask

  // seq 1 reuses the tag and fails, and erases the completion of seq 0's retry
  task automatic counterexample_retry_erased();
    string label = "erase of a retry's completion";
    longint base;
    mrx_request sent[$];
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base, 1));
    sent.push_back(case_retry(sent[0], base + 4));
    sent.push_back(case_write(16'h0001, 40'h100, 0, 1, base + 7, 1));
    sent.push_back(case_retry(sent[0], base + 8));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_taken_before(label, sent[0], base + 7);
    expect_ports(label, sent[0], 4'h3, 4'h3, 0);
    expect_ports(label, sent[1], 4'h1, 4'h0, 1);
    expect_ports(label, sent[2], 4'h3, 4'h3, 0);
    expect_ports(label, sent[3], 4'h3, 4'h5, 0);
    expect_media_writes(label, sent, 0, 1);
    expect_media_writes(label, sent, 1, 0);
    expect_counter(COUNT_ERR_REPLAY, 1);
    check_counters();
  endtask

  // tag 0400 inserts into index 1 two to four cycles before seq 2 of tag 0001 fails there
  task automatic counterexample_erase_after_insert(int other_at);
    string label = $sformatf("erase after another key's insert in cycle %0d", other_at);
    longint base;
    mrx_request sent[$];
    mrx_request again;
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base));
    sent.push_back(case_write(16'h0400, 40'h100, 0, 1, base + other_at));
    sent.push_back(case_write(16'h0001, 40'h100, 0, 2, base + 7, 1));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_cpl_cycle(sent[0], base + 6);
    expect_ports(label, sent[0], 4'h1, 4'h0, 1);
    expect_ports(label, sent[1], 4'h1, 4'h0, 1);
    expect_ports(label, sent[2], 4'h3, 4'h3, 0);
    again = make_retry(sent[1]);
    sent.push_back(again);
    send(again);
    wait_quiet();
    expect_ports(label, again, 4'h2, 4'h0, 0);
    expect_media_writes(label, sent, 1, 1);
    check_counters();
  endtask

  // a core reset between a failed write and the reuse of its tag
  task automatic counterexample_failed_reset();
    string label = "failed write after a core reset";
    longint base;
    mrx_request failed;
    mrx_request second;
    mrx_request again;
    mrx_request later;
    counterexample_start(base);
    failed = case_write(16'h0001, 40'h100, 0, 0, base, 1);
    send(failed);
    while (cycle < base + 7)
      cycles(1);
    expect_taken_before(label, failed, base + 7);
    expect_ports(label, failed, 4'h3, 4'h3, 0);
    core_reset_begin();
    cycles(3);
    core_reset_end();
    second = case_write(16'h0001, 40'h100, 0, 1, 0);
    again = case_retry(failed, 0);
    send(second);
    send(again, 1);
    csr_write(12'h008, 32'h1);
    set_range(0, 40'h100, 40'h1FF, 1);
    wait_pool();
    wait_quiet();
    if (again.arrival != second.arrival + 1)
      fail($sformatf("%s: the retry arrived in cycle %0d, not in the cycle after seq 1 (%0d)", label, again.arrival,
                     second.arrival));
    expect_ports(label, second, 4'h1, 4'h0, 1);
    expect_dropped(label, again);
    expect_counter(COUNT_DUP_DROP, 1);
    later = case_retry(failed, 0);
    send(later);
    wait_quiet();
    expect_ports(label, later, 4'h3, 4'h5, 0);
    expect_counter(COUNT_ERR_REPLAY, 1);
    expect_counter(COUNT_REPLAYED, 0);
    check_counters();
  endtask

  task automatic counterexample_failed_beside_other();
    string label = "failed write beside another key";
    longint base;
    mrx_request sent[$];
    counterexample_start(base);
    sent.push_back(case_write(16'h0001, 40'h100, 0, 0, base));
    sent.push_back(case_write(16'h0400, 40'h100, 0, 1, base + 3, 1));
    sent.push_back(case_retry(sent[1], base + 4));
    foreach (sent[slot])
      send(sent[slot]);
    wait_quiet();
    expect_ports(label, sent[0], 4'h1, 4'h0, 1);
    expect_ports(label, sent[1], 4'h3, 4'h3, 0);
    expect_ports(label, sent[2], 4'h3, 4'h5, 0);
    expect_counter(COUNT_ERR_REPLAY, 1);
    check_counters();
  endtask

  task automatic test_failed_copy();
    start(16'h0008);
    for (int failure = FAIL_POISON; failure <= FAIL_RANGE; failure++)
      failed_then_retried(failure, 0);
    for (int behind = 1; behind <= 3; behind++)
      failed_then_retried(FAIL_POISON, behind);
    for (int failure = FAIL_POISON; failure <= FAIL_RANGE; failure++)
      failed_then_reused(failure);
    counterexample_retry_next();
    counterexample_retry_copies();
    counterexample_reuse_beside_retry(4);
    counterexample_reuse_beside_retry(6);
    counterexample_reuse_beside_retry(5);
    counterexample_retry_erased();
    counterexample_erase_after_insert(6);
    counterexample_erase_after_insert(5);
    counterexample_erase_after_insert(4);
    counterexample_failed_reset();
    counterexample_failed_beside_other();
  endtask

  task automatic test_checks();
    logic [39:0] bases[4];
    logic [39:0] limits[4];
    mrx_request request;
    start(16'h0001);
    clear_counters();

    // opcodes
    for (int opcode = 0; opcode < 16; opcode++) begin
      request = make_request(4'(opcode), 4'h0, fresh_tag(), port_addr(opcode % 4), '1, opcode == 5);
      send(request);
      send(make_request(4'(opcode), 4'h9, fresh_tag(), port_addr(opcode % 4)));
    end
    wait_quiet();
    check_counters();

    // LD-ID, with each enable bit in turn
    for (int ld_id = 0; ld_id < 16; ld_id++) begin
      csr_write(12'h008, 32'h1 << ld_id, ld_id < 8 ? 4'h1 : 4'h2);
      for (int other = 0; other < 16; other += 5)
        send(chance(50) ? make_read(4'(other), fresh_tag(), port_addr(other % 4))
                        : make_write(4'(other), fresh_tag(), port_addr(other % 4)));
      send(make_write(4'(ld_id), fresh_tag(), port_addr(ld_id % 4)));
      wait_quiet();
    end
    csr_write(12'h008, 32'h0000_FFFF);
    check_counters();

    // poison: a poisoned write fails, a poisoned read does not
    for (int number = 0; number < 4; number++) begin
      send(make_request(4'h2 + 4'(number % 2), 4'(number), fresh_tag(), port_addr(number), '1, 1));
      send(make_request(4'h1, 4'(number), fresh_tag(), port_addr(number), '1, 1));
    end
    wait_quiet();
    check_counters();

    // each range alone, on both sides of its boundaries, enabled and then disabled
    for (int range = 0; range < 4; range++)
      for (int enable = 1; enable >= 0; enable--) begin
        logic [39:0] base = 40'h00_4000_0000 + 40'(range) * 40'h100_0000;
        logic [39:0] limit = base + 40'hFFF;
        logic [39:0] points[4];
        for (int other = 0; other < 4; other++)
          set_range(other, '0, '0, 0);
        set_range(range, base, limit, enable[0]);
        points = '{base - 1, base, limit, limit + 1};
        foreach (points[point]) begin
          send(make_write(4'h1, fresh_tag(), points[point]));
          send(make_read(4'h2, fresh_tag(), points[point]));
        end
        wait_quiet();
        check_counters();
      end

    // ranges, with one disabled and one empty
    set_range(0, '0, '0, 0);
    bases = '{40'h00_1000_0000, 40'h7F_FFFF_FF00, 40'h00_0000_2000, 40'h20_0000_0100};
    limits = '{40'h00_1FFF_FFFF, 40'h80_0000_00FF, 40'h00_0000_2FFF, 40'h20_0000_00FF};
    for (int range = 0; range < 4; range++)
      set_range(range, bases[range], limits[range], range != 2);
    for (int range = 0; range < 4; range++)
      csr_check(12'h104 + 12'(16 * range));
    for (int range = 0; range < 4; range++)
      foreach (bases[slot]) begin
        logic [39:0] points[4];
        points = '{bases[range] - 1, bases[range], limits[range], limits[range] + 1};
        foreach (points[point]) begin
          send(make_write(4'h1, fresh_tag(), points[point]));
          send(make_read(4'h2, fresh_tag(), points[point]));
        end
        break;
      end
    send(make_write(4'h3, fresh_tag(), 40'h00_0000_0000));
    send(make_write(4'h3, fresh_tag(), 40'hFF_FFFF_FFFF));
    wait_quiet();
    check_counters();

    // the first failing check gives the code
    csr_write(12'h008, 32'h0000_00FE);
    request = make_request(4'hF, 4'h0, fresh_tag(), 40'h00_0000_0000, '1, 1);
    send(request);
    request = make_request(4'h2, 4'h0, fresh_tag(), 40'h00_0000_0000, '1, 1);
    send(request);
    request = make_request(4'h2, 4'h1, fresh_tag(), 40'h00_0000_0000, '1, 1);
    send(request);
    request = make_request(4'h3, 4'h1, fresh_tag(), 40'h00_0000_0000);
    send(request);
    wait_quiet();
    check_counters();

    // a write clears one counter and leaves the others
    touch_every_counter();
    check_counters();
    for (int counter = 0; counter < COUNTERS; counter++) begin
      csr_write(12'h010 + 12'(4 * counter), random32(), 4'(random_range(1, 15)));
      check_counters();
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int entries;
    start();

    // full write load with one command stream stopped
    for (int number = 0; number < 1600; number++)
      send(make_write(4'(number % 3), fresh_tag(), port_addr(number % 4)));
    cycles(300);
    cmd_ready_percent[0] = 0;
    cycles(100);
    wait_credits_stop(100, 200);
    csr_read(12'h004, status);
    if (status[12:8] !== 5'(CREDIT_POOL - link_credits))
      fail($sformatf("STATUS shows %0d headers queued, the link layer has %0d credits", status[12:8], link_credits));

    // a header sent with no credit held is ignored, and returns no credit
    if (link_credits == 0) begin
      mrx_request extra = make_write(4'h1, fresh_tag(), port_addr(1));
      extra.no_credit = 1;
      extra.send_at = cycle + 3;
      link_queue.push_front(extra);
    end else
      fail("link layer still holds credits while the commands of port 0 wait");
    cycles(20);
    cmd_ready_percent[0] = 100;

    // and with the completion stream stopped
    cycles(200);
    cpl_ready_percent = 0;
    cycles(100);
    wait_credits_stop(100, 200);
    cpl_ready_percent = 100;
    wait_quiet();
    if (link_credits != CREDIT_POOL)
      fail($sformatf("link layer holds %0d credits once the block is idle, not the pool", link_credits));

    // the tracker full of reads
    hold_read_acks = 1;
    for (int number = 0; number < mrx_pkg::TRACKER_DEPTH + 40; number++)
      send(make_read(4'(number % 4), fresh_tag(), port_addr(number % 4)));
    cycles(mrx_pkg::TRACKER_DEPTH + 100);
    wait_credits_stop(64, 400);
    entries = 0;
    for (int entry = 0; entry < 256; entry++)
      entries += entry_busy[entry];
    if (entries != mrx_pkg::TRACKER_DEPTH)
      fail($sformatf("%0d reads outstanding when the tracker is full, not %0d", entries, mrx_pkg::TRACKER_DEPTH));
    csr_read(12'h004, status);
    if (status[23:16] !== 8'(entries > 255 ? 255 : entries))
      fail($sformatf("STATUS shows %0d tracker entries in use, %0d reads are outstanding", status[23:16], entries));
    hold_read_acks = 0;
    wait_quiet();

    // the tracker full of reads again, then one acknowledge on each port in turn
    hold_read_acks = 1;
    for (int number = 0; number < mrx_pkg::TRACKER_DEPTH; number++)
      send(make_read(4'(number % 4), fresh_tag(), port_addr(number % 4)));
    wait_sent();
    cycles(40);
    for (int port = 0; port < 4; port++) begin
      if (!release_read(port))
        fail($sformatf("no read waits for its acknowledge on port %0d", port));
      cycles(12);
      csr_read(12'h004, status);
      if (status[23:16] !== 8'(mrx_pkg::TRACKER_DEPTH - port - 1))
        fail($sformatf("STATUS shows %0d tracker entries in use after %0d read acknowledges, expected %0d", status[23:16],
                       port + 1, mrx_pkg::TRACKER_DEPTH - port - 1));
    end
    hold_read_acks = 0;
    wait_quiet();

    // Replay writes of different keys on one cache macro, in several
    // patterns with new writes whose inserts go to the same macro, then a
    // replay of every new write to show that its insert was kept. The new
    // writes keep their lines meanwhile, so that the replays take and
    // release lines all over the buffer.
    begin
      mrx_request cached[$];
      int written = 24;
      for (int number = 0; number < 24; number++) begin
        mrx_request request = make_write(4'h6, tag_for_index(4'h6, 6'h01, 10'(2 + 4 * number)), port_addr(number % 4));
        cached.push_back(request);
        send(request);
      end
      wait_quiet();
      hold_write_acks = 1;
      for (int pattern = 0; pattern < 4; pattern++)
        for (int number = 0; number < 96; number++) begin
          bit write;
          case (pattern)
            0: write = chance(40);
            1: write = number % 12 < 4;
            2: write = number % 2 == 0;
            default: write = number % 3 == 2;
          endcase
          if (write) begin
            mrx_request request = make_write(4'h7, tag_for_index(4'h7, 6'h02, 10'(2 + 4 * cached.size())), port_addr(number % 4));
            cached.push_back(request);
            send(request, 1);
          end else
            send(make_retry(cached[random_range(0, written - 1)]), 1);
        end
      wait_quiet();
      hold_write_acks = 0;
      wait_quiet();
      for (int number = written; number < cached.size(); number++)
        send(make_retry(cached[number]), 1);
      wait_quiet();
    end

    // Write acknowledges withheld while writes of one slot phase fill it.
    // Credits must stop only once every line of that phase is taken. The
    // acknowledges then go up to four in one cycle. Each phase is filled
    // twice, so that the second fill finds every line released once, and
    // the fills follow the replays above, whose lines were released without
    // an acknowledge.
    for (int round = 0; round < 4; round++) begin
      int count[2] = '{0, 0};
      int full;
      hold_write_acks = 1;
      for (int number = 0; number < 1100; number++) begin
        mrx_request request = make_write(4'(number % 4), fresh_tag(), port_addr(random_range(0, 3)));
        request.send_parity = round % 2;
        send(request);
      end
      cycles(1500);
      wait_credits_stop(100, 2000);
      for (int handle = 0; handle < 2048; handle++)
        if (handle_busy[handle])
          count[handle[8]]++;
      full = count[0] > count[1] ? 0 : 1;
      $display("lines held with write acknowledges withheld: %0d in even banks, %0d in odd banks", count[0], count[1]);
      if (count[full] != PHASE_LINES || count[1 - full] != 0)
        fail($sformatf("credits stopped with %0d and %0d lines held in the two phases, not %0d in one", count[0], count[1],
                       PHASE_LINES));
      release_writes_by_row();
      hold_write_acks = 0;
      wait_quiet();
    end

    // With one phase full, the lines of one row are released and exactly
    // as many writes sent, for every row of the phase, twice. Credits must
    // return for each and the writes must take those lines again. The
    // releases of a row are spread over a varying number of cycles, so that
    // they fall in every step of the free count, and line 14 of the row goes
    // first, beside a line of the row on each other port where there is one.
    // The writes that fill a row again go to ports 2, 3, 0, 1 in turn, so
    // that in the second pass line 14 is held on port 0 if the block takes
    // the lines of a row in order.
    for (int phase = 0; phase < 2; phase++) begin
      int count[2] = '{0, 0};
      int full;
      hold_write_acks = 1;
      for (int number = 0; number < PHASE_LINES; number++) begin
        mrx_request request = make_write(4'(number % 4), fresh_tag(), port_addr(random_range(0, 3)));
        request.send_parity = phase;
        send(request);
      end
      wait_sent();
      cycles(100);
      for (int handle = 0; handle < 2048; handle++)
        if (handle_busy[handle])
          count[handle[8]]++;
      full = count[0] > count[1] ? 0 : 1;
      if (count[full] != PHASE_LINES || count[1 - full] != 0)
        fail($sformatf("%0d writes of one slot phase hold %0d and %0d lines in the two phases", PHASE_LINES, count[0],
                       count[1]));
      for (int pass = 0; pass < 2; pass++)
        for (int bank = full; bank < 8; bank += 2)
          for (int row = 0; row < 16; row++) begin
            int released = 0;
            int held = 0;
            int gap = (row + pass) % 4;
            while (1) begin
              bit any = 0;
              for (int port = 0; port < 4; port++) begin
                int chosen = -1;
                for (int slot = 0; slot < acks[port].size(); slot++)
                  if (!acks[port][slot].read && !acks[port][slot].forced && acks[port][slot].id[10:4] == 7'(16 * bank + row))
                    if (chosen < 0 || acks[port][slot].id[3:0] == 4'd14)
                      chosen = slot;
                if (chosen >= 0) begin
                  acks[port][chosen].forced = 1;
                  acks[port][chosen].due = cycle;
                  released++;
                  any = 1;
                end
              end
              if (!any)
                break;
              cycles(1 + gap);
            end
            for (int number = 0; number < released; number++) begin
              mrx_request request = make_write(4'(number % 4), fresh_tag(), port_addr((number + 2) % 4));
              request.send_parity = phase;
              send(request);
            end
            wait_sent(400);
            for (int waited = 0; waited < 200 && held != PHASE_LINES; waited++) begin
              cycles(1);
              held = 0;
              for (int handle = 0; handle < 2048; handle++)
                held += handle_busy[handle] && handle[8] == full[0];
            end
            if (released != 16 || held != PHASE_LINES)
              fail($sformatf("%0d lines held in phase %0d after %0d lines of bank %0d row %0d were released and written again",
                             held, full, released, bank, row));
          end
      release_writes_by_row();
      hold_write_acks = 0;
      wait_quiet();
    end

    check_counters();
    counterexample_dequeue_rule();
  endtask

  // lets the withheld read acknowledge of a tracker entry go, and says whether there was one
  function automatic bit release_entry(int entry);
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < acks[port].size(); slot++)
        if (acks[port][slot].read && !acks[port][slot].forced && acks[port][slot].id == 11'(entry)) begin
          acks[port][slot].forced = 1;
          acks[port][slot].due = cycle;
          return 1;
        end
    return 0;
  endfunction

  function automatic int reads_outstanding();
    int count = 0;
    for (int entry = 0; entry < 256; entry++)
      count += entry_busy[entry];
    return count;
  endfunction

  // Every tracker entry but one holds a read. R1, sampled in cycle 0, takes
  // that entry in its cycle 2, and R2, sampled in cycle 1, finds none free.
  // A read acknowledge of the entry sampled in cycle 0, 1 or 2, before R1's
  // read is held there, must be ignored. R2 then waits until another read
  // is acknowledged, and takes that entry. Each case starts from its own
  // core reset with the tracker filled by reads whose acknowledges are
  // withheld, so that a failure leaves no trace in the next.
  task automatic read_ack_race(int entry, int ack_at, int port);
    string label = $sformatf("read acknowledge of entry %0d on port %0d sampled in cycle %0d", entry, port, ack_at);
    int other = (entry + 1) % mrx_pkg::TRACKER_DEPTH;
    int commands_before;
    longint at;
    mrx_request first;
    mrx_request second;
    logic [31:0] status;
    core_reset_begin();
    cycles(4);
    core_reset_end();
    wait_pool();
    open_all(16'h0003);
    hold_read_acks = 1;
    for (int number = 0; number < mrx_pkg::TRACKER_DEPTH; number++)
      send(make_read(4'h1, fresh_tag(), port_addr(number % 4)));
    wait_sent();
    cycles(40);
    if (reads_outstanding() != mrx_pkg::TRACKER_DEPTH)
      fail($sformatf("%s: %0d reads outstanding after %0d reads, not a full tracker", label, reads_outstanding(),
                     mrx_pkg::TRACKER_DEPTH));
    if (!release_entry(entry))
      fail($sformatf("%s: no read holds the entry", label));
    cycles(12);
    if (entry_busy[entry] || reads_outstanding() != mrx_pkg::TRACKER_DEPTH - 1)
      fail($sformatf("%s: %0d reads outstanding before the case, not all entries but one", label, reads_outstanding()));

    at = cycle + 4;
    commands_before = read_commands;
    first = make_read(4'h1, fresh_tag(), port_addr(random_range(0, 3)));
    first.send_at = at;
    second = make_read(4'h1, fresh_tag(), port_addr(random_range(0, 3)));
    second.send_at = at + 1;
    send(first);
    send(second);
    acks[port].push_front('{at + ack_at, 1, 11'(entry), 1});
    cycles(40);
    if (read_commands != commands_before + 1 || !entry_busy[entry])
      fail($sformatf("%s: %0d read commands for R1 and R2 while one entry was free, R1 in entry %0d %0s", label,
                     read_commands - commands_before, entry, entry_busy[entry] ? "held" : "not held"));
    if (reads_outstanding() != mrx_pkg::TRACKER_DEPTH)
      fail($sformatf("%s: %0d reads outstanding with %0d tracker entries", label, reads_outstanding(), mrx_pkg::TRACKER_DEPTH));
    csr_read(12'h004, status);
    if (status[23:16] !== 8'(mrx_pkg::TRACKER_DEPTH > 255 ? 255 : mrx_pkg::TRACKER_DEPTH))
      fail($sformatf("%s: STATUS shows %0d tracker entries in use, not all", label, status[23:16]));

    if (!release_entry(other))
      fail($sformatf("%s: no read holds entry %0d", label, other));
    cycles(40);
    if (read_commands != commands_before + 2 || !entry_busy[other] || reads_outstanding() != mrx_pkg::TRACKER_DEPTH)
      fail($sformatf("%s: R2 did not take entry %0d once its read was acknowledged (%0d read commands, %0d reads outstanding)",
                     label, other, read_commands - commands_before, reads_outstanding()));
    hold_read_acks = 0;
    wait_quiet();
  endtask

  task automatic test_read_ack_race();
    int entries[3] = '{0, mrx_pkg::TRACKER_DEPTH / 2, mrx_pkg::TRACKER_DEPTH - 1};
    start();
    foreach (entries[slot])
      for (int ack_at = 0; ack_at < 3; ack_at++)
        read_ack_race(entries[slot], ack_at, (slot + ack_at) % 4);
    check_counters();
  endtask

  // writes that the link layer sends only in cycles of the parity given
  task automatic queue_phase_writes(int parity, int count);
    for (int number = 0; number < count; number++) begin
      mrx_request request = make_write(4'(number % 4), fresh_tag(), port_addr(random_range(0, 3)));
      request.send_parity = parity;
      send(request);
    end
  endtask

  function automatic int withheld_writes();
    int count = 0;
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < acks[port].size(); slot++)
        count += !acks[port][slot].read && !acks[port][slot].forced;
    return count;
  endfunction

  // lets the withheld write acknowledge of the line go, and says whether there was one
  function automatic bit free_line(logic [10:0] line);
    for (int port = 0; port < 4; port++)
      for (int slot = 0; slot < acks[port].size(); slot++)
        if (!acks[port][slot].read && !acks[port][slot].forced && acks[port][slot].id == line) begin
          acks[port][slot].forced = 1;
          acks[port][slot].due = cycle;
          return 1;
        end
    return 0;
  endfunction

  // Fills every line of one slot phase with write acknowledges withheld.
  // The link layer keeps writes of that phase waiting, and must end up
  // with no credit once the phase's lines are all taken.
  task automatic fill_phase(int parity, int full);
    int sent_before = link_sent;
    int held[2] = '{0, 0};
    int waited = 0;
    hold_write_acks = 1;
    phase_tracked = full;
    phase_free = PHASE_LINES;
    queue_phase_writes(parity, PHASE_LINES + 8);
    cycles(2 * PHASE_LINES);
    wait_credits_stop(100, 2000);
    while (withheld_writes() < link_sent - sent_before && waited < 500) begin
      cycles(1);
      waited++;
    end
    for (int handle = 0; handle < 2048; handle++)
      if (handle_busy[handle])
        held[handle[8]]++;
    $display("phase fill: %0d writes taken, %0d and %0d lines held in even and odd banks", link_sent - sent_before, held[0],
             held[1]);
    if (link_sent - sent_before != PHASE_LINES)
      fail($sformatf("credits stopped after %0d writes into an empty phase of %0d lines", link_sent - sent_before, PHASE_LINES));
    if (link_credits != 0)
      fail($sformatf("link layer holds %0d credits with its phase full", link_credits));
    if (held[full] != PHASE_LINES || held[1 - full] != 0)
      fail($sformatf("%0d and %0d lines held in even and odd banks, not %0d in the banks of %0d", held[0], held[1], PHASE_LINES,
                     full));
    if (withheld_writes() != PHASE_LINES)
      fail($sformatf("%0d write acknowledges withheld with the phase full", withheld_writes()));
  endtask

  // Frees the lines given while the rest of their phase is taken. Exactly
  // as many writes must then be taken, each into one of those lines. The
  // k-th credit is due in the cycle after the k-th line counts again, or in
  // the cycle after the credit before it, whichever is later.
  task automatic refill(logic [10:0] lines[$], int parity, string label);
    int count = lines.size();
    int sent_before = link_sent;
    int waited = 0;
    longint counted[$];
    longint first_ack = 0;
    longint last_ack = 0;
    longint deadline = 0;
    logic [10:0] expected[$];
    logic [31:0] status;
    while (link_queue.size() < count + 8)
      queue_phase_writes(parity, 1);
    if (link_credits != 0)
      fail($sformatf("%s: link layer holds %0d credits before any line is freed", label, link_credits));
    commanded_lines.delete();
    credit_cycles.delete();
    log_credits = 1;
    foreach (lines[slot]) begin
      ack_cycle[lines[slot]] = 0;
      if (!free_line(lines[slot]))
        fail($sformatf("%s: no withheld acknowledge for line %03h", label, lines[slot]));
    end

    // acknowledges, up to four in one cycle
    while (waited < 64) begin
      bit done = 1;
      foreach (lines[slot])
        if (ack_cycle[lines[slot]] == 0)
          done = 0;
      if (done)
        break;
      cycles(1);
      waited++;
    end
    foreach (lines[slot]) begin
      counted.push_back(ack_cycle[lines[slot]] + RECOUNT_CYCLES);
      if (ack_cycle[lines[slot]] > last_ack)
        last_ack = ack_cycle[lines[slot]];
    end
    counted.sort();
    first_ack = counted[0] - RECOUNT_CYCLES;

    // settled once no credit has come for a while
    waited = 0;
    while (cycle - (last_credit_cycle > last_ack ? last_credit_cycle : last_ack) < 64 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    log_credits = 0;
    if (link_sent - sent_before != count)
      fail($sformatf("%s: %0d writes taken after %0d lines were freed", label, link_sent - sent_before, count));
    if (link_credits != 0)
      fail($sformatf("%s: link layer still holds %0d credits", label, link_credits));
    $display("%s: %0d lines freed over %0d cycles, %0d writes taken, credits %0d to %0d cycles after the last acknowledge", label,
             count, last_ack - first_ack + 1, link_sent - sent_before,
             credit_cycles.size() > 0 ? credit_cycles[0] - last_ack : 0,
             credit_cycles.size() > 0 ? credit_cycles[credit_cycles.size() - 1] - last_ack : 0);
    for (int number = 0; number < count && number < CREDIT_POOL && number < credit_cycles.size(); number++) begin
      deadline = counted[number] + 1;
      if (number > 0 && credit_cycles[number - 1] + 1 > deadline)
        deadline = credit_cycles[number - 1] + 1;
      if (credit_cycles[number] > deadline)
        fail($sformatf("%s: credit %0d of %0d on rx_credit[0] in cycle %0d, due by cycle %0d, as acknowledge %0d was sampled in cycle %0d",
                       label, number + 1, count, credit_cycles[number], deadline, number + 1, counted[number] - RECOUNT_CYCLES));
    end

    // a command for each freed line, and a completion for each write
    expected = lines;
    expected.sort();
    commanded_lines.sort();
    if (commanded_lines.size() != count)
      fail($sformatf("%s: %0d write commands for %0d freed lines", label, commanded_lines.size(), count));
    else
      foreach (expected[slot])
        if (commanded_lines[slot] !== expected[slot]) begin
          fail($sformatf("%s: a write command names line %03h, not one of the lines freed", label, commanded_lines[slot]));
          break;
        end
    if (!model.idle())
      fail($sformatf("%s: a command or completion is missing or unmatched", label));
    csr_read(12'h004, status);
    if (status[12:8] !== 0 || status[23:16] !== 0)
      fail($sformatf("%s: STATUS %08h, expected no header queued and no tracker entry in use", label, status));
  endtask

  // moves the withheld write acknowledge of a line to the port given, due in the cycle given
  function automatic bit move_ack(logic [10:0] line, int port, longint due);
    for (int from = 0; from < 4; from++)
      for (int slot = 0; slot < acks[from].size(); slot++)
        if (!acks[from][slot].read && !acks[from][slot].forced && acks[from][slot].id == line) begin
          acks[from].delete(slot);
          acks[port].push_back('{due, 0, line, 1});
          return 1;
        end
    return 0;
  endfunction

  // With the phase full, line 0 of a row is freed and a poisoned write takes
  // it, and lines 1 to 4 of the row are acknowledged on ports 0 to 3 in
  // cycle delay after that write's header, while it releases its line. All
  // five lines must come back and take the next five writes.
  task automatic release_beside_failed(int parity, int bank, int row, int delay);
    string label = $sformatf("poisoned write in bank %0d row %0d, four acknowledges of the row %0d cycles after it", bank, row,
                             delay);
    logic [10:0] lines[$];
    logic [10:0] expected[$];
    mrx_request failed;
    int sent_before;
    int waited = 0;
    for (int line = 0; line < 5; line++)
      add_line(lines, bank, 16 * row + line);
    while (link_queue.size() < 5 + 8)
      queue_phase_writes(parity, 1);
    if (link_credits != 0)
      fail($sformatf("%s: link layer holds %0d credits before any line is freed", label, link_credits));
    failed = make_request(4'h2, 4'h0, fresh_tag(), port_addr(random_range(0, 3)), '1, 1);
    failed.send_parity = parity;
    link_queue.push_front(failed);
    sent_before = link_sent;
    commanded_lines.delete();
    if (!move_ack(lines[0], 0, cycle))
      fail($sformatf("%s: no withheld acknowledge for line %03h", label, lines[0]));
    while (failed.arrival == 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (failed.arrival == 0)
      fail($sformatf("%s: no credit for the poisoned write once line %03h was freed", label, lines[0]));
    for (int port = 0; port < 4; port++)
      if (!move_ack(lines[port + 1], port, failed.arrival + delay))
        fail($sformatf("%s: no withheld acknowledge for line %03h", label, lines[port + 1]));

    // its line counts for the bench once its error completion is out
    while (!failed.cpl_seen && waited < 400) begin
      cycles(1);
      waited++;
    end
    phase_free++;

    waited = 0;
    while (cycle - (last_credit_cycle > failed.arrival + delay ? last_credit_cycle : failed.arrival + delay) < 64 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    $display("%s: %0d writes taken", label, link_sent - sent_before - 1);
    expect_ports(label, failed, 4'h3, 4'h3, 0);
    if (link_sent - sent_before != 6)
      fail($sformatf("%s: %0d writes taken after the poisoned write, expected 5", label, link_sent - sent_before - 1));
    if (link_credits != 0)
      fail($sformatf("%s: link layer still holds %0d credits", label, link_credits));
    expected = lines;
    expected.sort();
    commanded_lines.sort();
    if (commanded_lines.size() != 5)
      fail($sformatf("%s: %0d write commands for 5 freed lines", label, commanded_lines.size()));
    else
      foreach (expected[slot])
        if (commanded_lines[slot] !== expected[slot]) begin
          fail($sformatf("%s: a write command names line %03h, not one of the lines freed", label, commanded_lines[slot]));
          break;
        end
    if (!model.idle())
      fail($sformatf("%s: a command or completion is missing or unmatched", label));
  endtask

  // lines of a bank, as handles
  function automatic void add_line(ref logic [10:0] lines[$], input int bank, input int index);
    lines.push_back({3'(bank), 8'(index)});
  endfunction

  // the bank parity of a write that arrives in an even cycle
  task automatic probe_even_banks(output int even_cycle_banks);
    mrx_request probe = make_write(4'h0, fresh_tag(), port_addr(0));
    probe.send_parity = 0;
    commanded_lines.delete();
    send(probe);
    wait_quiet();
    even_cycle_banks = commanded_lines.size() == 1 ? commanded_lines[0][8] : 0;
    if (commanded_lines.size() != 1)
      fail("no command for the first write");
  endtask

  task automatic test_fill();
    int even_cycle_banks;
    start();
    probe_even_banks(even_cycle_banks);

    for (int parity = 0; parity < 2; parity++) begin
      int full = parity ^ even_cycle_banks;
      logic [10:0] lines[$];
      fill_phase(parity, full);

      // a few lines in row 1 of one bank
      lines.delete();
      add_line(lines, full, 16 + 2);
      add_line(lines, full, 16 + 7);
      add_line(lines, full, 16 + 13);
      refill(lines, parity, "three lines of row 1");

      // one line in each sweep step of one bank
      lines.delete();
      for (int step = 0; step < 8; step++)
        add_line(lines, full + 6, 32 * step + 16 * (step % 2) + step);
      refill(lines, parity, "a line in each pair of rows");

      // each line of row 14 alone in each bank of the phase
      for (int line = 0; line < 16; line++) begin
        lines.delete();
        for (int bank = full; bank < 8; bank += 2)
          add_line(lines, bank, 16 * 14 + line);
        refill(lines, parity, $sformatf("line %0d of row 14 in every bank", line));
      end

      // twice the pool
      lines.delete();
      for (int line = 0; line < 16; line++) begin
        add_line(lines, full + 2, 16 + line);
        add_line(lines, full + 4, 16 + line);
      end
      refill(lines, parity, "row 1 of two banks");

      // a released line and acknowledges on every port in one row
      for (int delay = 1; delay <= 9; delay++)
        release_beside_failed(parity, full + 2 * (delay % 4), 2 + delay, delay);

      phase_tracked = -1;
      hold_write_acks = 0;
      wait_quiet();
      if (link_credits != CREDIT_POOL)
        fail($sformatf("link layer holds %0d credits once the phase is free again, not the pool", link_credits));
    end
    check_counters();
  endtask

  task automatic test_pulls();
    pull_job job;
    logic [31:0] status;
    longint at;
    int bank;
    start();
    gather_lines(1, 9, 2048);

    // all four ports pulling one bank. Port 3 starts a pull pair later, so
    // it is served last and reaches eight outstanding, and its ninth pull
    // must then be ignored.
    bank = common_bank(9);
    at = cycle + 3;
    for (int port = 0; port < 4; port++)
      for (int number = 0; number < 8; number++)
        manual_pull(port, take_held(port, bank), at + 2 * number + (port == 3 ? 2 : 0));
    job = take_held(3, bank);
    to_pull[3].push_front(job);
    job = new(job.handle, job.request);
    job.ignored = 1;
    manual_pull(3, job, at + 18);
    wait_pulls_done(400);
    cycles(4);

    // one port pulling every two cycles, banks of both phases in turn
    for (int step = 0; step < 8; step++)
      manual_pull(0, take_held(0, held_bank(0, step % 2)));
    wait_pulls_done();
    cycles(4);

    // two ports pulling one bank in one cycle, then pulls to other banks
    for (int round = 0; round < 4; round++) begin
      bank = round < 2 ? 4 * round : held_bank(0, round % 2);
      if (held_in_bank(0, bank) == 0 || held_in_bank(1, bank) == 0)
        bank = common_bank(1);
      at = cycle + 3;
      manual_pull(0, take_held(0, bank), at, at + 6);
      manual_pull(1, take_held(1, bank), at, at + 8);
      manual_pull(1, take_held(1, held_bank(1, 1 - bank % 2)), at + 2);
      manual_pull(0, take_held(0, held_bank(0, bank % 2, bank)), at + 2);
      wait_pulls_done();
      cycles(4);
    end

    // a pull one cycle after the port's last is ignored
    at = cycle + 3;
    manual_pull(2, take_held(2, held_bank(2, 1)), at);
    job = take_held(2, held_bank(2, 0));
    to_pull[2].push_front(job);
    job = new(job.handle, job.request);
    job.ignored = 1;
    manual_pull(2, job, at + 1);
    manual_pull(2, take_held(2, held_bank(2, 0)), at + 3);
    wait_pulls_done();
    release_pulls();
    wait_quiet();

    // pulls and acknowledges of free lines and entries
    at = cycle + 3;
    job = new(11'h7F3, null);
    manual_pull(2, job, at);
    acks[3].push_back('{at, 0, 11'h456, 0});
    acks[1].push_back('{at, 1, 11'h011, 0});
    wait_pulls_done();
    hold_read_acks = 1;
    for (int number = 0; number < 20; number++)
      send(make_read(4'h1, fresh_tag(), port_addr(number % 4)));
    wait_sent();
    cycles(60);
    begin
      int busy_before = 0;
      int free_entry = -1;
      for (int entry = 0; entry < 256; entry++) begin
        busy_before += entry_busy[entry];
        if (!entry_busy[entry] && free_entry < 0 && entry < mrx_pkg::TRACKER_DEPTH)
          free_entry = entry;
      end
      acks[0].push_back('{cycle + 2, 1, 11'(free_entry), 0});
      cycles(20);
      csr_read(12'h004, status);
      if (status[23:16] !== 8'(busy_before))
        fail($sformatf("STATUS shows %0d entries in use after an acknowledge of a free entry, expected %0d", status[23:16],
                       busy_before));
    end
    hold_read_acks = 0;
    for (int number = 0; number < 200; number++)
      send(chance(50) ? make_write(4'h2, fresh_tag(), port_addr(number % 4)) : make_read(4'h2, fresh_tag(), port_addr(number % 4)));
    wait_quiet();
    check_status_idle();
  endtask

  // Two lines of one bank are freed in a full phase, so that the next write
  // of that phase must take one of them, and both are pulled in the two
  // cycles after that write arrives, before its line is buffered. A write of
  // the other phase with the opposite byte mask follows it by one cycle and
  // is the last on the write bus when those pulls read. Their beats are
  // unspecified, and the write's own pull must still give its line and mask.
  task automatic pull_ahead(int bank, int parity, int full);
    logic [10:0] lines[$];
    mrx_request first;
    mrx_request second;
    mrx_request filler;
    logic [10:0] taken;
    longint at;
    int waited = 0;
    add_line(lines, bank, 16 * bank + 5);
    add_line(lines, bank, 255 - 16 * bank);
    foreach (lines[slot])
      if (!free_line(lines[slot]))
        fail($sformatf("bank %0d: no withheld acknowledge for line %03h", bank, lines[slot]));
    while (link_credits < lines.size() && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (link_credits != lines.size())
      fail($sformatf("bank %0d: link layer holds %0d credits with %0d lines of the full phase free", bank, link_credits,
                     lines.size()));

    // the write, the next write and the early pulls
    commanded_lines.delete();
    at = cycle + 4;
    if (at % 2 != parity)
      at++;
    first = make_partial(4'h3, fresh_tag(), port_addr(bank % 4));
    first.send_at = at;
    second = make_request(4'h3, 4'h3, fresh_tag(), port_addr((bank + 1) % 4), ~first.mask);
    second.send_at = at + 1;
    send(first);
    send(second);
    foreach (lines[slot]) begin
      pull_job early = new(lines[slot], null);
      manual_pull((bank + 2 + slot) % 4, early, at + 1 + slot);
    end
    wait_quiet(2000);
    taken = '1;
    foreach (commanded_lines[slot])
      if (commanded_lines[slot][8] == full)
        taken = commanded_lines[slot];
    if (commanded_lines.size() != 2 || (taken !== lines[0] && taken !== lines[1]))
      fail($sformatf("bank %0d: %0d write commands, none for the freed lines %03h and %03h", bank, commanded_lines.size(),
                     lines[0], lines[1]));

    // the phase full again
    commanded_lines.delete();
    filler = make_write(4'h3, fresh_tag(), port_addr(bank % 4));
    filler.send_parity = parity;
    send(filler);
    wait_quiet(2000);
    if (commanded_lines.size() != 1 || commanded_lines[0] !== (taken == lines[0] ? lines[1] : lines[0]))
      fail($sformatf("bank %0d: the write after the early pulls did not take the line left free", bank));
  endtask

  task automatic test_pull_ahead();
    int even_cycle_banks;
    start();
    probe_even_banks(even_cycle_banks);
    for (int parity = 0; parity < 2; parity++) begin
      int full = parity ^ even_cycle_banks;
      fill_phase(parity, full);

      // the phase's writes still queued were never sent, so they leave no trace in the model
      link_queue.delete();
      phase_tracked = -1;
      for (int bank = full; bank < 8; bank += 2)
        pull_ahead(bank, parity, full);
      hold_write_acks = 0;
      wait_quiet();
    end
    check_counters();
  endtask

  task automatic test_axi();
    logic [11:0] offsets[$];
    logic [31:0] data;
    logic [1:0] resp_write;
    logic [1:0] resp_read;
    logic [31:0] read_data;
    logic [31:0] unused;
    bit answered_write;
    bit answered_read;
    start(16'h0001);
    csr_write(12'h008, 32'h0000_0001);
    set_range(0, '0, '0, 0);

    // reset values and read-back of every register
    offsets = '{12'h000, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
    for (int range = 0; range < 4; range++)
      for (int word = 0; word < 4; word++)
        offsets.push_back(12'h100 + 12'(16 * range + 4 * word));
    foreach (offsets[slot])
      csr_check(offsets[slot]);
    check_status_idle();
    foreach (offsets[slot]) begin
      if (offsets[slot] >= 12'h010 && offsets[slot] <= 12'h030)
        continue;
      csr_write(offsets[slot], random32());
      csr_check(offsets[slot]);
      csr_write(offsets[slot], 32'hFFFF_FFFF);
      csr_check(offsets[slot]);
      csr_write(offsets[slot], random32(), 4'(random_range(1, 14)));
      csr_check(offsets[slot]);
      csr_write(offsets[slot], 32'h0000_0000, 4'b0101);
      csr_check(offsets[slot]);
    end
    csr_write(12'h004, 32'hFFFF_FFFF);
    check_status_idle();
    csr_write(12'h00C, 32'h0);

    // range registers written from the last to the first, then read back
    for (int word = 15; word >= 0; word--)
      csr_write(12'h100 + 12'(4 * word), random32());
    for (int word = 0; word < 16; word++)
      csr_check(12'h100 + 12'(4 * word));

    // byte lanes and the ignored low address bits
    csr_write(12'h100, 32'h1122_3344);
    csr_write(12'h101, 32'hAABB_CCDD, 4'b0100);
    csr_check(12'h100);
    csr_read(12'h003, data);
    if (data !== 32'h4D52_5801)
      fail($sformatf("ID read at offset 003 gave %08h", data));

    // unmapped offsets read 0 and ignore writes
    foreach (offsets[slot])
      if (offsets[slot] != 12'h004)
        csr_write(offsets[slot], offsets[slot] >= 12'h010 && offsets[slot] <= 12'h030 ? 32'h0 : random32());
    offsets = '{12'h034, 12'h038, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h7FC, 12'h800, 12'hFFC};
    foreach (offsets[slot]) begin
      csr_write(offsets[slot], 32'hFFFF_FFFF);
      csr_read(offsets[slot], data);
      if (data !== 32'h0)
        fail($sformatf("unmapped offset %03h reads %08h", offsets[slot], data));
    end
    for (int range = 0; range < 4; range++)
      for (int word = 0; word < 4; word++)
        csr_check(12'h100 + 12'(16 * range + 4 * word));
    csr_check(12'h008);

    // a read and a write waiting together: the write goes first
    for (int round = 0; round < 3; round++) begin
      data = random32();
      @(posedge ctl_clk);
      fork
        axi_access(1, 12'h008, data, 4'hF, resp_write, unused, answered_write);
        axi_access(0, 12'h008, '0, '0, resp_read, read_data, answered_read);
      join
      model.csr_write(12'h008, data, 4'hF);
      @(negedge clk);
      if (!answered_write || !answered_read || resp_write !== 0 || resp_read !== 0)
        fail("read and write waiting together not both answered OKAY");
      if (axi_r_accept <= axi_w_accept)
        fail($sformatf("read accepted in %0d, before the write that waited with it in %0d", axi_r_accept, axi_w_accept));
      if (read_data[15:0] !== data[15:0])
        fail($sformatf("read waiting with a write returned %08h, the write gave %08h", read_data, data));
    end

    // address and data on different cycles, and slow response readiness
    for (int round = 0; round < 4; round++) begin
      data = random32();
      @(negedge clk);
      if (round % 2) begin
        s_axi_wvalid = 1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
      end else begin
        s_axi_awvalid = 1;
        s_axi_awaddr = 12'h108;
      end
      s_axi_bready = 0;
      repeat (3) begin
        @(posedge ctl_clk);
        if (s_axi_awready === 1 && s_axi_wready === 1)
          fail("write accepted with only one of address and data valid");
      end
      fork
        axi_access(1, 12'h108, data, 4'hF, resp_write, unused, answered_write);
        begin
          repeat (5) @(posedge ctl_clk);
          @(negedge clk);
          s_axi_bready = 1;
        end
      join
      model.csr_write(12'h108, data, 4'hF);
      if (!answered_write || resp_write !== 0)
        fail("write with address and data apart not answered OKAY");
      csr_check(12'h108);
      @(negedge clk);
      s_axi_rready = 0;
      fork
        csr_check(12'h108);
        begin
          repeat (6) @(posedge ctl_clk);
          @(negedge clk);
          s_axi_rready = 1;
        end
      join
    end
    clear_counters();
    check_counters();
  endtask

  task automatic traffic(int count, int percent_read, bit retries);
    mrx_request recent[$];
    for (int number = 0; number < count; number++) begin
      mrx_request request;
      if (retries && recent.size() > 8 && chance(8))
        request = make_retry(recent[random_range(recent.size() - 8, recent.size() - 1)]);
      else if (chance(percent_read))
        request = make_read(4'(random_range(0, 3)), fresh_tag(), port_addr(random_range(0, 3)));
      else begin
        request = chance(25) ? make_partial(4'(random_range(0, 3)), fresh_tag(), port_addr(random_range(0, 3)))
                             : make_write(4'(random_range(0, 3)), fresh_tag(), port_addr(random_range(0, 3)));
        recent.push_back(request);
      end
      send(request, chance(80) ? 0 : random_range(1, 4));
    end
  endtask

  // In the first cycle after a core reset: a header without credit
  // (ignored), a pull and an acknowledge on every port and an AXI read. Then
  // the pool and the reset values of the registers.
  task automatic after_core_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    longint first = core_rise + CORE_RESET_LATENCY;
    mrx_request ignored = make_write(4'h1, fresh_tag(), port_addr(0));
    ignored.send_at = first;
    ignored.no_credit = 1;
    send(ignored);
    for (int port = 0; port < 4; port++) begin
      pull_job job = new(11'({port[2:0] * 2, 8'h21}), null);
      manual_pull(port, job, first);
      acks[port].push_back('{first, port[0], 11'(port * 3 + 1), 0});
      cmd_ready_percent[port] = 100;
    end
    cpl_ready_percent = 100;
    s_axi_arvalid = 1;
    s_axi_araddr = 12'h000;
    fork
      begin
        axi_access(0, 12'h000, '0, '0, resp, data, answered, 6 + 8);
        if (!answered || resp !== 0 || data !== 32'h4D52_5801)
          fail($sformatf("AXI read in the first cycle after the core reset: %0d %b %08h", answered, resp, data));
      end
      wait_pulls_done();
    join
    wait_pool();
    if (link_credits != CREDIT_POOL)
      fail($sformatf("link layer holds %0d credits after the pool, not %0d", link_credits, CREDIT_POOL));
    for (int offset = 12'h008; offset <= 12'h10C; offset += 4)
      if (offset <= 12'h030 || offset >= 12'h100)
        csr_check(12'(offset));
  endtask

  task automatic test_reset_core();
    mrx_request cached;
    mrx_request again;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    int slverr_read = 0;
    int slverr_write = 0;
    start(16'h000F);

    // a write cached before the reset
    cached = make_write(4'h1, fresh_tag(), port_addr(2));
    send(cached);
    wait_quiet();

    // core reset alone in mid-traffic, with every counter counting
    touch_every_counter();
    check_counters();
    open_all(16'h000F);
    cpl_ready_percent = 80;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 85;
    traffic(600, 30, 1);
    cycles(300);
    cpl_ready_percent = 0;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 0;
    cycles(20);
    core_reset_begin();
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 100;
    cycles(8);
    core_reset_end();
    after_core_reset();
    open_all(16'h000F);

    // the cached key replayed after the reset executes again
    again = make_retry(cached);
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_NEW_WRITE);
    traffic(300, 30, 1);
    wait_quiet();
    check_counters();

    // core reset at every stage of an AXI read and write
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 24; offset++) begin
        logic [31:0] rdata;
        longint fall;
        @(posedge ctl_clk);
        fork
          axi_access(write[0], write ? 12'h008 : 12'h000, 32'h0000_0003, 4'hF, resp, rdata, answered, 40);
          begin
            cycles(offset);
            core_reset_begin();
            fall = core_fall;
            cycles(6);
            core_reset_end();
          end
        join
        @(negedge clk);
        if (!answered)
          fail($sformatf("AXI %s with a core reset %0d cycles in: no answer", write ? "write" : "read", offset));
        else if (resp == 2'b10) begin
          if (rdata !== 0)
            fail("SLVERR read answer with data");
          if (write)
            slverr_write++;
          else
            slverr_read++;
        end else if (resp != 2'b00)
          fail($sformatf("AXI answer %b during a core reset", resp));
        else begin
          longint accepted = write ? axi_w_accept : axi_r_accept;
          longint rose = write ? axi_b_rise : axi_r_rise;
          if (!write && rdata !== 32'h4D52_5801)
            fail($sformatf("OKAY read answer %08h during a core reset", rdata));
          if (accepted < fall + CORE_RESET_LATENCY && rose >= fall + CORE_RESET_LATENCY + 4)
            fail($sformatf("access accepted in cycle %0d answered OKAY in cycle %0d after the core reset began in %0d",
                           accepted, rose, fall + CORE_RESET_LATENCY));
        end
        cycles(4);
      end
    if (slverr_read == 0 || slverr_write == 0)
      fail($sformatf("no core reset stage gave SLVERR (reads %0d, writes %0d)", slverr_read, slverr_write));
    wait_pool();
    open_all(16'h000F);
    traffic(100, 30, 0);
    wait_quiet();
    check_counters();
    counterexample_reset_tables();
  endtask

  task automatic test_reset_ctl();
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    start(16'h00FF);
    set_range(1, 40'h10_0000_0000, 40'h10_FFFF_FFFF, 1);
    cpl_ready_percent = 90;
    traffic(900, 30, 1);
    cycles(200);

    // control reset alone with accesses at several stages
    for (int stage = 0; stage < 4; stage++) begin
      fork
        axi_access(stage % 2, stage % 2 ? 12'h128 : 12'h024, 32'h5A5A_0000 + 32'(stage), 4'hF, resp, data, answered);
        begin
          repeat (stage) @(posedge ctl_clk);
          ctl_reset_begin();
        end
      join
      cycles(12);
      ctl_reset_end();
      repeat (2) @(posedge ctl_clk);
      axi_access(0, 12'h000, '0, '0, resp, data, answered, 8);
      if (!answered || resp !== 0 || data !== 32'h4D52_5801)
        fail($sformatf("AXI read in the first ctl_clk cycle after the control reset: %0d %b %08h", answered, resp, data));
      cycles(40);
    end
    csr_read(12'h128, data);
    if (data !== 32'h0 && data !== 32'h5A5A_0001 && data !== 32'h5A5A_0003)
      fail($sformatf("LIMIT_LO 2 reads %08h after abandoned writes of 5A5A0001 and 5A5A0003", data));
    model.csr_write(12'h128, data, 4'hF);
    csr_check(12'h008);
    csr_check(12'h104);
    csr_check(12'h114);
    wait_quiet();
    cpl_ready_percent = 100;
    traffic(200, 30, 0);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_random();
    mrx_request random_written[$];
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    start(16'h00FF & ~(16'h1 << random_range(1, 7)));
    set_range(0, '0, 40'h7F_FFFF_FFFF, 1);
    set_range(1, 40'h80_0000_1000, 40'hFF_FFFF_FFFF, 1);
    link_junk = 1;
    pull_delay = 3;
    for (int phase = 0; phase < 6; phase++) begin
      mrx_request deferred[$];
      int deferred_at[$];
      cpl_ready_percent = phase % 3 == 0 ? 100 : random_range(40, 95);
      for (int port = 0; port < 4; port++)
        cmd_ready_percent[port] = chance(30) ? random_range(30, 90) : 100;
      write_ack_min = random_range(2, 20);
      write_ack_max = write_ack_min + random_range(0, 100);
      for (int number = 0; number < 500; number++) begin
        mrx_request request;
        mrx_request twin;
        mrx_request failed;
        int roll = random_range(0, 99);
        logic [3:0] ld_id = 4'(random_range(0, 7));
        logic [39:0] addr = {random32(), random32()};
        if (chance(3))
          addr = 40'h80_0000_0000 + 40'(random_range(0, 32'h2000));
        twin = null;
        failed = null;
        for (int slot = 0; slot < deferred.size(); slot++)
          if (deferred_at[slot] <= number) begin
            send(deferred[slot]);
            deferred.delete(slot);
            deferred_at.delete(slot);
            slot--;
          end
        if (roll < 30)
          request = make_read(ld_id, fresh_tag(), addr);
        else if (roll < 60)
          request = make_write(ld_id, fresh_tag(), addr);
        else if (roll < 75)
          request = make_partial(ld_id, fresh_tag(), addr);
        else if (roll < 77)
          request = make_request(4'(random_range(4, 15)), ld_id, fresh_tag(), addr);
        else if (roll < 79) begin
          request = make_request(4'h2 + 4'(random_range(0, 1)), ld_id, fresh_tag(), addr, {random32(), random32()}, 1);
          failed = request;
        end else if (roll < 84) begin
          request = make_write(ld_id, fresh_tag(), addr);
          twin = chance(70) ? make_retry(request) : make_write(ld_id, request.tag, {random32(), random32()});
        end else if (roll < 95 && link_queue.size() > 4)
          request = make_retry(link_queue[random_range(0, link_queue.size() - 1)]);
        else if (roll < 97) begin
          request = with_seq(make_write(ld_id, fresh_tag(), addr), skip_seq());
          request.sb[0] = 1;
          request.replay = 1;
        end else if (roll < 99 && random_written.size() > 40) begin
          mrx_request earlier = random_written[random_range(0, random_written.size() - 40)];
          request = make_request(4'h3, earlier.ld_id, earlier.tag, chance(50) ? earlier.addr : addr, {random32(), random32()}, 1);
          failed = request;
        end else
          request = make_write(ld_id, fresh_tag(), addr);
        send(request, chance(85) ? 0 : random_range(1, 6));
        if (twin != null)
          send(twin, random_range(1, 3));
        if (request.is_write && !request.replay && !request.poison) begin
          random_written.push_back(request);
          if (random_written.size() > 400)
            void'(random_written.pop_front());
        end

        // a clean retry of a write whose first copy failed, 0 to 40 headers later
        if (failed != null && chance(60)) begin
          mrx_request again = make_retry(failed);
          again.sb[1] = 0;
          again.poison = 0;
          deferred.push_back(again);
          deferred_at.push_back(number + random_range(1, 40));
        end
      end
      foreach (deferred[slot])
        send(deferred[slot]);
      wait_sent();
      if (phase % 2 == 1) begin
        cpl_ready_percent = 100;
        for (int port = 0; port < 4; port++)
          cmd_ready_percent[port] = 100;
        wait_quiet();
        check_counters();
      end
    end
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 100;
    wait_quiet();
    check_counters();
  endtask

  // The block stops its clocks after 127 quiet cycles, so each case below
  // waits far longer before its request, pull or reset.
  localparam int IDLE_CYCLES = 1000;

  task automatic idle(int count = IDLE_CYCLES);
    wait_quiet();
    cycles(count);
  endtask

  task automatic test_wake();
    int pull_count = 0;
    int replay_low = 1 << 30;
    int replay_high = 0;
    watchdog_cycles += 160000;
    latency_measured = 1;
    start();
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 100;

    // first pull after idle, every port and bank, in both cycle parities
    gather_lines(2, 0, 4096);
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 8; bank++)
        for (int parity = 0; parity < 2; parity++) begin
          pull_job job;
          longint at;
          idle();
          job = take_held(port, bank);
          if (job == null)
            continue;
          at = cycle + 2;
          if (at % 2 != parity)
            at++;
          manual_pull(port, job, at, at + 6);
          wait_pulls_done();
          if (!job.uncontended || job.beats != 2)
            fail($sformatf("port %0d pull of bank %0d in cycle %0d after idle: %0d beats, uncontended %0d", port, bank, at,
                           job.beats, job.uncontended));
          else
            pull_count++;
        end
    release_pulls();
    wait_quiet();

    // first request after idle is a retry of a cached write, over every
    // cache macro, port and slot phase
    for (int port = 0; port < 4; port++)
      for (int macro = 0; macro < 4; macro++)
        for (int phase = 0; phase < 2; phase++) begin
          mrx_request original = make_write(4'h3, tag_for_index(4'h3, 6'(32 + port * 8 + phase),
                                                               10'(64 * port + 4 * phase + macro)), port_addr(port));
          mrx_request again;
          send(original);
          idle();
          again = make_retry(original);
          again.send_parity = phase;
          watch_word = mrx_ref_model::cpl_word(again, 4'h2, 4'h0);
          watch_cycle = -1;
          send(again);
          wait_quiet();
          expect_outcome(again, OUTCOME_REPLAYED);
          measure_replay(again);
          if (watch_cycle >= 0) begin
            replay_low = int'(watch_cycle - again.arrival) < replay_low ? int'(watch_cycle - again.arrival) : replay_low;
            replay_high = int'(watch_cycle - again.arrival) > replay_high ? int'(watch_cycle - again.arrival) : replay_high;
          end
        end
    $display("after %0d idle cycles: %0d pulls with first beats 6 cycles later, replayed completions %0d to %0d cycles after their headers",
             IDLE_CYCLES, pull_count, replay_low, replay_high);

    // first plain read, write and partial write after idle
    for (int port = 0; port < 4; port++) begin
      mrx_request request;
      idle();
      request = make_read(4'h1, fresh_tag(), port_addr(port));
      send(request);
      wait_quiet();
      expect_outcome(request, OUTCOME_READ);
      idle();
      request = make_write(4'h1, fresh_tag(), port_addr(port));
      send(request);
      wait_quiet();
      expect_outcome(request, OUTCOME_NEW_WRITE);
      idle();
      request = make_partial(4'h1, fresh_tag(), port_addr(port));
      send(request);
      wait_quiet();
      expect_outcome(request, OUTCOME_NEW_WRITE);
    end
    check_counters();
  endtask

  task automatic test_reset_asleep();
    mrx_request cached;
    mrx_request again;
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    watchdog_cycles += 40000;
    start(16'h000F);
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 100;

    // core reset after idle, with a write cached and every counter counting
    cached = make_write(4'h1, fresh_tag(), port_addr(2));
    send(cached);
    wait_quiet();
    touch_every_counter();
    set_range(2, 40'h80_0000_0000, 40'h80_0000_FFFF, 1);
    csr_write(12'h00C, 32'h0002_0500);
    check_counters();
    idle();
    core_reset_begin();
    cycles(8);
    core_reset_end();
    after_core_reset();
    open_all(16'h000F);
    idle();
    again = make_retry(cached);
    send(again);
    wait_quiet();
    expect_outcome(again, OUTCOME_NEW_WRITE);
    traffic(300, 30, 1);
    wait_quiet();
    check_counters();

    // the shortest core reset after idle
    csr_write(12'h008, 32'h0000_0003);
    idle();
    core_reset_begin();
    cycles(1);
    core_reset_end();
    after_core_reset();
    open_all(16'h000F);
    idle();
    traffic(200, 30, 1);
    wait_quiet();
    check_counters();

    // control reset after idle, registers kept
    csr_write(12'h008, 32'h0000_000B);
    set_range(1, 40'h10_0000_0000, 40'h10_FFFF_FFFF, 1);
    idle();
    ctl_reset_begin();
    cycles(12);
    ctl_reset_end();
    repeat (2) @(posedge ctl_clk);
    axi_access(0, 12'h000, '0, '0, resp, data, answered, 8);
    if (!answered || resp !== 0 || data !== 32'h4D52_5801)
      fail($sformatf("AXI read in the first ctl_clk cycle after the control reset: %0d %b %08h", answered, resp, data));
    csr_check(12'h008);
    for (int offset = 12'h110; offset <= 12'h11C; offset += 4)
      csr_check(12'(offset));
    check_counters();
    idle();
    traffic(200, 30, 1);
    wait_quiet();
    check_counters();

    // control reset after idle, with an AXI write in progress
    idle();
    fork
      axi_access(1, 12'h120, 32'hA5A5_0001, 4'hF, resp, data, answered);
      begin
        repeat (3) @(posedge ctl_clk);
        ctl_reset_begin();
      end
    join
    cycles(12);
    ctl_reset_end();
    repeat (2) @(posedge ctl_clk);
    csr_read(12'h120, data);
    if (data !== 32'h0 && data !== 32'hA5A5_0001)
      fail($sformatf("BASE_LO 2 reads %08h after an abandoned write of A5A50001", data));
    model.csr_write(12'h120, data, 4'hF);
    csr_check(12'h008);
    idle();
    traffic(200, 30, 1);
    wait_quiet();
    check_counters();
  endtask

  // Bursts of random traffic with idle gaps of 200 to 1,500 cycles, pulls
  // and acknowledges that often arrive in a gap, and register reads and
  // writes in the quiet gaps.
  task automatic test_idle_gaps();
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h85EB_CA6B ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    watchdog_cycles += 60000;
    start(16'h00FF);
    set_range(0, '0, 40'h7F_FFFF_FFFF, 1);
    set_range(1, 40'h80_0000_1000, 40'hFF_FFFF_FFFF, 1);
    link_junk = 1;
    for (int burst = 0; burst < 12; burst++) begin
      int gap = random_range(200, 1500);
      cpl_ready_percent = chance(50) ? 100 : random_range(40, 95);
      for (int port = 0; port < 4; port++)
        cmd_ready_percent[port] = chance(30) ? random_range(30, 90) : 100;
      pull_delay = chance(50) ? random_range(1, 4) : random_range(100, 600);
      write_ack_min = random_range(2, 200);
      write_ack_max = write_ack_min + random_range(0, 400);
      read_ack_min = random_range(20, 300);
      read_ack_max = read_ack_min + random_range(0, 600);
      traffic(random_range(40, 200), random_range(10, 50), 1);
      wait_sent();
      if (chance(50)) begin
        cycles(gap);
        continue;
      end

      // registers while the block is asleep
      idle(random_range(160, 300));
      check_status_idle();
      check_counters();
      csr_write(12'h008, {16'h0, 16'(random32()) & 16'h00FF | 16'h0001});
      set_range(1, {1'b1, 39'(random32())}, 40'hFF_FFFF_FFFF, chance(70));
      csr_write(12'h010 + 12'(4 * random_range(0, COUNTERS - 1)), '0);
      csr_check(12'h008);
      for (int offset = 12'h110; offset <= 12'h11C; offset += 4)
        csr_check(12'(offset));
      check_counters();
      cycles(gap);
    end
    cpl_ready_percent = 100;
    for (int port = 0; port < 4; port++)
      cmd_ready_percent[port] = 100;
    wait_quiet();
    check_counters();
  endtask

  // A run holds one test, or two with +then=NAME, the second after a reset of
  // both domains.
  task automatic run_test();
    test_start = cycle;
    random_state = 32'h1234_5678;
    foreach (test_name[position])
      random_state = random_state * 31 + test_name[position];
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "duplicates": test_duplicates();
      "replay_refused": test_replay_refused();
      "unseen_all": test_unseen_all();
      "checks": test_checks();
      "backpressure": test_backpressure();
      "fill": test_fill();
      "pulls": test_pulls();
      "pull_ahead": test_pull_ahead();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_ctl": test_reset_ctl();
      "random": test_random();
      "wake": test_wake();
      "reset_asleep": test_reset_asleep();
      "idle_gaps": test_idle_gaps();
      "failed_copy": test_failed_copy();
      "read_ack_race": test_read_ack_race();
      "retry_rate": test_retry_rate();
      "reuse_beside_replay": test_reuse_beside_replay();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_quiet();
    check_status_idle();
    if (link_credits != CREDIT_POOL)
      fail($sformatf("link layer holds %0d credits at the end of %s, not the pool", link_credits, test_name));
  endtask

  initial begin
    model = new();
    for (int handle = 0; handle < 2048; handle++)
      handle_busy[handle] = 0;
    for (int entry = 0; entry < 256; entry++)
      entry_busy[entry] = 0;
    for (int port = 0; port < 4; port++)
      for (int bank = 0; bank < 8; bank++)
        latency_seen[port][bank] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_test();
    if ($value$plusargs("then=%s", test_name)) begin
      restart();
      run_test();
    end
    errors += model.errors;
    $display("%s", model.summary());
    if (latency_measured) begin
      $display("FIGURE pull_latency_cycles %0d", pull_latency_max);
      $display("FIGURE replay_latency_cycles %0d", replay_latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
