// Top testbench
`timescale 1ns/1ps

module wmb_top_tb;
  import wmb_model::*;
  import wmb_bench::*;

  // Clocks and resets
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic [7:0] ch_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [7:0] ch_rst_n;
  real core_period;

  // Channels
  logic [7:0] ch_valid;
  logic [7:0] ch_ready;
  logic [7:0] ch_busy;
  logic [63:0] ch_data [8];
  logic [7:0] ch_be [8];
  logic [45:0] ch_addr [8];
  logic [5:0] ch_offset [8];

  // Host port
  logic d2h_req_valid;
  logic [2:0] d2h_req_opcode;
  logic [45:0] d2h_req_addr;
  logic [5:0] d2h_req_cqid;
  logic d2h_req_credit;
  logic d2h_data_valid;
  logic d2h_data_fwd;
  logic [11:0] d2h_data_tag;
  logic [511:0] d2h_data_data;
  logic d2h_data_credit;
  logic d2h_rsp_valid;
  logic [1:0] d2h_rsp_opcode;
  logic [11:0] d2h_rsp_uqid;
  logic d2h_rsp_void;
  logic [5:0] d2h_rsp_cqid;
  logic d2h_rsp_credit;
  logic h2d_req_valid;
  logic [1:0] h2d_req_opcode;
  logic [45:0] h2d_req_addr;
  logic [11:0] h2d_req_uqid;
  logic h2d_req_credit;
  logic h2d_rsp_valid;
  logic [2:0] h2d_rsp_opcode;
  logic [5:0] h2d_rsp_cqid;
  logic h2d_rsp_credit;
  logic h2d_data_valid;
  logic [5:0] h2d_data_cqid;
  logic [511:0] h2d_data_data;
  logic h2d_data_credit;

  // Register ring
  logic ring_in_valid;
  logic [2:0] ring_in_kind;
  logic [3:0] ring_in_hop;
  logic [3:0] ring_in_tag;
  logic [7:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [2:0] ring_out_kind;
  logic [3:0] ring_out_hop;
  logic [3:0] ring_out_tag;
  logic [7:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // Scan, held in functional mode
  logic scan_mode;
  logic scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

`define WMB_CHANNEL(n) \
    .ch``n``_clk(ch_clk[n]), \
    .ch``n``_rst_n(ch_rst_n[n]), \
    .ch``n``_valid(ch_valid[n]), \
    .ch``n``_ready(ch_ready[n]), \
    .ch``n``_data(ch_data[n]), \
    .ch``n``_be(ch_be[n]), \
    .ch``n``_addr(ch_addr[n]), \
    .ch``n``_offset(ch_offset[n]),

  wmb_top dut (
    `WMB_CHANNEL(0)
    `WMB_CHANNEL(1)
    `WMB_CHANNEL(2)
    `WMB_CHANNEL(3)
    `WMB_CHANNEL(4)
    `WMB_CHANNEL(5)
    `WMB_CHANNEL(6)
    `WMB_CHANNEL(7)
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .d2h_req_valid(d2h_req_valid),
    .d2h_req_opcode(d2h_req_opcode),
    .d2h_req_addr(d2h_req_addr),
    .d2h_req_cqid(d2h_req_cqid),
    .d2h_req_credit(d2h_req_credit),
    .d2h_data_valid(d2h_data_valid),
    .d2h_data_fwd(d2h_data_fwd),
    .d2h_data_tag(d2h_data_tag),
    .d2h_data_data(d2h_data_data),
    .d2h_data_credit(d2h_data_credit),
    .d2h_rsp_valid(d2h_rsp_valid),
    .d2h_rsp_opcode(d2h_rsp_opcode),
    .d2h_rsp_uqid(d2h_rsp_uqid),
    .d2h_rsp_void(d2h_rsp_void),
    .d2h_rsp_cqid(d2h_rsp_cqid),
    .d2h_rsp_credit(d2h_rsp_credit),
    .h2d_req_valid(h2d_req_valid),
    .h2d_req_opcode(h2d_req_opcode),
    .h2d_req_addr(h2d_req_addr),
    .h2d_req_uqid(h2d_req_uqid),
    .h2d_req_credit(h2d_req_credit),
    .h2d_rsp_valid(h2d_rsp_valid),
    .h2d_rsp_opcode(h2d_rsp_opcode),
    .h2d_rsp_cqid(h2d_rsp_cqid),
    .h2d_rsp_credit(h2d_rsp_credit),
    .h2d_data_valid(h2d_data_valid),
    .h2d_data_cqid(h2d_data_cqid),
    .h2d_data_data(h2d_data_data),
    .h2d_data_credit(h2d_data_credit),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_hop(ring_in_hop),
    .ring_in_tag(ring_in_tag),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_hop(ring_out_hop),
    .ring_out_tag(ring_out_tag),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef WMB_CHANNEL

  for (genvar channel = 0; channel < 8; channel++) begin : sources
    wmb_channel_driver #(.CHANNEL(channel)) source (
      .clk(ch_clk[channel]),
      .ready(ch_ready[channel]),
      .valid(ch_valid[channel]),
      .data(ch_data[channel]),
      .be(ch_be[channel]),
      .addr(ch_addr[channel]),
      .offset(ch_offset[channel]),
      .busy(ch_busy[channel])
    );
  end

  wmb_ring_master ring (
    .clk(ring_clk),
    .in_valid(ring_in_valid),
    .in_kind(ring_in_kind),
    .in_hop(ring_in_hop),
    .in_tag(ring_in_tag),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_kind(ring_out_kind),
    .out_hop(ring_out_hop),
    .out_tag(ring_out_tag),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data)
  );

  // Bench state
  string test_name;
  int unsigned seed;
  wmb_random random;
  wmb_random channel_random[8];
  wmb_random snoop_random;
  wmb_byte_source bytes;
  wmb_host_memory memory;
  wmb_expected_memory expected;
  wmb_top_registers top_registers;
  wmb_port_registers port_registers[8];
  wmb_host_controller host;
  bit monitor_on;
  bit bounds_on;
  bit traffic_on;
  bit snoops_on;
  int snoop_percent;
  bit snoop_stream_on;
  bit [19:0] stream_serial;
  bit record_evicts;
  int evict_order[$];
  bit [19:0] next_serial[8];
  int next_group;
  int running;
  bit line_counts_exact[8];
  longint rdown_edge[bit [45:0]];
  longint evict_edge[bit [45:0]];
  bit [2:0] first_opcode[bit [45:0]];
  bit [5:0] first_cqid[bit [45:0]];

  // Generate the clocks, each channel at its own phase
  initial begin
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    ch_clk = '0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #1.301;
        forever #5.0 ring_clk = ~ring_clk;
      end
      begin
        #2.013;
        forever #5.0 scan_clk = ~scan_clk;
      end
    join_none
  end

  for (genvar channel = 0; channel < 8; channel++) begin : channel_clocks
    initial begin
      #(0.371 + 0.3 * channel);
      forever #1.25 ch_clk[channel] = ~ch_clk[channel];
    end
  end

  // Count cycles
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Drive the controller's side of the link
  //
  // Snoop targets are picked here, after the monitor has sampled the edge,
  // so that the choice never depends on which process runs first at it.
  always @(negedge core_clk) begin
    if (host != null) begin
      pick_snoop();
      host.drive(core_cycle);
      d2h_req_credit <= host.drive_request_credit;
      d2h_data_credit <= host.drive_data_credit;
      d2h_rsp_credit <= host.drive_response_credit;
      h2d_req_valid <= host.drive_snoop;
      h2d_req_opcode <= host.drive_snoop_opcode;
      h2d_req_addr <= host.drive_snoop_addr;
      h2d_req_uqid <= host.drive_snoop_uqid;
      h2d_rsp_valid <= host.drive_response;
      h2d_rsp_opcode <= host.drive_response_opcode;
      h2d_rsp_cqid <= host.drive_response_cqid;
      h2d_data_valid <= host.drive_data;
      h2d_data_cqid <= host.drive_data_cqid;
      h2d_data_data <= host.drive_data_line;
    end
  end

  // Check the block's side of the link
  always @(posedge core_clk) begin
    if (monitor_on) begin
      if ((d2h_req_valid !== 1'b0 && d2h_req_valid !== 1'b1) || (d2h_data_valid !== 1'b0 && d2h_data_valid !== 1'b1) ||
          (d2h_rsp_valid !== 1'b0 && d2h_rsp_valid !== 1'b1))
        fail("a D2H valid is unknown");
      if ((h2d_req_credit !== 1'b0 && h2d_req_credit !== 1'b1) || (h2d_rsp_credit !== 1'b0 && h2d_rsp_credit !== 1'b1) ||
          (h2d_data_credit !== 1'b0 && h2d_data_credit !== 1'b1))
        fail("an H2D credit is unknown");
      host.sample(core_cycle,
                  d2h_req_valid === 1'b1, d2h_req_opcode, d2h_req_addr, d2h_req_cqid,
                  d2h_data_valid === 1'b1, d2h_data_fwd === 1'b1, d2h_data_tag, d2h_data_data,
                  d2h_rsp_valid === 1'b1, d2h_rsp_opcode, d2h_rsp_uqid, d2h_rsp_void === 1'b1, d2h_rsp_cqid,
                  h2d_req_credit === 1'b1, h2d_rsp_credit === 1'b1, h2d_data_credit === 1'b1);
    end
  end

  // Record the edge of every RdOwn
  always @(posedge core_clk) begin
    if (monitor_on && d2h_req_valid === 1'b1 && d2h_req_opcode == 3'd1)
      rdown_edge[d2h_req_addr] = core_cycle;
  end

  // Record the edge of every DirtyEvict
  always @(posedge core_clk) begin
    if (monitor_on && d2h_req_valid === 1'b1 && d2h_req_opcode == D2H_DIRTY_EVICT) begin
      evict_edge[d2h_req_addr] = core_cycle;
      if (record_evicts)
        evict_order.push_back(d2h_req_cqid);
    end
  end

  // Record the first request of every address
  always @(posedge core_clk) begin
    if (monitor_on && d2h_req_valid === 1'b1 && !first_opcode.exists(d2h_req_addr)) begin
      first_opcode[d2h_req_addr] = d2h_req_opcode;
      first_cqid[d2h_req_addr] = d2h_req_cqid;
    end
  end

  // Forget the line counts of a port once its channel takes a beat
  //
  // A port's FULL_LINES and PARTIAL_LINES are predicted only after a reset
  // and after the directed lines of check_line_counters, because random
  // traffic can split or join lines in ways the pins do not show.
  for (genvar channel = 0; channel < 8; channel++) begin : line_count_watch
    always @(posedge ch_clk[channel]) begin
      if (ch_valid[channel] === 1'b1 && ch_ready[channel] === 1'b1)
        line_counts_exact[channel] = 0;
    end
  end

  // Hand paced beats to the channels
  //
  // The queue is drained from the channel clock, one beat every
  // pace_cycles[c] edges, so that the spacing of the beats does not depend
  // on when the core clock wakes the process that filled it.
  wmb_beat paced[8][$];
  int pace_cycles[8];
  int pace_wait[8];

  for (genvar channel = 0; channel < 8; channel++) begin : pacers
    always @(posedge ch_clk[channel]) begin
      if (pace_wait[channel] > 0) begin
        pace_wait[channel]--;
      end
      else if (paced[channel].size() > 0) begin
        feeds[channel].push(paced[channel].pop_front());
        pace_wait[channel] = pace_cycles[channel] - 1;
      end
    end
  end

  // Check the reset bounds at the pins
  int core_fall_core_edges;
  int core_high_edges;
  bit core_reset_seen;
  bit core_hold_ready;
  int core_fall_ch_edges [8];
  int ch_low_edges [8];

  always @(negedge core_rst_n) begin
    if (bounds_on) begin
      core_reset_seen = 1;
      core_hold_ready = 1;
      core_fall_core_edges = 0;
      core_high_edges = 0;
      foreach (core_fall_ch_edges[c])
        core_fall_ch_edges[c] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (bounds_on && core_reset_seen) begin
      core_fall_core_edges++;
      if (core_rst_n === 1'b0) begin
        core_high_edges = 0;
        if (core_fall_core_edges >= 5 &&
            (d2h_req_valid !== 1'b0 || d2h_data_valid !== 1'b0 || d2h_rsp_valid !== 1'b0 ||
             h2d_req_credit !== 1'b0 || h2d_rsp_credit !== 1'b0 || h2d_data_credit !== 1'b0))
          fail($sformatf("host port active at core_clk edge %0d of a core reset", core_fall_core_edges - 1));
      end
      else begin
        core_high_edges++;
        if (core_high_edges >= 5)
          core_hold_ready = 0;
        if (core_high_edges <= 5 && (h2d_req_credit !== 1'b0 || h2d_rsp_credit !== 1'b0 || h2d_data_credit !== 1'b0))
          fail($sformatf("H2D credit returned at core_clk edge %0d after the reset", core_high_edges - 1));
      end
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : channel_bounds
    always @(posedge ch_clk[channel]) begin
      if (bounds_on) begin
        if (ch_ready[channel] !== 1'b0 && ch_ready[channel] !== 1'b1)
          fail($sformatf("ch%0d_ready is unknown", channel));
        if (core_reset_seen) begin
          core_fall_ch_edges[channel]++;
          if (core_hold_ready && core_fall_ch_edges[channel] >= 7 && ch_ready[channel] !== 1'b0)
            fail($sformatf("ch%0d_ready high at its edge %0d of a core reset", channel, core_fall_ch_edges[channel] - 1));
        end
        if (ch_rst_n[channel] === 1'b0) begin
          ch_low_edges[channel]++;
          if (ch_low_edges[channel] >= 4 && ch_ready[channel] !== 1'b0)
            fail($sformatf("ch%0d_ready high after %0d edges sampled its reset low", channel, ch_low_edges[channel] - 1));
        end
        else begin
          ch_low_edges[channel] = 0;
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    fail("watchdog expired");
    $fatal(1, "watchdog");
  end

  // Wait helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit channels_idle();
    for (int c = 0; c < 8; c++)
      if (feeds[c].waiting.size() > 0 || ch_busy[c] !== 1'b0)
        return 0;
    return 1;
  endfunction

  task automatic wait_channels(int limit = 400000);
    int cycles;
    cycles = 0;
    while (!channels_idle()) begin
      wait_core(4);
      cycles += 4;
      if (cycles > limit) begin
        fail("the channels stopped taking beats");
        return;
      end
    end
  endtask

  // Ring access helpers
  task automatic ring_access(int node, bit write, bit [7:0] addr, bit [31:0] value, output bit [31:0] result);
    bit [2:0] status;
    ring.access(4'(node), write, addr, value, result, status);
    if (status != RING_ACK)
      fail($sformatf("ring %s of node %0d register %h ended with kind %0d", write ? "write" : "read", node, addr, status));
    else if (write && result != value)
      fail($sformatf("ring write of node %0d register %h acknowledged with %h", node, addr, result));
  endtask

  task automatic ring_write(int node, bit [7:0] addr, bit [31:0] value);
    bit [31:0] result;
    ring_access(node, 1, addr, value, result);
    if (node == 0)
      top_registers.write(addr, value);
    else
      port_registers[node - 1].write(addr, value);
  endtask

  task automatic ring_read(int node, bit [7:0] addr, output bit [31:0] value);
    ring_access(node, 0, addr, 0, value);
  endtask

  // Read a register, predicted exactly only while the block is quiet
  task automatic ring_check(int node, bit [7:0] addr, bit quiet);
    bit [31:0] value;
    bit [31:0] want;
    bit exact;
    ring_read(node, addr, value);
    if (node == 0) begin
      want = top_registers.expected(addr, exact);
      if (addr == 8'h04) begin
        want = {8'd0, 8'(host.response_credits), 8'(host.data_credits), 8'(host.request_credits)};
        exact = 1;
      end
      if (addr == 8'h18) begin
        want = 0;
        exact = 1;
      end
      if (!quiet && addr inside {8'h04, 8'h0C, 8'h10, 8'h14, 8'h18})
        exact = 0;
    end
    else begin
      want = port_registers[node - 1].expected(addr, exact);
      if (!quiet && addr inside {8'h0C, 8'h10, 8'h14, 8'h18})
        exact = 0;
      if (addr inside {8'h10, 8'h14} && !line_counts_exact[node - 1])
        exact = 0;
    end
    if (exact && value != want)
      fail($sformatf("node %0d register %h reads %h, expected %h", node, addr, value, want));
    else
      note($sformatf("node %0d register %h reads %h", node, addr, value));
  endtask

  task automatic set_timeouts(bit enable, int value);
    for (int p = 0; p < 8; p++) begin
      ring_write(p + 1, 8'h04, value);
      ring_write(p + 1, 8'h00, enable);
    end
  endtask

  // Traffic helpers
  //
  // Every channel draws from its own random stream, because the channel
  // threads wake at the same clock edge in an order that each simulator
  // chooses for itself.
  function automatic bit [45:0] fresh_address(int channel);
    bit [63:0] high;
    bit [45:0] addr;
    high = channel_random[channel].next();
    addr = {3'(channel), high[42:20], next_serial[channel]};
    next_serial[channel]++;
    return addr;
  endfunction

  function automatic void push_full_line(int channel, bit [45:0] addr);
    for (int lane = 0; lane < 8; lane++)
      feeds[channel].push(bytes.fragment(addr, 8 * lane, 8, 0));
  endfunction

  // Random fragments of several lines on one channel
  task automatic channel_traffic(int channel, int lines, int window, int partial_percent, int reuse_percent);
    wmb_address_queue active[$];
    bit [45:0] recent[$];
    int started;
    started = 0;
    while (started < lines || active.size() > 0) begin
      while (started < lines && active.size() < window) begin
        wmb_address_queue entry;
        bit [45:0] addr;
        wmb_beat pieces[$];
        entry = new();
        if (recent.size() > 0 && channel_random[channel].chance(reuse_percent))
          addr = recent[channel_random[channel].below(recent.size())];
        else
          addr = fresh_address(channel);
        cut_line(channel_random[channel], bytes, addr, FULL_MASK,
                 channel_random[channel].chance(partial_percent) ? 25 : 0, pieces);
        entry.beats = pieces;
        if (entry.beats.size() > 0)
          active.push_back(entry);
        recent.push_back(addr);
        if (recent.size() > 12)
          void'(recent.pop_front());
        started++;
      end
      if (active.size() > 0) begin
        int pick;
        pick = channel_random[channel].below(active.size());
        feeds[channel].push(active[pick].beats.pop_front());
        if (active[pick].beats.size() == 0)
          active.delete(pick);
      end
      while (feeds[channel].waiting.size() > 24)
        @(posedge core_clk);
    end
  endtask

  task automatic all_channels(int lines, int window, int partial_percent, int reuse_percent);
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          channel_traffic(channel, lines, window, partial_percent, reuse_percent);
          running--;
        end
      join_none
    end
    wait (running == 0);
  endtask

  // Background traffic and snoops
  task automatic start_background_traffic();
    traffic_on = 1;
    for (int c = 0; c < 8; c++) begin
      fork
        automatic int channel = c;
        while (traffic_on) begin
          if (feeds[channel].waiting.size() < 8)
            channel_traffic(channel, 2, 2, 30, 10);
          else
            @(posedge core_clk);
        end
      join_none
    end
  endtask

  task automatic stop_background_traffic();
    traffic_on = 0;
    wait_core(40);
    wait_channels();
  endtask

  // Snoop addresses that the block is likely to hold
  //
  // A snoop stream keeps one address queued, so the host snoops whenever it
  // holds a snoop credit. Its addresses lie above every channel's serials.
  function automatic void pick_snoop();
    if (snoop_stream_on && host.link_up && host.snoop_queue.size() == 0) begin
      host.snoop_queue.push_back({3'd5, 23'h5A5A5A, stream_serial});
      stream_serial++;
    end
    if (snoops_on && host.link_up && host.snoop_queue.size() == 0 && snoop_random.chance(snoop_percent)) begin
      bit [45:0] choices[$];
      foreach (host.by_cqid[cqid])
        choices.push_back(host.by_cqid[cqid].addr);
      if (host.rdown_addrs.size() > 0)
        choices.push_back(host.rdown_addrs[host.rdown_addrs.size() - 1]);
      if (choices.size() > 0)
        host.snoop_queue.push_back(choices[snoop_random.below(choices.size())]);
    end
  endfunction

  // Wait until every beat has left the block and the host is idle
  task automatic wait_quiet(int limit = 300000);
    int cycles;
    int unsigned seen;
    wait_channels();
    cycles = 0;
    forever begin
      seen = host.write_count + host.rdown_count + host.snoop_count;
      while (!host.idle()) begin
        wait_core(8);
        cycles += 8;
        if (cycles > limit) begin
          fail($sformatf("the host still waits after %0d cycles: %0d requests, %0d snoops",
                         limit, host.by_cqid.size(), host.snoops.size()));
          foreach (host.by_cqid[cqid]) begin
            note($sformatf("CQID %0d opcode %0d addr %h go %0d data %0d pulled %0d", cqid, host.by_cqid[cqid].opcode,
                           host.by_cqid[cqid].addr, host.by_cqid[cqid].go_edge, host.by_cqid[cqid].data_edge,
                           host.by_cqid[cqid].pulled));
            break;
          end
          return;
        end
      end
      wait_core(400);
      cycles += 400;
      if (host.idle() && seen == host.write_count + host.rdown_count + host.snoop_count)
        break;
      if (cycles > limit) begin
        fail("the block never went quiet");
        return;
      end
    end
  endtask

  // Flush every port and compare host memory
  task automatic flush_and_check(bit counters);
    string first_difference;
    int differences;
    bit [31:0] value;
    snoops_on = 0;
    host.hold_go = 0;
    host.hold_data = 0;
    host.hold_pulls = 0;
    host.hold_request_credits = 0;
    host.hold_data_credits = 0;
    host.hold_response_credits = 0;
    host.hold_go_of.delete();
    host.hold_data_of.delete();
    host.hold_pull_of.delete();
    wait_channels();
    set_timeouts(1, 16);
    wait_quiet();
    if (counters)
      check_line_counters();
    differences = expected.compare(first_difference);
    if (differences != 0)
      fail($sformatf("host memory differs in %0d lines, first at %s", differences, first_difference));
    else
      note($sformatf("host memory agrees: %0d writes, %0d RdOwn, %0d snoops, %0d lines ignored",
                     host.write_count, host.rdown_count, host.snoop_count, expected.ignored.size()));
    note($sformatf("%0d DirtyEvicts, at most %0d of other lines ahead of one after its snoops", host.evict_count,
                   host.evict_turn_peak));
    ring_check(0, 8'h18, 1);
    if (counters) begin
      ring_check(0, 8'h04, 1);
      ring_check(0, 8'h0C, 1);
      ring_check(0, 8'h10, 1);
      ring_check(0, 8'h14, 1);
      for (int p = 0; p < 8; p++)
        ring_check(p + 1, 8'h0C, 1);
    end
  endtask

  // Count known lines in every port
  //
  // Each channel sends single-beat partial lines whose addresses differ from
  // the first in one of bits 0 to 5, and two whole lines. The first line's GO
  // is held, so it stays in OWN_WAIT while the line that differs from it only
  // in bit 5 is granted. That line must make its own RdOwn.
  task automatic check_line_counters();
    bit [31:0] full_before[8];
    bit [31:0] partial_before[8];
    note("line counters of every port");

    // Read the counts of the quiet block
    for (int p = 0; p < 8; p++) begin
      ring_read(p + 1, 8'h10, full_before[p]);
      ring_read(p + 1, 8'h14, partial_before[p]);
      if (line_counts_exact[p] &&
          (full_before[p] != port_registers[p].full_lines || partial_before[p] != port_registers[p].partial_lines))
        fail($sformatf("port %0d counts %0d full and %0d partial lines, expected %0d and %0d", p,
                       full_before[p], partial_before[p], port_registers[p].full_lines, port_registers[p].partial_lines));
    end

    // Send the lines
    set_timeouts(1, 200);
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          bit [45:0] base;
          bit [45:0] neighbour;
          int cycles;
          next_serial[channel] = (next_serial[channel] + 20'hFF) & ~20'hFF;
          base = fresh_address(channel);
          next_serial[channel] += 20'hFF;
          neighbour = base ^ 46'h20;
          host.hold_go_of[base] = 1;
          feeds[channel].push(bytes.fragment(base, 8 * channel_random[channel].below(8), 8, 0));
          for (int b = 0; b < 5; b++)
            feeds[channel].push(bytes.fragment(base ^ (46'd1 << b), 8 * channel_random[channel].below(8), 8, 0));
          push_full_line(channel, base ^ 46'h40);
          push_full_line(channel, base ^ 46'h80);

          // Send the bit 5 neighbour once the first line waits for GO
          cycles = 0;
          while (!rdown_edge.exists(base) && cycles < 2000) begin
            @(posedge core_clk);
            cycles++;
          end
          if (!rdown_edge.exists(base))
            fail($sformatf("channel %0d line %h made no RdOwn", channel, base));
          feeds[channel].push(bytes.fragment(neighbour, 8 * channel_random[channel].below(8), 8, 0));
          cycles = 0;
          while (!rdown_edge.exists(neighbour) && cycles < 2000) begin
            @(posedge core_clk);
            cycles++;
          end
          if (!rdown_edge.exists(neighbour))
            fail($sformatf("channel %0d line %h made no RdOwn while %h waited for GO", channel, neighbour, base));
          host.hold_go_of.delete(base);
          running--;
        end
      join_none
    end
    wait (running == 0);
    wait_channels();
    set_timeouts(1, 16);
    wait_quiet();

    // Compare the counts
    for (int p = 0; p < 8; p++) begin
      port_registers[p].full_lines = full_before[p] + 2;
      port_registers[p].partial_lines = partial_before[p] + 7;
      line_counts_exact[p] = 1;
      ring_check(p + 1, 8'h10, 1);
      ring_check(p + 1, 8'h14, 1);
    end
  endtask

  // Check that lone partial lines wait out TIMEOUT
  //
  // Every channel holds one live line at a time, so no set conflict can
  // evict a line early. Fresh addresses reach many slots. One address is
  // then sent twice at each core cycle of a 64-cycle frame, so its slot
  // takes a beat at every offset within the frame. Each resend waits until
  // the previous line of that address has completed at the host, so the new
  // line makes its own RdOwn.
  task automatic check_idle_time(int timeout, int lines);
    note($sformatf("idle time of lone partial lines with TIMEOUT at %0d", timeout));
    for (int p = 0; p < 8; p++) begin
      ring_write(p + 1, 8'h00, 32'd1);
      ring_write(p + 1, 8'h04, timeout);
    end

    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          longint shortest;
          longint longest;
          bit [45:0] repeated;
          shortest = -1;
          longest = 0;
          repeated = fresh_address(channel);
          for (int line = 0; line < 3 * lines; line++) begin
            bit [45:0] addr;
            longint taken;
            longint idle;
            int cycles;

            // Pick a fresh address, or resend one at a set phase
            if (line < lines) begin
              addr = fresh_address(channel);
            end
            else begin
              addr = repeated;
              cycles = 0;
              while ((host.rdown_of.exists(addr) || host.write_of.exists(addr)) && cycles < 2000) begin
                @(posedge core_clk);
                cycles++;
              end
              while (core_cycle % 64 != ((line - lines) / 2) % 64)
                @(posedge core_clk);
            end

            // Send one beat and wait for its RdOwn
            feeds[channel].push(bytes.fragment(addr, 8 * channel_random[channel].below(8), 8, 0));
            while (feeds[channel].waiting.size() > 0 || ch_busy[channel] !== 1'b0)
              @(posedge core_clk);
            taken = feeds[channel].recent[feeds[channel].recent.size() - 1].take_cycle;
            cycles = 0;
            while (!(rdown_edge.exists(addr) && rdown_edge[addr] > taken) && cycles <= timeout + 300) begin
              @(posedge core_clk);
              cycles++;
            end
            if (!(rdown_edge.exists(addr) && rdown_edge[addr] > taken)) begin
              fail($sformatf("channel %0d line %h made no RdOwn within %0d cycles of its last beat",
                             channel, addr, timeout + 300));
              break;
            end

            // Check the idle time from the channel edge
            idle = rdown_edge[addr] - taken;
            if (idle < timeout)
              fail($sformatf("channel %0d line %h made its RdOwn %0d cycles after its last beat with TIMEOUT at %0d",
                             channel, addr, idle, timeout));
            if (shortest < 0 || idle < shortest)
              shortest = idle;
            if (idle > longest)
              longest = idle;
            if (line < lines)
              repeat (channel_random[channel].below(64)) @(posedge core_clk);
          end
          note($sformatf("channel %0d: RdOwn %0d to %0d cycles after the last beat", channel, shortest, longest));
          running--;
        end
      join_none
    end
    wait (running == 0);
  endtask

  // Check that lines fed faster than TIMEOUT leave whole
  //
  // A paced line takes a 1-byte beat every four channel cycles (8.5 core
  // cycles) against a TIMEOUT of 17, so it must never time out. It must
  // leave as one full line, make no RdOwn and leave PARTIAL_LINES where it
  // was. Each round covers both ways of a set. With grants stopped, every
  // channel parks three full lines, so that the slot of the last one, at
  // address X, stays pending, and a paced line of X then takes the other way
  // of its set. With grants running again, two fresh paced lines follow,
  // taken in turn.
  task automatic check_busy_lines(int timeout, int rounds);
    bit [31:0] full_before[8];
    bit [31:0] partial_before[8];
    bit [45:0] sent[$];
    wmb_beat beats[$];
    int lines_sent[8];
    int widest;
    int checked;
    int unsigned errors_before;
    note($sformatf("lines fed faster than TIMEOUT at %0d", timeout));
    errors_before = error_count;
    checked = 0;
    wait_quiet();

    // Read the counts of the quiet block
    for (int p = 0; p < 8; p++) begin
      ring_read(p + 1, 8'h10, full_before[p]);
      ring_read(p + 1, 8'h14, partial_before[p]);
      ring_write(p + 1, 8'h00, 32'd1);
      ring_write(p + 1, 8'h04, timeout);
      lines_sent[p] = 0;
    end

    for (int round = 0; round < rounds; round++) begin
      bit [45:0] parked[8];

      // Park three full lines on every channel with grants stopped
      ring_write(0, 8'h00, 32'd0);
      for (int c = 0; c < 8; c++) begin
        running++;
        fork
          automatic int channel = c;
          begin
            push_full_line(channel, fresh_address(channel));
            push_full_line(channel, fresh_address(channel));
            parked[channel] = fresh_address(channel);
            push_full_line(channel, parked[channel]);
            lines_sent[channel] += 3;
            while (feeds[channel].waiting.size() > 0 || ch_busy[channel] !== 1'b0)
              @(posedge core_clk);
            wait_core(40);
            running--;
          end
        join_none
      end
      wait (running == 0);

      // Feed the parked address again, then a fresh pair with grants running
      for (int step = 0; step < 2; step++) begin
        for (int c = 0; c < 8; c++) begin
          running++;
          fork
            automatic int channel = c;
            begin
              bit [45:0] lines[$];
              wmb_beat pieces[$][$];
              int cycles;
              if (step == 0) begin
                lines.push_back(parked[channel]);
                pace_cycles[channel] = 4;
              end
              else begin
                lines.push_back(fresh_address(channel));
                lines.push_back(fresh_address(channel));
                pace_cycles[channel] = 2;
              end

              // Cut each line into 1-byte beats in random order
              foreach (lines[k]) begin
                wmb_beat line_beats[$];
                sent.push_back(lines[k]);
                lines_sent[channel]++;
                for (int first = 0; first < 64; first++)
                  line_beats.push_back(bytes.fragment(lines[k], first, 1,
                                                      channel_random[channel].below(first < 7 ? first + 1 : 8)));
                for (int i = 63; i > 0; i--) begin
                  int j;
                  wmb_beat swap;
                  j = channel_random[channel].below(i + 1);
                  swap = line_beats[i];
                  line_beats[i] = line_beats[j];
                  line_beats[j] = swap;
                end
                pieces.push_back(line_beats);
              end

              // Feed the lines in turn and keep the beats for the gap check
              for (int beat = 0; beat < 64; beat++)
                foreach (pieces[k]) begin
                  paced[channel].push_back(pieces[k][beat]);
                  beats.push_back(pieces[k][beat]);
                end
              cycles = 0;
              while ((paced[channel].size() > 0 || feeds[channel].waiting.size() > 0 || ch_busy[channel] !== 1'b0) &&
                     cycles < 4000) begin
                @(posedge core_clk);
                cycles++;
              end
              if (cycles >= 4000) begin
                fail($sformatf("channel %0d stopped taking paced beats", channel));
                paced[channel].delete();
              end
              running--;
            end
          join_none
        end
        wait (running == 0);
        if (step == 0)
          ring_write(0, 8'h00, 32'd1);
      end

      // Let every line of the round leave whole, so that no slot stays pending
      wait_quiet();
      for (; checked < sent.size(); checked++)
        if (rdown_edge.exists(sent[checked]))
          fail($sformatf("line %h fed faster than TIMEOUT made a RdOwn", sent[checked]));
      if (error_count > errors_before)
        break;
    end

    // The case holds only if no paced line waited near TIMEOUT for a beat
    widest = 0;
    begin
      longint last_take[bit [45:0]];
      foreach (beats[i]) begin
        if (last_take.exists(beats[i].addr) && beats[i].take_cycle - last_take[beats[i].addr] > widest)
          widest = int'(beats[i].take_cycle - last_take[beats[i].addr]);
        last_take[beats[i].addr] = beats[i].take_cycle;
      end
    end
    note($sformatf("%0d paced lines, at most %0d core cycles between beats of a line", sent.size(), widest));
    if (widest > 10)
      fail($sformatf("a paced line waited %0d core cycles for a beat, too close to TIMEOUT at %0d", widest, timeout));

    // Compare the line counts
    for (int p = 0; p < 8; p++) begin
      port_registers[p].full_lines = full_before[p] + lines_sent[p];
      port_registers[p].partial_lines = partial_before[p];
      line_counts_exact[p] = 1;
      ring_check(p + 1, 8'h10, 1);
      ring_check(p + 1, 8'h14, 1);
    end
  endtask

  // Wait for a condition on the host, bounded
  task automatic wait_rdown(bit [45:0] addr, int limit);
    int cycles;
    cycles = 0;
    while (!host.rdown_of.exists(addr)) begin
      wait_core(1);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no RdOwn of %h arrived", addr));
        return;
      end
    end
  endtask

  task automatic wait_write(bit [45:0] addr, int limit);
    int cycles;
    cycles = 0;
    while (!host.write_of.exists(addr)) begin
      wait_core(1);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no write of %h arrived", addr));
        return;
      end
    end
  endtask

  // Poll LIVE until it shows a number of live buffer lines
  task automatic wait_live(int lines, int reads, output bit [31:0] value);
    for (int read = 0; read < reads; read++) begin
      ring_read(0, 8'h18, value);
      if (value[6:0] == 7'(lines)) begin
        note($sformatf("LIVE reads %h", value));
        return;
      end
      wait_core(50);
    end
    fail($sformatf("LIVE reads %h, not %0d live buffer lines", value, lines));
  endtask

  task automatic snoop_and_wait(bit [45:0] addr, int limit, output wmb_snoop snoop);
    int cycles;
    bit [11:0] uqid;
    uqid = host.next_uqid;
    host.snoop_queue.push_back(addr);
    cycles = 0;
    snoop = null;
    while (snoop == null || !snoop.answered) begin
      wait_core(1);
      if (snoop == null && host.snoops.exists(uqid))
        snoop = host.snoops[uqid];
      cycles++;
      if (snoop != null && !host.snoops.exists(uqid))
        break;
      if (cycles > limit) begin
        fail($sformatf("snoop of %h not answered in %0d cycles", addr, limit));
        return;
      end
    end
    note($sformatf("snoop of %h answered %s", addr, snoop.forwarded ? "RspIFwdM" : "RspIHitI"));
  endtask

  // Measure lines issued per cycle from a backlog in every port
  //
  // Grants are stopped through the ring until every channel is held off,
  // so each port holds whole lines and a full FIFO. Once grants resume, the
  // window runs from the first write until some port has written the last
  // line that it had taken before the release, so every port holds lines
  // throughout.
  task automatic measure_d2h();
    bit [45:0] lines_of [8][$];
    int unsigned taken_at_release [8];
    longint first_edge;
    longint end_edge;
    int count;
    int empty_cycles;
    real rate;
    note("d2h measurement");
    host.credit_delay_max = 2;
    host.pull_delay_max = 4;
    host.done_delay_max = 4;
    host.go_delay_max = 4;
    host.data_delay_max = 4;
    for (int i = 0; i < 96; i++) begin
      host.request_due.push_back(core_cycle);
      host.data_due.push_back(core_cycle);
    end
    ring_write(0, 8'h00, 32'd0);
    for (int c = 0; c < 8; c++)
      feeds[c].taken_count = 0;

    // Send whole lines until every channel is held off
    begin
      int low_run [8];
      bit all_low;
      foreach (low_run[c])
        low_run[c] = 0;
      all_low = 0;
      for (int cycle = 0; cycle < 40000 && !all_low; cycle++) begin
        @(posedge core_clk);
        all_low = 1;
        for (int c = 0; c < 8; c++) begin
          if (ch_ready[c] === 1'b0)
            low_run[c]++;
          else
            low_run[c] = 0;
          if (low_run[c] < 150) begin
            all_low = 0;
            if (feeds[c].waiting.size() < 16 && lines_of[c].size() < 200) begin
              bit [45:0] addr;
              addr = fresh_address(c);
              lines_of[c].push_back(addr);
              push_full_line(c, addr);
            end
          end
        end
      end
      if (!all_low) begin
        fail("the ports never backed up with grants stopped");
        ring_write(0, 8'h00, 32'd1);
        return;
      end
    end
    for (int c = 0; c < 8; c++) begin
      taken_at_release[c] = feeds[c].taken_count / 8;
      feeds[c].waiting.delete();
    end
    host.write_edges.delete();
    host.write_addrs.delete();
    host.record_writes = 1;
    host.response_starved = 0;
    ring_write(0, 8'h00, 32'd1);
    wait_channels();
    wait_core(400);
    host.record_writes = 0;

    // Find the window
    if (host.write_edges.size() == 0) begin
      fail("no write after grants resumed");
      return;
    end
    first_edge = host.write_edges[0];
    end_edge = -1;
    for (int c = 0; c < 8; c++) begin
      longint last;
      note($sformatf("channel %0d held %0d whole lines at the release", c, taken_at_release[c]));
      if (taken_at_release[c] == 0) begin
        fail($sformatf("channel %0d held only %0d lines at the release", c, taken_at_release[c]));
        return;
      end
      last = -1;
      foreach (host.write_addrs[i])
        if (host.write_addrs[i] == lines_of[c][taken_at_release[c] - 1])
          last = host.write_edges[i];
      if (last < 0) begin
        fail($sformatf("the last held line of channel %0d was never written", c));
        return;
      end
      if (end_edge < 0 || last < end_edge)
        end_edge = last;
    end
    count = 0;
    foreach (host.write_edges[i])
      if (host.write_edges[i] >= first_edge && host.write_edges[i] <= end_edge)
        count++;
    if (count < 16) begin
      fail($sformatf("the d2h window holds only %0d writes", count));
      return;
    end
    rate = real'(count) / real'(end_edge - first_edge + 1);
    note($sformatf("%0d writes in %0d core cycles, completions held %0d cycles for want of an H2D response credit",
                   count, end_edge - first_edge + 1, host.response_starved));
    empty_cycles = 0;
    for (int i = 1; i < host.write_edges.size() && host.write_edges[i] <= end_edge; i++)
      if (host.write_edges[i] != host.write_edges[i - 1] + 1) begin
        note($sformatf("no write in the %0d cycles before cycle %0d of the window",
                       host.write_edges[i] - host.write_edges[i - 1] - 1, host.write_edges[i] - first_edge));
        empty_cycles += host.write_edges[i] - host.write_edges[i - 1] - 1;
      end
    note($sformatf("%0d cycles of the window without a write", empty_cycles));
    $display("FIGURE d2h_gbps %0.2f", rate * 64.0 * 0.85);
    host.credit_delay_max = 8;
    host.pull_delay_max = 30;
    host.done_delay_max = 10;
    host.go_delay_max = 20;
    host.data_delay_max = 20;
  endtask

  // Check the latency of a lone full line on each channel
  task automatic check_latency();
    note("latency of a lone full line on each channel");
    host.write_edges.delete();
    host.write_addrs.delete();
    host.record_writes = 1;
    for (int c = 0; c < 8; c++) begin
      bit [45:0] addr;
      longint taken;
      longint issued;
      real latency;
      addr = fresh_address(c);
      push_full_line(c, addr);
      wait_channels();
      wait_core(60);
      taken = feeds[c].recent[feeds[c].recent.size() - 1].take_cycle;
      issued = -1;
      foreach (host.write_addrs[i])
        if (host.write_addrs[i] == addr)
          issued = host.write_edges[i];
      if (issued < 0) begin
        fail($sformatf("the lone full line of channel %0d was not written", c));
        continue;
      end
      latency = real'(issued - taken) * core_period;
      note($sformatf("channel %0d: ItoMWr %0.2f ns after the last beat was taken", c, latency));
      if (latency > 2 * 2.5 + 15 * core_period)
        fail($sformatf("channel %0d line took %0.2f ns from its last beat to its ItoMWr", c, latency));
    end
    host.record_writes = 0;
  endtask

  // Test: sustained workload and the D2H figure
  task automatic test_workload();
    set_timeouts(1, 200);
    check_latency();
    note("sustained traffic on every channel");
    snoops_on = 1;
    snoop_percent = 2;
    all_channels(30, 6, 15, 10);
    snoops_on = 0;
    wait_quiet();
    measure_d2h();
    note("sustained traffic after the measurement");
    snoops_on = 1;
    all_channels(20, 6, 15, 10);
    flush_and_check(1);
  endtask

  // Test: random traffic, reordered answers and snoops
  task automatic test_random();
    host.go_delay_max = 60;
    host.data_delay_max = 60;
    host.pull_delay_max = 120;
    host.done_delay_max = 40;
    host.credit_delay_max = 20;
    set_timeouts(1, 24 + random.below(200));
    snoops_on = 1;
    snoop_percent = 4;
    note("random fragments on every channel");
    all_channels(30, 10, 40, 30);
    note("lines written by all channels, each owning its own bytes");
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          for (int round = 0; round < 16; round++) begin
            bit [45:0] addr;
            bit [63:0] owned;
            wmb_beat pieces[$];
            addr = {3'd7, 43'h1234} + 46'(channel_random[channel].below(6));
            for (int b = 0; b < 64; b++)
              owned[b] = (b % 8) == channel;
            cut_line(channel_random[channel], bytes, addr, owned, 10, pieces);
            foreach (pieces[i])
              feeds[channel].push(pieces[i]);
            repeat (channel_random[channel].range(40, 400)) @(posedge core_clk);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    flush_and_check(1);
  endtask

  // Test: snoops against each state of a line
  task automatic test_snoop();
    wmb_snoop snoop;
    bit [45:0] addr;
    bit [31:0] value;
    set_timeouts(1, 8);

    note("snoop before GO");
    addr = fresh_address(0);
    host.hold_go_of[addr] = 1;
    host.hold_data_of[addr] = 1;
    feeds[0].push(bytes.fragment(addr, 10, 6, 1));
    wait_rdown(addr, 2000);
    snoop_and_wait(addr, 400, snoop);
    if (snoop != null && snoop.forwarded)
      fail("snoop before GO was forwarded");
    host.hold_go_of.delete();
    host.hold_data_of.delete();
    wait_quiet();

    note("snoop between GO and data");
    addr = fresh_address(0);
    host.hold_data_of[addr] = 1;
    feeds[0].push(bytes.fragment(addr, 30, 8, 0));
    feeds[0].push(bytes.fragment(addr, 2, 3, 3));
    wait_rdown(addr, 2000);
    while (host.by_cqid[host.rdown_of[addr]].go_edge < 0)
      wait_core(1);
    wait_core(5);
    host.snoop_queue.push_back(addr);
    wait_core(60);
    foreach (host.snoops[uqid])
      if (host.snoops[uqid].addr == addr && host.snoops[uqid].answered)
        fail("snoop after GO was answered before the line's data");
    host.hold_data_of.delete();
    wait_quiet();

    // Hold the response credits back, so that the line merges with write
    // credits free while the snoop that waits for it cannot be answered yet.
    note("snoop between GO and data, with the response credit held back");
    begin
      bit [11:0] uqid;
      int cycles;
      addr = fresh_address(0);
      host.hold_data_of[addr] = 1;
      feeds[0].push(bytes.fragment(addr, 12, 8, 0));
      wait_rdown(addr, 2000);
      while (host.by_cqid[host.rdown_of[addr]].go_edge < 0)
        wait_core(1);

      // Use up the block's response credits on snoops of lines it does not hold
      host.hold_response_credits = 1;
      for (int i = 0; i < 8 && host.response_credits > 0; i++)
        snoop_and_wait(fresh_address(1), 400, snoop);
      if (host.response_credits > 0)
        fail($sformatf("the block still holds %0d response credits", host.response_credits));

      // Snoop the owned line, then let its data arrive
      uqid = host.next_uqid;
      host.snoop_queue.push_back(addr);
      wait_core(10);
      host.hold_data_of.delete();
      wait_core(60);
      if (host.write_of.exists(addr))
        fail($sformatf("the merged line %h issued a write while a snoop waited for it", addr));
      snoop = host.snoops.exists(uqid) ? host.snoops[uqid] : null;
      host.hold_response_credits = 0;

      // Expect the held snoop to take the line
      cycles = 0;
      while (snoop != null && !snoop.answered && cycles < 400) begin
        wait_core(1);
        cycles++;
      end
      if (snoop == null || !snoop.answered)
        fail($sformatf("the held snoop of %h was not answered", addr));
      else if (!snoop.forwarded)
        fail($sformatf("the held snoop of %h was answered RspIHitI", addr));
      else
        note($sformatf("held snoop of %h answered RspIFwdM", addr));
    end
    wait_quiet();

    // Take the RdOwn first, because requests leave in grant order and it
    // would otherwise wait behind the parked writes.
    note("snoop after the merge, with every write waiting for a pull");
    addr = fresh_address(0);
    host.hold_go_of[addr] = 1;
    feeds[0].push(bytes.fragment(addr, 40, 8, 0));
    wait_rdown(addr, 2000);
    host.hold_pulls = 1;
    for (int line = 0; line < 10; line++)
      push_full_line(1 + line % 3, fresh_address(1 + line % 3));
    wait_channels();
    wait_core(300);
    if (host.data_credits > 1)
      fail($sformatf("the block holds %0d data credits with every pull withheld", host.data_credits));
    host.hold_go_of.delete();
    while (host.rdown_of.exists(addr) && host.by_cqid[host.rdown_of[addr]].data_edge < 0)
      wait_core(1);
    wait_core(20);
    snoop_and_wait(addr, 400, snoop);
    if (snoop != null && !snoop.forwarded)
      fail("snoop of a merged line was not forwarded");
    host.hold_pulls = 0;
    wait_quiet();

    note("snoop of an issued write");
    addr = fresh_address(2);
    host.hold_pull_of[addr] = 1;
    push_full_line(2, addr);
    wait_write(addr, 2000);
    wait_core(10);
    snoop_and_wait(addr, 400, snoop);
    if (snoop != null && !snoop.forwarded)
      fail("snoop of an issued write was not forwarded");
    note("second snoop of a voided write");
    snoop_and_wait(addr, 400, snoop);
    if (snoop != null && snoop.forwarded)
      fail("second snoop of a voided write was forwarded");
    host.hold_pull_of.delete();
    wait_quiet();

    note("GO_Err");
    host.go_error_percent = 100;
    addr = fresh_address(3);
    feeds[3].push(bytes.fragment(addr, 0, 4, 0));
    wait_rdown(addr, 2000);
    host.go_error_percent = 0;
    wait_quiet();
    ring_check(0, 8'h08, 1);
    ring_write(0, 8'h08, 32'h1234_5678);
    ring_check(0, 8'h08, 1);

    note("random snoops in traffic");
    snoops_on = 1;
    snoop_percent = 10;
    all_channels(12, 6, 50, 40);
    flush_and_check(1);
  endtask

  // Test: credits withheld, tracker and buffer full
  task automatic test_credit();
    bit [45:0] addr;
    bit [31:0] value;
    int unsigned writes_before;
    set_timeouts(1, 8);

    note("no data credit: a full line then a partial line of one address");
    host.hold_pulls = 1;
    for (int line = 0; line < 10; line++)
      push_full_line(1 + line % 3, fresh_address(1 + line % 3));
    wait_channels();
    wait_core(300);
    addr = fresh_address(0);
    push_full_line(0, addr);
    wait_channels();
    wait_core(100);
    feeds[0].push(bytes.fragment(addr, 12, 8, 2));
    wait_channels();
    wait_core(400);
    host.hold_pulls = 0;
    wait_quiet();
    foreach (host.rdown_addrs[i])
      if (host.rdown_addrs[i] == addr)
        fail($sformatf("RdOwn of %h, whose full line was parked", addr));

    note("a partial line then a full line of one address");
    addr = fresh_address(0);
    host.hold_go_of[addr] = 1;
    feeds[0].push(bytes.fragment(addr, 50, 8, 0));
    wait_rdown(addr, 2000);
    push_full_line(0, addr);
    wait_channels();
    wait_core(200);
    host.hold_go_of.delete();
    wait_quiet();

    note("a partial line behind an issued write of its address");
    addr = fresh_address(4);
    host.hold_pull_of[addr] = 1;
    push_full_line(4, addr);
    wait_write(addr, 2000);
    feeds[4].push(bytes.fragment(addr, 20, 4, 0));
    wait_channels();
    wait_core(100);
    push_full_line(4, addr);
    wait_channels();
    wait_core(200);
    if (host.rdown_of.exists(addr))
      fail("RdOwn issued while a write of its address was outstanding");
    host.hold_pull_of.delete();
    wait_quiet();

    note("tracker full");
    host.hold_go = 1;
    writes_before = host.write_count;
    for (int line = 0; line < 48; line++)
      feeds[line % 6].push(bytes.fragment(fresh_address(line % 6), 8 * (line % 8), 4, 0));
    for (int line = 0; line < 16; line++)
      push_full_line(7, fresh_address(7));
    wait_channels();
    wait_core(1500);
    if (host.own_wait_peak != 32)
      fail($sformatf("the tracker held %0d RdOwn at most, not 32", host.own_wait_peak));
    ring_read(0, 8'h18, value);
    note($sformatf("LIVE reads %h", value));
    if (value[13:8] != 6'd32)
      fail($sformatf("LIVE shows %0d lines in OWN_WAIT, not 32", value[13:8]));
    if (host.write_count - writes_before < 16)
      fail($sformatf("%0d full lines written while the tracker was full", host.write_count - writes_before));
    host.hold_go = 0;
    wait_quiet();

    note("no request credit");
    host.hold_request_credits = 1;
    for (int c = 0; c < 8; c++)
      for (int line = 0; line < 4; line++)
        push_full_line(c, fresh_address(c));
    wait_core(3000);
    host.hold_request_credits = 0;
    wait_quiet();

    note("every buffer line in use");
    host.hold_go = 1;
    host.hold_pulls = 1;
    for (int c = 0; c < 8; c++)
      for (int line = 0; line < 10; line++)
        push_full_line(c, fresh_address(c));
    for (int line = 0; line < 40; line++)
      feeds[line % 8].push(bytes.fragment(fresh_address(line % 8), 0, 8, 0));
    wait_core(4000);
    ring_read(0, 8'h18, value);
    note($sformatf("LIVE reads %h", value));
    if (value[6:0] != 7'd64)
      fail($sformatf("LIVE shows %0d buffer lines in use, not 64", value[6:0]));
    host.hold_go = 0;
    host.hold_pulls = 0;
    wait_quiet();

    note("random pull delays and few data credits");
    host.pull_delay_max = 300;
    all_channels(10, 4, 30, 20);
    host.pull_delay_max = 30;
    flush_and_check(1);

    // DirtyEvicts in turn over the CQIDs
    test_evict_turns();
  endtask

  // Test: partial lines completed at the top while others wait for RdOwn
  //
  // Every write waits for its pull, so the parked full lines hold back the
  // first requests granted after them, and the partial lines stay in
  // WAIT_RDOWN. No buffer line is freed before the waiting lines are
  // granted, so with lines taken in order one of the eight holds line 36.
  // The case fails if none of them made its first request with CQID 36, so
  // that another choice of lines cannot pass it unseen.
  task automatic test_complete();
    bit [45:0] completed[2];
    bit [45:0] waiting[8];
    int lane[2];
    bit [31:0] value;
    int unsigned rdowns_before;
    bit line_36_seen;
    set_timeouts(1, 8);
    rdowns_before = host.rdown_count;

    note("32 full lines with every write waiting for a pull");
    host.hold_pulls = 1;
    for (int line = 0; line < 32; line++)
      push_full_line(line % 8, fresh_address(line % 8));
    wait_channels();
    wait_live(32, 20, value);

    note("two partial lines to be completed, then eight more behind them");
    for (int i = 0; i < 2; i++) begin
      completed[i] = fresh_address(i);
      lane[i] = random.below(8);
      feeds[i].push(bytes.fragment(completed[i], 8 * lane[i], 8, 0));
    end
    wait_channels();
    wait_live(34, 20, value);
    for (int c = 0; c < 8; c++) begin
      waiting[c] = fresh_address(c);
      feeds[c].push(bytes.fragment(waiting[c], 8 * random.below(8), random.range(1, 8), 0));
    end
    wait_channels();
    wait_live(42, 20, value);
    if (host.rdown_count != rdowns_before)
      fail("a RdOwn left while parked full lines were granted ahead of it");

    note("complete one line with a partial line of its other bytes and one with a full line");
    for (int l = 0; l < 8; l++)
      if (l != lane[0])
        feeds[0].push(bytes.fragment(completed[0], 8 * l, 8, 0));
    push_full_line(1, completed[1]);
    wait_channels();
    wait_core(300);
    wait_live(42, 20, value);
    if (value[13:8] != 0)
      fail($sformatf("LIVE shows %0d lines in OWN_WAIT before any pull", value[13:8]));

    note("pull the writes");
    host.hold_pulls = 0;
    wait_quiet();

    // Check the first request of every line at the pins
    foreach (completed[i]) begin
      if (!first_opcode.exists(completed[i]))
        fail($sformatf("completed line %h made no request", completed[i]));
      else if (first_opcode[completed[i]] != D2H_ITOMWR)
        fail($sformatf("completed line %h made opcode %0d first, not ItoMWr", completed[i],
                       first_opcode[completed[i]]));
      else
        note($sformatf("completed line %h: ItoMWr with CQID %0d", completed[i], first_cqid[completed[i]]));
    end
    line_36_seen = 0;
    foreach (waiting[c]) begin
      if (!first_opcode.exists(waiting[c])) begin
        fail($sformatf("partial line %h made no request", waiting[c]));
        continue;
      end
      if (first_cqid[waiting[c]] == 6'd36)
        line_36_seen = 1;
      if (first_opcode[waiting[c]] != D2H_RDOWN)
        fail($sformatf("partial line %h made opcode %0d with CQID %0d before any RdOwn", waiting[c],
                       first_opcode[waiting[c]], first_cqid[waiting[c]]));
      else
        note($sformatf("partial line %h: RdOwn with CQID %0d", waiting[c], first_cqid[waiting[c]]));
    end
    if (!line_36_seen)
      fail("no waiting partial line held buffer line 36");
    flush_and_check(1);
  endtask

  // Test: merges that fill owned lines while later lines wait
  //
  // Two partial lines make their RdOwn, and the host holds back their GO and
  // data. Parked full lines then hold eight partial lines in WAIT_RDOWN as in
  // the complete run, one of them in buffer line 36. Merges fill the masks
  // of both owned lines, which must still wait in OWN_WAIT for their GO and
  // data. One must answer a snoop after its GO with RspIFwdM once its data
  // arrives, and the other must make its DirtyEvict after its GO and data.
  task automatic test_owned();
    bit [45:0] owned[2];
    wmb_host_request owned_request[2];
    bit [45:0] waiting[8];
    int lane;
    bit [31:0] value;
    int unsigned rdowns_before;
    int unsigned writes_before;
    bit [11:0] uqid;
    wmb_snoop snoop;
    longint released;
    int cycles;
    bit line_36_seen;
    set_timeouts(1, 8);
    rdowns_before = host.rdown_count;

    note("two partial lines make their RdOwn with their GO and data held");
    for (int i = 0; i < 2; i++) begin
      owned[i] = fresh_address(i);
      host.hold_go_of[owned[i]] = 1;
      host.hold_data_of[owned[i]] = 1;
    end
    lane = random.below(8);
    feeds[0].push(bytes.fragment(owned[0], 8 * lane, 8, 0));
    feeds[1].push(bytes.fragment(owned[1], 8 * random.below(8), random.range(1, 8), 0));
    for (int i = 0; i < 2; i++) begin
      wait_rdown(owned[i], 2000);
      if (!host.rdown_of.exists(owned[i]))
        return;
      owned_request[i] = host.by_cqid[host.rdown_of[owned[i]]];
      note($sformatf("owned line %h: RdOwn with CQID %0d", owned[i], owned_request[i].cqid));
    end

    note("32 full lines with every write waiting for a pull, then eight partial lines");
    host.hold_pulls = 1;
    for (int line = 0; line < 32; line++)
      push_full_line(line % 8, fresh_address(line % 8));
    wait_channels();
    wait_live(34, 20, value);
    for (int c = 0; c < 8; c++) begin
      waiting[c] = fresh_address(c);
      feeds[c].push(bytes.fragment(waiting[c], 8 * random.below(8), random.range(1, 8), 0));
    end
    wait_channels();
    wait_live(42, 20, value);
    if (host.rdown_count != rdowns_before + 2)
      fail("a RdOwn left while parked full lines were granted ahead of it");

    note("fill one owned mask with a partial line of its other bytes and the other with a full line");
    writes_before = host.write_count;
    for (int l = 0; l < 8; l++)
      if (l != lane)
        feeds[0].push(bytes.fragment(owned[0], 8 * l, 8, 0));
    push_full_line(1, owned[1]);
    wait_channels();
    wait_core(300);
    wait_live(42, 20, value);
    if (value[13:8] != 2)
      fail($sformatf("LIVE shows %0d lines in OWN_WAIT, not the 2 owned lines", value[13:8]));
    if (host.write_count != writes_before)
      fail($sformatf("%0d writes left while every pull was held", host.write_count - writes_before));

    // The held pulls leave the block its last data credit for the snoop's data.
    note("snoop the owned line after its GO, before its data");
    host.hold_go_of.delete(owned[1]);
    cycles = 0;
    while (owned_request[1].go_edge < 0 && cycles < 400) begin
      wait_core(1);
      cycles++;
    end
    if (owned_request[1].go_edge < 0)
      fail($sformatf("the host sent no GO for %h", owned[1]));
    wait_core(5);
    uqid = host.next_uqid;
    host.snoop_queue.push_back(owned[1]);
    snoop = null;
    cycles = 0;
    while (snoop == null && cycles < 100) begin
      wait_core(1);
      cycles++;
      if (host.snoops.exists(uqid))
        snoop = host.snoops[uqid];
    end
    if (snoop == null) begin
      fail($sformatf("the snoop of %h was never sent", owned[1]));
      return;
    end
    wait_core(60);
    if (snoop.answered) begin
      fail($sformatf("the snoop of %h was answered before the line's data", owned[1]));
      host.hold_data_of.delete(owned[1]);
    end
    else begin
      host.hold_data_of.delete(owned[1]);
      cycles = 0;
      while (!snoop.answered && cycles < 400) begin
        wait_core(1);
        cycles++;
      end
      if (!snoop.answered)
        fail($sformatf("the snoop of %h was not answered after its data", owned[1]));
      else if (snoop.forwarded)
        note($sformatf("snoop of %h answered RspIFwdM %0d cycles after its data", owned[1],
                       core_cycle - owned_request[1].data_edge));
    end

    note("release the pulls and the other owned line's GO and data");
    host.hold_pulls = 0;
    host.hold_go_of.delete();
    host.hold_data_of.delete();
    released = core_cycle;
    while (!evict_edge.exists(owned[0]) && core_cycle - released < 2000)
      wait_core(1);
    if (!evict_edge.exists(owned[0]))
      fail($sformatf("owned line %h made no DirtyEvict in the 2000 cycles after its GO and data were released",
                     owned[0]));
    else
      note($sformatf("owned line %h: DirtyEvict with CQID %0d, %0d cycles after its GO and data", owned[0],
                     owned_request[0].cqid, evict_edge[owned[0]] -
                     (owned_request[0].go_edge > owned_request[0].data_edge ?
                      owned_request[0].go_edge : owned_request[0].data_edge)));
    wait_quiet();

    // Check the first request of every line at the pins
    foreach (owned[i])
      if (first_opcode[owned[i]] != D2H_RDOWN)
        fail($sformatf("owned line %h made opcode %0d first, not RdOwn", owned[i], first_opcode[owned[i]]));
    line_36_seen = 0;
    foreach (waiting[c]) begin
      if (!first_opcode.exists(waiting[c])) begin
        fail($sformatf("partial line %h made no request", waiting[c]));
        continue;
      end
      if (first_cqid[waiting[c]] == 6'd36)
        line_36_seen = 1;
      if (first_opcode[waiting[c]] != D2H_RDOWN)
        fail($sformatf("partial line %h made opcode %0d with CQID %0d before any RdOwn", waiting[c],
                       first_opcode[waiting[c]], first_cqid[waiting[c]]));
      else
        note($sformatf("partial line %h: RdOwn with CQID %0d", waiting[c], first_cqid[waiting[c]]));
    end
    if (!line_36_seen)
      fail("no waiting partial line held buffer line 36");
    flush_and_check(1);
  endtask

  // Stall a beat behind two queued lines of its address on every port
  //
  // Two full lines of one address leave both ways of its set pending,
  // whatever the set, so a third beat of it stalls in lookup until the
  // first is read out of the port's queue. The grants are stopped while the
  // lines queue, and each round releases them one core cycle later.
  task automatic check_queued_stall(int rounds);
    note($sformatf("a beat stalled behind two queued lines of its address on every port, %0d rounds", rounds));
    snoops_on = 0;
    wait_quiet();
    for (int round = 0; round < rounds; round++) begin
      bit [45:0] twice;
      string first_difference;
      int differences;

      // Stop the grants and queue one address twice on every channel
      ring_write(0, 8'h00, 32'd0);
      for (int c = 0; c < 8; c++) begin
        push_full_line(c, fresh_address(c));
        push_full_line(c, fresh_address(c));
        twice = fresh_address(c);
        push_full_line(c, twice);
        push_full_line(c, twice);
        feeds[c].push(bytes.fragment(twice, 8, 4, 2));
      end
      wait_channels();
      wait_core(40 + round);

      // Release the grants and compare host memory once the block is quiet
      ring_write(0, 8'h00, 32'd1);
      wait_quiet();
      differences = expected.compare(first_difference);
      if (differences != 0) begin
        fail($sformatf("host memory differs in %0d lines after round %0d, first at %s", differences, round,
                       first_difference));
        break;
      end
    end
  endtask

  // Test: merges at the top while H2D data arrives
  task automatic test_merge();
    host.go_delay_max = 6;
    host.data_delay_max = 3;
    host.done_delay_max = 30;
    set_timeouts(1, 12);
    snoops_on = 1;
    snoop_percent = 3;
    note("lines written by four channels, and rewritten lines");
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          for (int round = 0; round < 40; round++) begin
            bit [45:0] addr;
            bit [63:0] owned;
            wmb_beat pieces[$];
            if (channel < 4) begin
              addr = {3'd6, 43'h5000} + 46'(channel_random[channel].below(4));
              for (int b = 0; b < 64; b++)
                owned[b] = (b % 4) == channel;
            end
            else begin
              addr = {3'(channel), 43'h77} + 46'(channel_random[channel].below(3));
              owned = FULL_MASK;
            end
            cut_line(channel_random[channel], bytes, addr, owned, 0, pieces);
            foreach (pieces[i])
              feeds[channel].push(pieces[i]);
            repeat (channel_random[channel].range(0, 80)) @(posedge core_clk);
          end
          running--;
        end
      join_none
    end
    wait (running == 0);
    check_queued_stall(12);

    note("more lines than a port holds, with timeouts off");
    snoops_on = 0;
    ring_write(6, 8'h00, 32'd0);
    for (int line = 0; line < 100; line++)
      feeds[5].push(bytes.fragment(fresh_address(5), random.below(60), 4, 0));
    wait_channels();
    wait_core(500);
    flush_and_check(1);
  endtask

  // Test: resets in mid-traffic
  task automatic test_reset();
    bit [31:0] value;
    bit [2:0] status;
    set_timeouts(1, 64);
    snoops_on = 1;
    snoop_percent = 3;
    start_background_traffic();

    for (int round = 0; round < 2; round++) begin
      wait_core(1500 + random.below(500));
      note("core reset with a link reset");
      #0.031;
      core_reset(100.0);
      ring_check(0, 8'h00, 0);
      set_timeouts(1, 64);

      wait_core(800);
      note("channel reset alone");
      #0.029;
      channel_reset(round * 5 % 8, 100.0);

      wait_core(800);
      note("ring reset alone");
      ring_write(0, 8'h00, 32'd1);
      ring_reset(60.0, 3, 8'h04);
    end

    wait_core(1000);
    note("every reset together at its minimum length");
    #0.031;
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          channel_reset(channel, 100.0);
          running--;
        end
      join_none
    end
    fork
      core_reset(100.0);
      begin
        ring_rst_n = 1'b0;
        #60.0;
        ring_release_and_read(0, 8'h1C, value, status);
        if (!(status inside {RING_ACK, RING_RETRY}))
          fail($sformatf("first flit after the ring reset ended with kind %0d", status));
      end
    join
    wait (running == 0);
    set_timeouts(1, 64);
    wait_core(2000);
    stop_background_traffic();
    flush_and_check(0);
    note("credits held by the quiet block");
    ring_check(0, 8'h04, 1);

    // Least credits from edges k and k + 1
    test_reset_credit();
  endtask

  // Test: D2H credits returned from the first edges after a core reset
  //
  // The reset run ends with these cases, and they also run alone.
  //
  // The controller advertises 4 request, 2 data and 2 response credits, one
  // per cycle on each channel, once from edge k and once from edge k + 1.
  // Two data credits are the least it may advertise, and a whole line needs
  // both.
  task automatic test_reset_credit();
    bit [31:0] value;
    bit [45:0] addr;
    longint released;
    bit link_short;
    set_timeouts(1, 16);
    link_short = 0;
    for (int delay = 0; delay < 2; delay++) begin
      int unsigned errors_before;
      // Offer lines on every channel and snoop them
      note($sformatf("traffic and snoops before a core reset, credits from edge k + %0d", delay));
      snoops_on = 1;
      snoop_percent = 4;
      for (int c = 0; c < 8; c++)
        for (int line = 0; line < 24; line++) begin
          wmb_beat pieces[$];
          cut_line(channel_random[c], bytes, fresh_address(c), FULL_MASK, c < 4 ? 25 : 0, pieces);
          foreach (pieces[i])
            feeds[c].push(pieces[i]);
        end
      wait_core(150 + random.below(100));

      // Withdraw the beats not yet taken, so no beat arrives before CREDITS is read
      snoops_on = 0;
      foreach (feeds[c])
        feeds[c].drop = 1;
      wait_core(8);
      note($sformatf("core reset with %0d requests and %0d snoops at the host", host.by_cqid.size(), host.snoops.size()));
      host.request_advertise = 4;
      host.data_advertise = 2;
      host.response_advertise = 2;
      #0.031;
      core_reset(100.0, delay);
      released = core_cycle;

      // Read CREDITS before any traffic
      ring_read(0, 8'h04, value);
      note($sformatf("CREDITS reads %h", value));
      if (value != 32'h0002_0204)
        fail($sformatf("the block holds %0d request, %0d data and %0d response credits, expected 4, 2 and 2",
                       value[7:0], value[15:8], value[23:16]));

      // Write a whole line
      errors_before = error_count;
      addr = fresh_address(delay * 4);
      push_full_line(delay * 4, addr);
      wait_write(addr, 2000);
      if (error_count > errors_before)
        link_short = 1;
      else if (first_opcode[addr] != D2H_ITOMWR)
        fail($sformatf("whole line %h made opcode %0d first, not ItoMWr", addr, first_opcode[addr]));
      else
        note($sformatf("whole line %h: ItoMWr %0d cycles after the release", addr,
                       host.by_cqid[host.write_of[addr]].issue_edge - released));
      set_timeouts(1, 16);
    end

    // Drain only over a link that can write
    if (link_short) begin
      note("the block lacks the credits to drain, host memory is not compared");
      return;
    end
    note("traffic on the least credits");
    snoops_on = 1;
    all_channels(6, 3, 30, 10);
    flush_and_check(1);
  endtask

  // Test: DirtyEvicts under a stream of snoops
  //
  // The host snoops addresses that no channel writes in every cycle in which
  // it holds a snoop credit. Partial lines on ports 0 to 3 make RdOwn and
  // must then make their DirtyEvict, and whole lines on ports 4 to 7 keep
  // the buffer busy.
  task automatic test_snoop_stream();
    int unsigned evicts_before;
    int unsigned writes_before;
    int unsigned snoops_before;
    bit feeding;
    host.go_delay_max = 60;
    host.data_delay_max = 60;
    host.pull_delay_max = 30;
    host.done_delay_max = 10;
    host.evict_wait_limit = 3000;

    // Raise the D2H credits to 40 request, 16 data and 8 response
    for (int i = host.request_advertise; i < 40; i++)
      host.request_due.push_back(core_cycle);
    for (int i = host.data_advertise; i < 16; i++)
      host.data_due.push_back(core_cycle);
    for (int i = host.response_advertise; i < 8; i++)
      host.response_due.push_back(core_cycle);
    host.request_advertise = 40;
    host.data_advertise = 16;
    host.response_advertise = 8;
    set_timeouts(1, 6);

    note("snoop stream, partial lines on ports 0 to 3 and whole lines on ports 4 to 7");
    evicts_before = host.evict_count;
    writes_before = host.write_count;
    snoops_before = host.snoop_count;
    snoop_stream_on = 1;
    feeding = 1;
    for (int c = 0; c < 8; c++) begin
      running++;
      fork
        automatic int channel = c;
        begin
          while (feeding) begin
            bit [45:0] addr;
            addr = fresh_address(channel);
            if (channel < 4) begin
              bit [63:0] owned;
              wmb_beat pieces[$];
              owned = FULL_MASK;
              owned[channel_random[channel].below(64)] = 1'b0;
              cut_line(channel_random[channel], bytes, addr, owned, 25, pieces);
              foreach (pieces[i])
                feeds[channel].push(pieces[i]);
            end
            else begin
              push_full_line(channel, addr);
            end
            repeat (channel_random[channel].range(4, 60)) @(posedge core_clk);
            while (feeding && feeds[channel].waiting.size() > 16)
              @(posedge core_clk);
          end
          running--;
        end
      join_none
    end

    // Report the stream as it runs
    for (int step = 1; step <= 5; step++) begin
      wait_core(1000);
      note($sformatf("stream cycle %0d: %0d snoops answered, %0d ItoMWr, %0d DirtyEvict", step * 1000,
                     host.snoop_count - snoops_before,
                     (host.write_count - writes_before) - (host.evict_count - evicts_before),
                     host.evict_count - evicts_before));
    end
    feeding = 0;
    snoop_stream_on = 0;
    wait (running == 0);
    if (host.evict_count == evicts_before)
      fail("no DirtyEvict went out during the snoop stream");
    if (host.evict_waits_over > 0)
      note($sformatf("%0d lines waited more than %0d cycles with write credit", host.evict_waits_over,
                     host.evict_wait_limit));
    note($sformatf("after the stream: %0d lines live at the host, ch_ready %b", host.by_cqid.size(), ch_ready));
    flush_and_check(1);
    host.evict_wait_limit = 0;
  endtask

  // Test: DirtyEvicts take turns over the CQIDs
  //
  // The credit run ends with this case, and it also runs alone.
  //
  // Twelve partial lines make their RdOwn with the controller's last 12
  // request credits, and then all wait in MERGED. Request credits return
  // one at a time, and each DirtyEvict must go to the next higher waiting
  // CQID, wrapping to the lowest.
  task automatic test_evict_turns();
    bit [45:0] lines[12];
    int cqids[$];
    int unsigned evicts_before;
    int spare;
    int cycles;
    int start;
    string seen;
    string wanted;
    bit in_turn;
    set_timeouts(1, 8);
    evicts_before = host.evict_count;
    for (int i = 0; i < 8; i++)
      host.data_due.push_back(core_cycle);
    wait_core(20);

    // Spend the request credits above 12 on whole lines
    host.return_request_credits = 0;
    spare = host.request_credits - 12;
    note($sformatf("%0d whole lines take the request credits above 12", spare));
    for (int line = 0; line < spare; line++)
      push_full_line(line % 8, fresh_address(line % 8));
    cycles = 0;
    while (host.request_credits > 12 && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    if (host.request_credits != 12)
      fail($sformatf("the block holds %0d request credits, not 12", host.request_credits));

    // Hold GO until every RdOwn is out, so that no DirtyEvict takes a credit meant for a RdOwn
    note("twelve partial lines take RdOwn, then GO and data");
    host.hold_go = 1;
    for (int i = 0; i < 12; i++) begin
      lines[i] = fresh_address(i % 8);
      feeds[i % 8].push(bytes.fragment(lines[i], 8 * random.below(8), random.range(1, 8), 0));
    end
    foreach (lines[i]) begin
      wait_rdown(lines[i], 2000);
      if (!host.rdown_of.exists(lines[i])) begin
        host.hold_go = 0;
        host.return_request_credits = 1;
        return;
      end
      cqids.push_back(host.rdown_of[lines[i]]);
    end
    host.hold_go = 0;
    cycles = 0;
    while (host.own_wait > 0 && cycles < 2000) begin
      wait_core(1);
      cycles++;
    end
    wait_core(40);
    cqids.sort();
    wanted = "";
    foreach (cqids[i])
      wanted = {wanted, $sformatf(" %0d", cqids[i])};
    note($sformatf("lines wait in MERGED with CQIDs%s, %0d request credits", wanted, host.request_credits));
    if (host.evict_count != evicts_before)
      fail($sformatf("%0d DirtyEvicts before any request credit returned", host.evict_count - evicts_before));

    // Return one request credit at a time
    note("one request credit every 60 to 70 cycles");
    evict_order.delete();
    record_evicts = 1;
    for (int i = 0; i < 12; i++) begin
      host.request_due.push_back(core_cycle);
      wait_core(random.range(60, 70));
    end
    wait_core(100);
    record_evicts = 0;

    // Compare with one turn over the sorted CQIDs
    seen = "";
    foreach (evict_order[i])
      seen = {seen, $sformatf(" %0d", evict_order[i])};
    note($sformatf("DirtyEvicts in CQID order%s", seen));
    in_turn = evict_order.size() == 12;
    start = 0;
    if (in_turn)
      foreach (cqids[i])
        if (cqids[i] == evict_order[0])
          start = i;
    wanted = "";
    for (int i = 0; i < 12; i++) begin
      int cqid;
      cqid = cqids[(start + i) % 12];
      wanted = {wanted, $sformatf(" %0d", cqid)};
      if (in_turn && evict_order[i] != cqid)
        in_turn = 0;
    end
    if (!in_turn)
      fail($sformatf("DirtyEvicts in CQID order%s, expected%s", seen, wanted));

    host.return_request_credits = 1;
    for (int i = 0; i < 16; i++)
      host.request_due.push_back(core_cycle);
    flush_and_check(1);
  endtask

  // Test: every register of every node
  task automatic test_ring();
    wmb_flit answer;
    bit found;
    bit [31:0] value;
    note("top registers");
    for (int addr = 0; addr < 32; addr += 4)
      ring_check(0, 8'(addr), 1);
    ring_check(0, 8'h20, 1);
    ring_check(0, 8'h02, 1);
    ring_check(0, 8'h1D, 1);
    ring_write(0, 8'h00, 32'hFFFF_FFFE);
    ring_check(0, 8'h00, 1);
    ring_write(0, 8'h00, 32'hFFFF_FFFF);
    ring_check(0, 8'h00, 1);
    ring_write(0, 8'h1C, 32'h0);
    ring_write(0, 8'h0C, 32'h0);
    ring_check(0, 8'h1C, 1);

    note("port registers");
    for (int p = 0; p < 8; p++) begin
      for (int addr = 0; addr < 32; addr += 4)
        ring_check(p + 1, 8'(addr), 1);
      ring_write(p + 1, 8'h04, 32'h100 + p);
      ring_check(p + 1, 8'h04, 1);
    end

    check_line_counters();

    note("counters after traffic");
    set_timeouts(1, 16);
    all_channels(6, 3, 30, 0);
    wait_quiet();
    check_idle_time(49, 64);
    check_busy_lines(17, 24);
    flush_and_check(1);
    ring_check(0, 8'h08, 1);

    note("retry at the top and at a port");
    for (int node = 0; node < 9; node += 4) begin
      bit [3:0] first_tag;
      bit [3:0] second_tag;
      first_tag = ring.take_tag();
      second_tag = ring.take_tag();
      ring.send(ring.make(RING_READ, 4'(node), first_tag, 8'h1C, 32'd0));
      ring.send(ring.make(RING_READ, 4'(node), second_tag, 8'h1C, 32'd0));
      ring.wait_answer(second_tag, 60, answer, found);
      if (!found || answer.kind != RING_RETRY)
        fail($sformatf("the second request to node %0d was not retried: %p", node, answer));
      ring.wait_answer(first_tag, 100, answer, found);
      if (!found || answer.kind != RING_ACK || answer.data != (node == 0 ? TOP_ID : PORT_ID))
        fail($sformatf("the first request to node %0d ended with %p", node, answer));
    end

    note("flits pass every node");
    for (int kind = 0; kind < 8; kind++) begin
      bit [3:0] tag;
      bit [3:0] hop;
      longint sent;
      bit seen;
      tag = ring.take_tag();
      hop = kind inside {0, 1} ? 4'(9 + random.below(7)) : 4'(random.below(16));
      ring.received.delete();
      ring.received_cycle.delete();
      @(posedge ring_clk);
      ring.send(ring.make(3'(kind), hop, tag, 8'h10, 32'hBEEF_0000 + kind));
      sent = ring_cycle;
      seen = 0;
      for (int cycle = 0; cycle < 14 && !seen; cycle++) begin
        @(negedge ring_clk);
        foreach (ring.received[i])
          if (ring.received[i].tag == tag) begin
            wmb_flit flit;
            flit = ring.received[i];
            seen = 1;
            if (flit.kind != kind || flit.addr != 8'h10 || flit.data != 32'hBEEF_0000 + kind ||
                flit.hop != (kind inside {0, 1} ? hop - 4'd9 : hop))
              fail($sformatf("flit of kind %0d hop %0d left as %p", kind, hop, flit));
            if (ring.received_cycle[i] - sent != 10)
              fail($sformatf("flit took %0d ring cycles around the ring", ring.received_cycle[i] - sent - 1));
          end
      end
      if (!seen)
        fail($sformatf("flit of kind %0d hop %0d never left the ring", kind, hop));
    end
  endtask

  // Reset helpers
  //
  // The controller returns its credits from edge k, the first core_clk edge
  // that samples core_rst_n high, or credit_delay edges later.
  task automatic core_reset(real length, int credit_delay = 0);
    bit [31:0] value;
    foreach (expected.beats.written[addr])
      expected.ignore(addr);
    core_rst_n = 1'b0;
    host.reset_link();
    #(length);

    // Release while core_clk is high, so that the controller's next drive is the one for edge k
    if (core_clk !== 1'b1) begin
      @(posedge core_clk);
      #(core_period / 8.0);
    end
    core_rst_n = 1'b1;
    host.start_link(core_cycle + credit_delay);
    foreach (expected.beats.written[addr])
      expected.ignore(addr);
    top_registers.reset();
    foreach (port_registers[p]) begin
      port_registers[p].reset();
      line_counts_exact[p] = 1;
    end
  endtask

  task automatic channel_reset(int channel, real length);
    foreach (feeds[channel].recent[i])
      expected.ignore(feeds[channel].recent[i].addr);
    feeds[channel].tail_group = ++next_group;
    ch_rst_n[channel] = 1'b0;
    #(length);
    ch_rst_n[channel] = 1'b1;
    feeds[channel].tail_group = 0;
  endtask

  // Release the ring and send a read at edge k+3
  task automatic ring_release_and_read(int node, bit [7:0] addr, output bit [31:0] value, output bit [2:0] status);
    wmb_flit answer;
    bit found;
    bit [3:0] tag;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring.received.delete();
    ring.received_cycle.delete();
    tag = ring.take_tag();
    ring.send(ring.make(RING_READ, 4'(node), tag, addr, 32'd0));
    ring.wait_answer(tag, 200, answer, found);
    status = found ? answer.kind : 3'd7;
    value = answer.data;
  endtask

  task automatic ring_reset(real length, int node, bit [7:0] addr);
    bit [31:0] value;
    bit [2:0] status;
    bit [31:0] want;
    bit exact;
    ring_rst_n = 1'b0;
    #(length);
    ring_release_and_read(node, addr, value, status);
    want = node == 0 ? top_registers.expected(addr, exact) : port_registers[node - 1].expected(addr, exact);
    if (status != RING_ACK)
      fail($sformatf("first flit after the ring reset ended with kind %0d", status));
    else if (exact && value != want)
      fail($sformatf("node %0d register %h reads %h after the ring reset, expected %h", node, addr, value, want));
  endtask

  // Run the selected test
  initial begin
    bit [31:0] value;
    bit [2:0] status;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed));
    snoop_random = new(64'(seed) * 64'd13 + 64'd3);
    for (int c = 0; c < 8; c++) begin
      channel_random[c] = new(64'(seed) * 64'd11 + 64'(c) + 64'd1);
      next_serial[c] = 20'h200;
    end
    bytes = new(64'(seed) * 64'd37 + 64'd11);
    memory = new(64'(seed) + 64'd99);
    expected = new(memory);
    top_registers = new();
    for (int p = 0; p < 8; p++) begin
      port_registers[p] = new();
      line_counts_exact[p] = 1;
      feeds[p] = new(p, 64'(seed));
      feeds[p].expected = expected;
      feeds[p].registers = port_registers[p];
    end
    host = new(64'(seed), memory, expected, top_registers);
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    monitor_on = 0;
    bounds_on = 0;
    traffic_on = 0;
    snoops_on = 0;
    snoop_percent = 0;
    snoop_stream_on = 0;
    stream_serial = 20'hC0000;
    record_evicts = 0;
    next_group = 0;
    running = 0;
    core_reset_seen = 0;
    core_hold_ready = 0;
    foreach (ch_low_edges[c])
      ch_low_edges[c] = 0;
    foreach (pace_wait[c]) begin
      pace_wait[c] = 0;
      pace_cycles[c] = 1;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ch_rst_n = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    d2h_req_credit = 1'b0;
    d2h_data_credit = 1'b0;
    d2h_rsp_credit = 1'b0;
    h2d_req_valid = 1'b0;
    h2d_rsp_valid = 1'b0;
    h2d_data_valid = 1'b0;
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period));

    // Release the ring last, so that its first flit finds the core running
    #100.003;
    monitor_on = 1;
    bounds_on = 1;
    core_reset_seen = 1;
    core_hold_ready = 1;
    core_fall_core_edges = 5;
    core_high_edges = 0;
    foreach (core_fall_ch_edges[c])
      core_fall_ch_edges[c] = 7;
    ring.listening = 1;
    #20.0;
    core_rst_n = 1'b1;
    #3.1;
    ch_rst_n = '1;
    wait_core(2);
    host.start_link(core_cycle + 4);
    #100.0;
    ring_release_and_read(0, 8'h1C, value, status);
    if (status != RING_ACK || value != TOP_ID)
      fail($sformatf("first flit at ring edge k+3 gave kind %0d data %h", status, value));
    if (host.snoop_credits != 4 || host.h2d_response_credits != 4 || host.h2d_data_credits != 2)
      fail($sformatf("the block returned %0d snoop, %0d response and %0d data credits after reset",
                     host.snoop_credits, host.h2d_response_credits, host.h2d_data_credits));

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "snoop": test_snoop();
      "credit": test_credit();
      "merge": test_merge();
      "complete": test_complete();
      "owned": test_owned();
      "reset": test_reset();
      "reset_credit": test_reset_credit();
      "snoop_stream": test_snoop_stream();
      "evict_turns": test_evict_turns();
      "ring": test_ring();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_core(20);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1, "bench failed");
    end
  end

endmodule
