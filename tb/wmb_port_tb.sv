// Port testbench
`timescale 1ns/1ps

module wmb_port_tb;
  import wmb_model::*;
  import wmb_bench::*;

  // Clocks and resets
  logic core_clk;
  logic ch_clk;
  logic ring_clk;
  logic scan_clk;
  logic core_rst_n;
  logic ch_rst_n;
  logic ring_rst_n;
  real core_period;
  real ch_half_period;

  // Channel
  logic ch_valid;
  logic ch_ready;
  logic [63:0] ch_data;
  logic [7:0] ch_be;
  logic [45:0] ch_addr;
  logic [5:0] ch_offset;
  logic ch_busy;

  // Line bus
  logic line_valid;
  logic line_kind;
  logic [45:0] line_addr;
  logic [63:0] line_mask;
  logic [511:0] line_data;
  logic [1:0] line_ready;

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
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  wmb_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ch_clk(ch_clk),
    .ch_rst_n(ch_rst_n),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_be(ch_be),
    .ch_addr(ch_addr),
    .ch_offset(ch_offset),
    .line_valid(line_valid),
    .line_kind(line_kind),
    .line_addr(line_addr),
    .line_mask(line_mask),
    .line_data(line_data),
    .line_ready(line_ready),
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

  wmb_channel_driver #(.CHANNEL(0)) source (
    .clk(ch_clk),
    .ready(ch_ready),
    .valid(ch_valid),
    .data(ch_data),
    .be(ch_be),
    .addr(ch_addr),
    .offset(ch_offset),
    .busy(ch_busy)
  );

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
  wmb_random ready_random;
  wmb_random traffic_random;
  wmb_byte_source bytes;
  wmb_channel_feed feed;
  wmb_line_checker line_model;
  wmb_port_registers registers;
  bit monitor_on;
  bit bounds_on;
  bit traffic_on;
  int ready_mode;
  int unsigned ready_percent;
  int next_group;
  bit [45:0] next_address;

  // Line log
  longint log_cycle[$];
  bit [45:0] log_addr[$];
  bit log_full[$];
  int unsigned log_last_beat[$];
  bit [45:0] evicted[$];

  // Timeout bounds
  bit timeout_check;
  int unsigned timeout_value;
  localparam int unsigned TIMEOUT_SLACK = 40;

  // Address whose partial lines must each have idled for TIMEOUT
  bit watch_on;
  bit [45:0] watch_addr;
  int watch_lines;

  // Set discovery
  bit [45:0] parent[bit [45:0]];
  bit [45:0] set_groups[$][$];

  // Channel edges that find the FIFO full
  bit full_watch;
  real full_time[$];
  int unsigned full_next_id[$];
  int unsigned id_offset;

  // Generate the clocks
  initial begin
    core_period = 1.176;
    ch_half_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    ch_clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #0.371;
        forever #(ch_half_period) ch_clk = ~ch_clk;
      end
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

  // Count cycles
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Drive line_ready from a flop
  always @(negedge core_clk) begin
    case (ready_mode)
      0: line_ready <= 2'b00;
      1: line_ready <= 2'b11;
      default: line_ready <= {ready_random.chance(ready_percent), ready_random.chance(ready_percent)};
    endcase
  end

  // Check every line taken
  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (line_valid === 1'b1 && (line_kind === 1'b0 || line_kind === 1'b1)) begin
        if (line_ready[line_kind] === 1'b1)
          take_line();
      end
      else if (line_valid !== 1'b0) begin
        fail("line_valid or line_kind is unknown");
      end
    end
  end

  function automatic void take_line();
    string why;
    if (trace)
      note($sformatf("line %h kind %0d mask %h", line_addr, line_kind, line_mask));
    if (!line_model.take_line(line_addr, line_kind, line_mask, line_data, why)) begin
      fail(why);
      return;
    end
    if (line_kind)
      registers.full_lines++;
    else
      registers.partial_lines++;
    log_cycle.push_back(core_cycle);
    log_addr.push_back(line_addr);
    log_full.push_back(line_kind);
    log_last_beat.push_back(line_model.last_line_beat);
    if (!line_kind)
      evicted.push_back(line_addr);
    if (watch_on && !line_kind && line_addr == watch_addr) begin
      longint idle;
      idle = core_cycle - line_model.last_line_beat_cycle;
      watch_lines++;
      if (idle < timeout_value)
        fail($sformatf("line %h left %0d cycles after its last beat, TIMEOUT is %0d", line_addr, idle, timeout_value));
    end
    if (timeout_check && !line_kind) begin
      longint idle;
      int unsigned limit;
      limit = timeout_value == 0 ? 1 : timeout_value;
      idle = core_cycle - line_model.last_line_beat_cycle;
      if (idle < limit || idle > limit + 128 + TIMEOUT_SLACK)
        fail($sformatf("line %h left %0d cycles after its last beat, TIMEOUT is %0d", line_addr, idle, limit));
    end
  endfunction

  // Note each channel edge that finds the FIFO full, with the next beat due
  always @(posedge ch_clk) begin
    if (full_watch && ch_valid === 1'b1 && ch_ready === 1'b0) begin
      full_time.push_back($realtime);
      full_next_id.push_back(feed.taken_count + id_offset);
    end
  end

  // Check the reset bounds at the pins
  int core_fall_ch_edges;
  int core_fall_core_edges;
  int core_high_edges;
  bit core_reset_seen;
  bit core_hold_ready;
  int ch_low_edges;

  always @(negedge core_rst_n) begin
    if (bounds_on) begin
      core_reset_seen = 1;
      core_hold_ready = 1;
      core_fall_ch_edges = 0;
      core_fall_core_edges = 0;
      core_high_edges = 0;
    end
  end

  always @(posedge ch_clk) begin
    if (bounds_on) begin
      if (ch_ready !== 1'b0 && ch_ready !== 1'b1)
        fail("ch_ready is unknown");
      if (core_reset_seen) begin
        core_fall_ch_edges++;
        if (core_hold_ready && core_fall_ch_edges >= 7 && ch_ready !== 1'b0)
          fail($sformatf("ch_ready high at ch_clk edge %0d of a core reset", core_fall_ch_edges - 1));
      end
      if (ch_rst_n === 1'b0) begin
        ch_low_edges++;
        if (ch_low_edges >= 4 && ch_ready !== 1'b0)
          fail($sformatf("ch_ready high after %0d edges sampled ch_rst_n low", ch_low_edges - 1));
      end
      else begin
        ch_low_edges = 0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (bounds_on && core_reset_seen) begin
      core_fall_core_edges++;
      if (core_rst_n === 1'b0) begin
        core_high_edges = 0;
        if (core_fall_core_edges >= 21 && line_valid !== 1'b0)
          fail($sformatf("line_valid high at core_clk edge %0d of a core reset", core_fall_core_edges - 1));
      end
      else begin
        core_high_edges++;
        if (core_high_edges >= 5)
          core_hold_ready = 0;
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

  task automatic wait_taken(int limit = 200000);
    int cycles;
    cycles = 0;
    while (feed.waiting.size() > 0 || ch_busy) begin
      @(posedge ch_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("channel took no beat for %0d cycles, %0d waiting", limit, feed.waiting.size()));
        return;
      end
    end
    @(posedge ch_clk);
  endtask

  task automatic wait_lines_out(int limit);
    int cycles;
    cycles = 0;
    while (line_model.certain_pending() > 0) begin
      wait_core(8);
      cycles += 8;
      if (cycles > limit) begin
        fail($sformatf("%0d beats never left in a line", line_model.certain_pending()));
        foreach (line_model.pending[addr]) begin
          note($sformatf("pending at %h:%s", addr, line_model.describe_pending(addr)));
          break;
        end
        return;
      end
    end
  endtask

  // Ring access helpers
  task automatic ring_access(bit write, bit [7:0] addr, bit [31:0] value, output bit [31:0] result);
    bit [2:0] status;
    ring.access(4'd0, write, addr, value, result, status);
    if (status != RING_ACK)
      fail($sformatf("ring %s of %h ended with kind %0d", write ? "write" : "read", addr, status));
    else if (write && result != value)
      fail($sformatf("ring write of %h acknowledged with %h, not %h", addr, result, value));
  endtask

  task automatic ring_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] result;
    ring_access(1, addr, value, result);
    registers.write(addr, value);
  endtask

  task automatic ring_read(bit [7:0] addr, output bit [31:0] value);
    ring_access(0, addr, 0, value);
  endtask

  task automatic ring_check(bit [7:0] addr, bit traffic = 0);
    bit [31:0] value;
    bit [31:0] want;
    bit exact;
    ring_read(addr, value);
    want = registers.expected(addr, exact);
    if (traffic && addr inside {8'h0C, 8'h10, 8'h14, 8'h18})
      exact = 0;
    if (exact && value != want)
      fail($sformatf("register %h reads %h, expected %h", addr, value, want));
    else
      note($sformatf("register %h reads %h", addr, value));
  endtask

  task automatic check_all_registers(bit traffic = 0);
    for (int addr = 0; addr < 32; addr += 4)
      ring_check(8'(addr), traffic);
  endtask

  // Beat generators
  //
  // The background traffic of the reset runs draws from its own random
  // stream, because it wakes at the same channel edges as the main thread.
  function automatic bit [45:0] fresh_address(wmb_random source = null);
    bit [45:0] addr;
    bit [63:0] high;
    if (source == null)
      source = random;
    high = source.next();
    addr = {high[45:20], next_address[19:0]};
    next_address++;
    return addr;
  endfunction

  function automatic void push_aligned(bit [45:0] addr, int lane);
    feed.push(bytes.fragment(addr, 8 * lane, 8, 0));
  endfunction

  function automatic void push_full_line(bit [45:0] addr);
    for (int lane = 0; lane < 8; lane++)
      push_aligned(addr, lane);
  endfunction

  // Cut a line into unaligned fragments in random order
  function automatic void line_fragments(bit [45:0] addr, int drop_percent, int rewrite_percent, ref wmb_beat out[$],
                                         input wmb_random source = null);
    int first;
    wmb_beat pieces[$];
    if (source == null)
      source = random;
    first = 0;
    while (first < 64) begin
      int count;
      int shift;
      count = source.range(1, 8);
      if (first + count > 64)
        count = 64 - first;
      shift = source.below((first < 8 - count ? first : 8 - count) + 1);
      if (!source.chance(drop_percent))
        pieces.push_back(bytes.fragment(addr, first, count, shift));
      if (source.chance(rewrite_percent))
        pieces.push_back(bytes.fragment(addr, first, count, 0));
      first += count;
    end
    for (int i = pieces.size() - 1; i > 0; i--) begin
      int j;
      wmb_beat swap;
      j = source.below(i + 1);
      swap = pieces[i];
      pieces[i] = pieces[j];
      pieces[j] = swap;
    end
    foreach (pieces[i])
      out.push_back(pieces[i]);
  endfunction

  // Interleave the fragments of several lines
  task automatic push_traffic(int lines, int window, int partial_percent, int reuse_percent,
                             input wmb_random source = null);
    wmb_address_queue active[$];
    bit [45:0] recent[$];
    int started;
    if (source == null)
      source = random;
    started = 0;
    while (started < lines || active.size() > 0) begin
      while (started < lines && active.size() < window) begin
        wmb_address_queue entry;
        bit [45:0] addr;
        wmb_beat pieces[$];
        entry = new();
        if (recent.size() > 0 && source.chance(reuse_percent))
          addr = recent[source.below(recent.size())];
        else
          addr = fresh_address(source);
        line_fragments(addr, source.chance(partial_percent) ? 20 : 0, 5, pieces, source);
        entry.beats = pieces;
        if (entry.beats.size() > 0)
          active.push_back(entry);
        recent.push_back(addr);
        if (recent.size() > 16)
          void'(recent.pop_front());
        started++;
      end
      if (active.size() > 0) begin
        int pick;
        pick = source.below(active.size());
        feed.push(active[pick].beats.pop_front());
        if (active[pick].beats.size() == 0)
          active.delete(pick);
      end
      while (feed.waiting.size() > 48)
        @(posedge ch_clk);
    end
  endtask

  // Keep the channel busy in the background
  task automatic start_background_traffic();
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          if (feed.waiting.size() < 16)
            push_traffic(4, 4, 30, 10, traffic_random);
          else
            @(posedge ch_clk);
        end
      end
    join_none
  endtask

  task automatic stop_background_traffic();
    traffic_on = 0;
    wait_taken();
  endtask

  // Let every line leave and check the images
  task automatic flush_and_check(bit check_counters);
    string first_difference;
    int differences;
    ready_mode = 1;
    wait_taken();
    ring_write(8'h04, 32'd8);
    ring_write(8'h00, 32'd1);
    wait_lines_out(40000);
    wait_core(200);
    differences = line_model.beat_image.compare(line_model.line_image, first_difference);
    if (differences != 0)
      fail($sformatf("memory image differs in %0d bytes, first at %s", differences, first_difference));
    else
      note($sformatf("memory image agrees, %0d full and %0d partial lines", line_model.full_lines, line_model.partial_lines));
    if (check_counters) begin
      ring_check(8'h0C);
      ring_check(8'h10);
      ring_check(8'h14);
      ring_check(8'h08);
    end
  endtask

  // Find addresses that share a set
  //
  // The hash is not visible, so the bench sends one byte to each of many
  // addresses with timeouts off. Every partial line that leaves is then the
  // victim of the probe just sent, which shares its set.
  function automatic bit [45:0] root(bit [45:0] addr);
    if (!parent.exists(addr))
      parent[addr] = addr;
    while (parent[addr] != addr)
      addr = parent[addr];
    return addr;
  endfunction

  task automatic discover_sets(int probes, bit [45:0] base);
    bit [45:0] roots[$];
    note($sformatf("discovering sets with %0d probes", probes));
    ring_write(8'h00, 32'd0);
    ready_mode = 1;
    wait_taken();
    wait_core(40);
    evicted.delete();
    for (int i = 0; i < probes; i++) begin
      bit [45:0] addr;
      addr = base + 46'(i);
      feed.push(bytes.fragment(addr, 0, 1, 0));
      wait_taken();
      wait_core(40);

      // Send the victim again, so that it evicts the set's other line
      if (evicted.size() == 1) begin
        bit [45:0] victim;
        victim = evicted.pop_front();
        parent[root(victim)] = root(addr);
        feed.push(bytes.fragment(victim, 1, 1, 0));
        wait_taken();
        wait_core(40);
      end
      while (evicted.size() > 0) begin
        bit [45:0] victim;
        victim = evicted.pop_front();
        parent[root(victim)] = root(addr);
      end
    end
    set_groups.delete();
    for (int i = 0; i < probes; i++) begin
      bit [45:0] addr;
      bit [45:0] top;
      int found;
      addr = base + 46'(i);
      top = root(addr);
      found = -1;
      foreach (roots[g])
        if (roots[g] == top)
          found = g;
      if (found < 0) begin
        bit [45:0] members[$];
        roots.push_back(top);
        set_groups.push_back(members);
        found = roots.size() - 1;
      end
      set_groups[found].push_back(addr);
    end
    begin
      int linked;
      linked = 0;
      foreach (set_groups[g])
        if (set_groups[g].size() >= 2)
          linked++;
      note($sformatf("found %0d sets with two or more members", linked));
    end
    ring_write(8'h04, 32'd1);
    ring_write(8'h00, 32'd1);
    wait_lines_out(20000);
    ring_write(8'h00, 32'd0);
    wait_core(50);
  endtask

  function automatic int group_with(int members, int skip);
    foreach (set_groups[g])
      if (set_groups[g].size() >= members && g != skip)
        return g;
    return -1;
  endfunction

  // Measure the drain of a full FIFO
  //
  // The channel clock runs at 1 GHz for this phase only, faster than the
  // core clock, so the FIFO stays full and every core cycle can take a
  // beat. Full lines cycle through sets found by discovery, so no set
  // conflict can occur, and any partial line in the window fails the run.
  // One partial line is left to expire in the middle of the stream. Its
  // timeout may only use a slot that the FIFO leaves empty, so it must wait
  // for the end of the stream and cost the window no beat.
  task automatic measure_ingress();
    bit [45:0] staged[$];
    int staged_group[$];
    bit [45:0] idle_line;
    longint stream_end;
    int unsigned first_id;
    int full_cycles;
    longint first_cycle;
    longint last_cycle;
    int unsigned first_beat;
    int unsigned last_beat;
    int in_window;
    int lines;
    real rate;
    foreach (set_groups[g])
      if (set_groups[g].size() >= 2 && staged.size() < 28) begin
        staged.push_back(set_groups[g][0]);
        staged_group.push_back(g);
      end
    if (staged.size() < 12) begin
      fail($sformatf("only %0d sets found, ingress not measured", staged.size()));
      return;
    end

    // Pick the idle line from a set that the stream leaves alone, if any
    idle_line = set_groups[staged_group[0]][1];
    foreach (set_groups[g]) begin
      bit used;
      used = 0;
      foreach (staged_group[i])
        if (staged_group[i] == g)
          used = 1;
      if (!used)
        idle_line = set_groups[g][0];
    end

    // Start the idle line's timer just before the stream
    note($sformatf("ingress measurement over %0d sets with the channel at 1 GHz", staged.size()));
    ring_write(8'h04, 32'd500);
    ring_write(8'h00, 32'd1);
    ready_mode = 1;
    feed.push(bytes.fragment(idle_line, 20, 3, 0));
    wait_taken();
    log_cycle.delete();
    log_addr.delete();
    log_full.delete();
    log_last_beat.delete();
    first_id = feed.next_id;
    lines = 200;
    for (int line = 0; line < lines; line++)
      push_full_line(staged[line % staged.size()]);
    @(negedge ch_clk);
    ch_half_period = 0.5;
    full_cycles = 0;
    while (feed.waiting.size() > 0 || ch_busy) begin
      @(posedge ch_clk);
      if (ch_ready === 1'b0)
        full_cycles++;
    end
    stream_end = core_cycle;
    @(negedge ch_clk);
    ch_half_period = 1.25;
    wait_core(200);

    // Check that the idle line waited for the stream
    begin
      int found;
      found = 0;
      foreach (log_addr[i])
        if (log_addr[i] == idle_line && !log_full[i]) begin
          found++;
          if (log_cycle[i] <= stream_end)
            fail($sformatf("line %h timed out %0d cycles before the stream ended, in a beat's slot",
                           idle_line, stream_end - log_cycle[i]));
          else
            note($sformatf("idle line left %0d cycles after the stream's last beat", log_cycle[i] - stream_end));
        end
      if (found != 1)
        fail($sformatf("the idle line left %0d times, expected once", found));
    end

    // Time the lines between the first and last eighth of the stream
    in_window = 0;
    foreach (log_cycle[i]) begin
      if (log_last_beat[i] < first_id + 8 * (lines / 8) || log_last_beat[i] >= first_id + 8 * (lines - lines / 8))
        continue;
      if (!log_full[i]) begin
        fail($sformatf("partial line %h left inside the drain window", log_addr[i]));
        continue;
      end
      if (in_window == 0) begin
        first_cycle = log_cycle[i];
        first_beat = log_last_beat[i];
      end
      last_cycle = log_cycle[i];
      last_beat = log_last_beat[i];
      in_window++;
    end
    note($sformatf("%0d lines in the window, FIFO full in %0d channel cycles", in_window, full_cycles));
    if (full_cycles == 0)
      fail("the FIFO never filled, so the window shows the channel and not the port");
    if (in_window < 3 || last_cycle == first_cycle) begin
      fail("the drain window holds fewer than three lines");
      return;
    end
    rate = real'(last_beat - first_beat) / real'(last_cycle - first_cycle);
    note($sformatf("%0d beats taken in %0d core cycles", last_beat - first_beat, last_cycle - first_cycle));
    if (last_beat - first_beat < last_cycle - first_cycle)
      fail("the port took fewer beats than core cycles while the FIFO was full");
    $display("FIGURE ingress_gbps %0.2f", rate * 8.0 * 0.85);
    ring_write(8'h04, 32'd64);
    ring_write(8'h00, 32'd1);
  endtask

  // Count the beats taken between two edges that find the FIFO full
  //
  // At such an edge the channel has taken exactly the FIFO's depth more beats
  // than the read pointer it sees, which lags the core side by a fixed number
  // of channel edges. The beats taken between two full edges are therefore
  // the beats read in an interval of the same length. A port that reads a
  // beat in every core cycle reads the whole cycles of that interval or one
  // more.
  function automatic bit channel_intake(int unsigned from_id, int unsigned to_id, output int unsigned beats,
                                        output real cycles);
    int first;
    int last;
    first = -1;
    last = -1;
    foreach (full_time[i]) begin
      if (first < 0 && full_next_id[i] >= from_id)
        first = i;
      if (full_next_id[i] <= to_id)
        last = i;
    end
    if (first < 0 || last <= first)
      return 0;
    if (full_next_id[first] - from_id > 32 || to_id - full_next_id[last] > 32)
      return 0;
    beats = full_next_id[last] - full_next_id[first];
    cycles = (full_time[last] - full_time[first]) / core_period;
    return 1;
  endfunction

  // Check that every line of a stream left whole, once and in order
  function automatic void check_stream_order(int unsigned first_id, int count, output longint leave_cycle[]);
    int due;
    leave_cycle = new[count];
    foreach (leave_cycle[k])
      leave_cycle[k] = -1;
    due = 0;
    foreach (log_last_beat[i]) begin
      int index;
      if (log_last_beat[i] < first_id || log_last_beat[i] >= first_id + 8 * count)
        continue;
      index = (log_last_beat[i] - first_id) / 8;
      if (!log_full[i] || (log_last_beat[i] - first_id) % 8 != 7) begin
        fail($sformatf("line %0d of the stream (%h) left as a partial line", index, log_addr[i]));
        continue;
      end
      if (index != due)
        fail($sformatf("line %0d of the stream left where line %0d was due", index, due));
      leave_cycle[index] = log_cycle[i];
      due = index + 1;
    end
    foreach (leave_cycle[k])
      if (leave_cycle[k] < 0) begin
        fail($sformatf("line %0d of the stream never left", k));
        break;
      end
  endfunction

  // Judge the lines and beats of one window of a stream
  task automatic judge_window(string name, int unsigned first_id, longint leave_cycle[], int low, int high);
    longint span;
    longint widest;
    int unsigned beats;
    real cycles;
    for (int k = low; k < high; k++)
      if (leave_cycle[k] < 0) begin
        fail($sformatf("%s: line %0d of the window never left", name, k));
        return;
      end
    span = leave_cycle[high - 1] - leave_cycle[low];
    widest = 0;
    for (int k = low + 1; k < high; k++)
      if (leave_cycle[k] - leave_cycle[k - 1] > widest)
        widest = leave_cycle[k] - leave_cycle[k - 1];
    note($sformatf("%s: lines %0d to %0d of the stream left over %0d core cycles, at most %0d apart",
                   name, low, high - 1, span, widest));
    $display("FIGURE %s_egress_gbps %0.2f", name, real'(high - 1 - low) / real'(span) * 64.0 * 0.85);
    if (span > 8 * (high - 1 - low))
      fail($sformatf("%s: %0d lines left in %0d core cycles, fewer than one in eight", name, high - low, span));

    if (!channel_intake(first_id + 8 * low, first_id + 8 * high, beats, cycles)) begin
      fail($sformatf("%s: the FIFO was not full at both ends of the window", name));
      return;
    end
    note($sformatf("%s: %0d beats taken in %0.2f core cycles between full FIFO edges", name, beats, cycles));
    $display("FIGURE %s_ingress_gbps %0.2f", name, real'(beats) / cycles * 8.0 * 0.85);
    if (beats < $floor(cycles + 0.001))
      fail($sformatf("%s: the port took fewer beats than core cycles", name));
  endtask

  // Reset helpers
  task automatic core_reset(real length);
    int group;
    bit [31:0] value;
    group = ++next_group;
    line_model.mark_tail(group, feed.taken_count > 24 ? feed.taken_count - 24 : 0);
    feed.tail_group = group;
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    line_model.drop_all();
    registers.reset();
    feed.tail_group = 0;
  endtask

  task automatic channel_reset(real length);
    int group;
    group = ++next_group;
    line_model.mark_tail(group, feed.taken_count > 24 ? feed.taken_count - 24 : 0);
    feed.tail_group = group;
    ch_rst_n = 1'b0;
    #(length);
    ch_rst_n = 1'b1;
    feed.tail_group = 0;
  endtask

  // Release the ring and send a read at edge k+3
  task automatic ring_release_and_read(bit [7:0] addr, output bit [31:0] value, output bit [2:0] status);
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
    ring.send(ring.make(RING_READ, 4'd0, tag, addr, 32'd0));
    ring.wait_answer(tag, 200, answer, found);
    status = found ? answer.kind : 3'd7;
    value = answer.data;
  endtask

  task automatic ring_reset_then_check(real length, bit [7:0] addr);
    bit [31:0] value;
    bit [2:0] status;
    bit [31:0] want;
    bit exact;
    ring_rst_n = 1'b0;
    #(length);
    ring_release_and_read(addr, value, status);
    want = registers.expected(addr, exact);
    if (status != RING_ACK)
      fail($sformatf("first flit after the ring reset ended with kind %0d", status));
    else if (exact && value != want)
      fail($sformatf("register %h reads %h after the ring reset, expected %h", addr, value, want));
  endtask

  // Wait for ch_ready after a reset
  task automatic wait_ready(int limit);
    int cycles;
    cycles = 0;
    while (ch_ready !== 1'b1) begin
      @(posedge ch_clk);
      cycles++;
      if (cycles > limit) begin
        fail("ch_ready did not rise after the reset");
        return;
      end
    end
  endtask

  // Test: sustained workload and ingress figure
  task automatic test_workload();
    note("sustained traffic");
    ready_mode = 1;
    push_traffic(240, 12, 10, 10);
    wait_taken();
    discover_sets(200, 46'h0_1234_5000);
    measure_ingress();
    note("sustained traffic after the measurement");
    ready_mode = 2;
    ready_percent = 90;
    push_traffic(200, 16, 10, 10);
    flush_and_check(1);
  endtask

  // Test: lines leaving while the FIFO streams
  //
  // Whole lines cycle through sets found by discovery with timeouts off, so
  // no set conflict or timeout can cut a line. The channel runs at 1 GHz, so
  // the FIFO stays full and the port can take a beat in every core cycle.
  task automatic test_stream();
    bit [45:0] lines[$];
    int unsigned first_id;
    longint leave_cycle[];
    int count;

    discover_sets(200, 46'h0_2468_0000);
    foreach (set_groups[g])
      if (set_groups[g].size() >= 2)
        lines.push_back(set_groups[g][0]);
    if (lines.size() < 24) begin
      fail($sformatf("only %0d sets found, the stream needs 24", lines.size()));
      return;
    end
    ready_mode = 1;
    ring_write(8'h00, 32'd0);
    wait_taken();
    wait_core(40);
    id_offset = feed.next_id - feed.taken_count;

    // Stream with the line bus always ready
    note($sformatf("320 whole lines over %0d sets with the line bus ready", lines.size()));
    log_cycle.delete();
    log_addr.delete();
    log_full.delete();
    log_last_beat.delete();
    full_time.delete();
    full_next_id.delete();
    first_id = feed.next_id;
    count = 320;
    for (int line = 0; line < count; line++)
      push_full_line(lines[line % lines.size()]);
    @(negedge ch_clk);
    ch_half_period = 0.5;
    full_watch = 1;
    wait_taken();
    full_watch = 0;
    @(negedge ch_clk);
    ch_half_period = 1.25;
    wait_lines_out(4000);
    check_stream_order(first_id, count, leave_cycle);
    note($sformatf("FIFO full at %0d channel edges", full_time.size()));
    judge_window("stream", first_id, leave_cycle, 32, count - 32);

    // Hold the line bus while the FIFO streams, then release it
    begin
      int pushed;
      int target;
      int stage;
      int finished;
      int held_first;
      int held_count;
      int hold_edges;
      int unsigned release_id;
      realtime release_time;

      note("whole lines with the line bus held while the FIFO streams");
      log_cycle.delete();
      log_addr.delete();
      log_full.delete();
      log_last_beat.delete();
      full_time.delete();
      full_next_id.delete();
      first_id = feed.next_id;
      pushed = 0;
      target = 1 << 20;
      stage = 0;
      hold_edges = 0;
      @(negedge ch_clk);
      ch_half_period = 0.5;
      full_watch = 1;
      while (pushed < target || feed.waiting.size() > 0 || ch_busy) begin
        int unsigned next_id;
        while (pushed < target && feed.waiting.size() < 32) begin
          push_full_line(lines[pushed % lines.size()]);
          pushed++;
        end
        @(posedge ch_clk);
        next_id = feed.taken_count + id_offset;

        // Count the lines whose last beat is at least 32 beats behind the
        // channel. The FIFO holds at most 24, so each of them has been
        // completed in the port.
        finished = next_id - first_id >= 40 ? (next_id - first_id - 40) / 8 + 1 : 0;
        case (stage)
          0: if (full_time.size() > 0 && log_cycle.size() >= 8) begin
            ready_mode = 0;
            stage = 1;
            note($sformatf("line bus held after %0d lines", log_cycle.size()));
          end
          1: begin
            hold_edges++;
            if (finished - log_cycle.size() >= 16) begin
              ready_mode = 1;
              release_id = next_id;
              release_time = $realtime;
              held_first = log_cycle.size();
              held_count = finished - log_cycle.size();
              target = (release_id - first_id + 7) / 8 + 256;
              stage = 2;
              note($sformatf("line bus released with lines %0d to %0d finished and waiting", held_first,
                             held_first + held_count - 1));
            end
            else if (hold_edges > 4000) begin
              fail($sformatf("only %0d finished lines wait after 4000 channel cycles of hold", finished - log_cycle.size()));
              ready_mode = 1;
              target = pushed;
              stage = 3;
            end
          end
          default: ;
        endcase
      end
      full_watch = 0;
      @(negedge ch_clk);
      ch_half_period = 1.25;
      if (stage == 2)
        note($sformatf("the channel took the stream's last beat %0.1f ns after the release, %0d lines in all",
                       $realtime - release_time, pushed));
      wait_lines_out(40000);
      if (stage == 2) begin
        check_stream_order(first_id, target, leave_cycle);
        note($sformatf("the held lines left over %0d core cycles",
                       leave_cycle[held_first + held_count - 1] - leave_cycle[held_first]));
        judge_window("backlog", first_id, leave_cycle, target - 128, target);
      end
    end
    flush_and_check(1);
  endtask

  // Test: random fragments, back-pressure and the memory image
  task automatic test_random();
    note("random fragments with back-pressure");
    ready_mode = 2;
    ready_percent = 60;
    feed.idle_percent = 20;
    push_traffic(300, 20, 25, 30);
    feed.idle_percent = 0;
    ready_mode = 1;
    push_traffic(150, 40, 25, 30);
    flush_and_check(1);
  endtask

  // Test: set conflicts, victims and their next fragments
  task automatic test_conflict();
    int conflict;
    int second;
    int spare_set;
    bit [45:0] first_way;
    bit [45:0] second_way;
    bit [45:0] third;
    bit [45:0] hold_line;
    bit [31:0] conflicts;
    discover_sets(200, 46'h0_0777_0000);
    conflict = group_with(3, -1);
    second = group_with(3, conflict);
    if (conflict < 0 || second < 0) begin
      fail("fewer than two sets with three members were found");
      return;
    end
    first_way = set_groups[conflict][0];
    second_way = set_groups[conflict][1];
    third = set_groups[conflict][2];

    note("both ways in use and a third address");
    ring_write(8'h00, 32'd0);
    ready_mode = 1;
    evicted.delete();
    feed.push(bytes.fragment(first_way, 3, 5, 2));
    wait_taken();
    wait_core(10);
    feed.push(bytes.fragment(second_way, 9, 7, 0));
    wait_taken();
    wait_core(10);
    feed.push(bytes.fragment(third, 20, 4, 4));
    wait_taken();
    wait_core(40);
    if (evicted.size() != 1 || evicted[0] != first_way)
      fail($sformatf("the conflict evicted %0d lines, expected the least recently used %h", evicted.size(), first_way));
    ring_read(8'h18, conflicts);
    if (conflicts == 0)
      fail("CONFLICTS did not count the stall");

    // Send these beats at 1 GHz, so the victim's fragment waits in the FIFO
    // and follows the conflicting beat in the next core cycle.
    note("conflict followed by the victim's next fragment");
    hold_line = set_groups[second][0];
    evicted.delete();
    ready_mode = 0;
    push_full_line(hold_line);
    wait_taken();
    wait_core(20);
    @(negedge ch_clk);
    ch_half_period = 0.5;
    feed.push(bytes.fragment(set_groups[conflict][3 % set_groups[conflict].size()], 0, 8, 0));
    feed.push(bytes.fragment(second_way, 16, 8, 0));
    feed.push(bytes.fragment(second_way, 9, 3, 1));
    feed.push(bytes.fragment(third, 40, 8, 0));
    wait_taken();
    @(negedge ch_clk);
    ch_half_period = 1.25;
    wait_core(60);
    ready_mode = 1;
    wait_core(60);
    if (evicted.size() == 0 || evicted[0] != second_way)
      fail($sformatf("the victim was not %h", second_way));

    // Send these beats at 1 GHz as well, so that the FIFO hands them to the
    // pipeline in consecutive core cycles and the gaps below are exact.
    note("a beat of the same address one to four cycles behind the beat that completes a line");
    ready_mode = 1;
    for (int gap = 0; gap < 4; gap++) begin
      for (int trial = 0; trial < 3; trial++) begin
        bit [45:0] addr;
        addr = fresh_address();
        for (int lane = 0; lane < 7; lane++)
          push_aligned(addr, lane);
        wait_taken();
        wait_core(20);
        @(negedge ch_clk);
        ch_half_period = 0.5;
        for (int filler = 0; filler < 6; filler++)
          feed.push(bytes.fragment(fresh_address(), 8 * filler, 2, 0));
        push_aligned(addr, 7);
        for (int filler = 0; filler < gap; filler++)
          feed.push(bytes.fragment(fresh_address(), 8 * filler, 2, 0));
        feed.push(bytes.fragment(addr, 3 + trial, 2, 1));
        for (int filler = 0; filler < 4; filler++)
          feed.push(bytes.fragment(fresh_address(), 8 * filler, 2, 0));
        wait_taken();
        @(negedge ch_clk);
        ch_half_period = 1.25;
        wait_core(40);
      end
    end

    // Empty every set before the cases below
    ring_write(8'h04, 32'd8);
    ring_write(8'h00, 32'd1);
    wait_lines_out(4000);
    ring_write(8'h00, 32'd0);

    // Two full lines of one address fill both ways of its set with pending
    // slots, whatever the set, so a third beat of it stalls until the first
    // is read out of the queue. The held bus keeps the line bus register full,
    // and the queued lines must still leave once it is released.
    note("a beat stalled behind two queued lines of its address, with the line bus held");
    begin
      bit [45:0] ahead[2];
      bit [45:0] twice;
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;
      int lines_before;
      int twice_full;

      // Fill the bus and its register, then queue the address twice
      ready_mode = 0;
      ring_read(8'h18, stalls_before);
      lines_before = log_addr.size();
      foreach (ahead[k]) begin
        ahead[k] = fresh_address();
        push_full_line(ahead[k]);
      end
      twice = fresh_address();
      push_full_line(twice);
      push_full_line(twice);
      feed.push(bytes.fragment(twice, 8, 4, 2));
      wait_taken();
      wait_core(80);

      // Check that the third beat waited behind the held bus
      ring_read(8'h18, stalls_after);
      note($sformatf("CONFLICTS rose by %0d behind the held bus", stalls_after - stalls_before));
      if (stalls_after - stalls_before < 60)
        fail($sformatf("the third beat of %h stalled for %0d cycles behind the held bus", twice,
                       stalls_after - stalls_before));

      // Release the bus and time out the third beat's line
      ready_mode = 1;
      ring_write(8'h00, 32'd1);
      wait_lines_out(4000);
      twice_full = 0;
      for (int i = lines_before; i < log_addr.size(); i++)
        if (log_addr[i] == twice && log_full[i])
          twice_full++;
      if (log_addr.size() - lines_before != 5 || twice_full != 2)
        fail($sformatf("%0d lines left after the release, %0d of them full lines of %h, expected 5 and 2",
                       log_addr.size() - lines_before, twice_full, twice));
      ring_write(8'h00, 32'd0);
    end

    // Pick a third set with three members
    spare_set = -1;
    foreach (set_groups[g])
      if (spare_set < 0 && set_groups[g].size() >= 3 && g != conflict && g != second)
        spare_set = g;
    if (spare_set < 0) begin
      fail("no third set with three members was found");
      return;
    end

    // The stalled beat's address was the last owner of the way that the
    // beat ahead of it allocates, so tag data kept from before that insert
    // would make it hit there once the insert has left the bypass. The held
    // line bus keeps the stall going, and the eviction queue behind it holds
    // a full line of every other set.
    note("a beat held in lookup after an insert has left the bypass");
    begin
      bit [45:0] older;
      bit [45:0] stale;
      bit [45:0] newer;
      bit [31:0] stalls_before;
      bit [31:0] stalls_after;
      int queued;
      older = set_groups[spare_set][0];
      stale = set_groups[spare_set][1];
      newer = set_groups[spare_set][2];

      // Put the older line in one way and pass the stale line through the other
      ready_mode = 1;
      feed.push(bytes.fragment(older, 0, 8, 0));
      wait_taken();
      wait_core(20);
      push_full_line(stale);
      wait_taken();
      wait_core(40);

      // Hold the line bus and queue a full line of every other set
      ready_mode = 0;
      queued = 0;
      foreach (set_groups[g])
        if (g != spare_set && g != conflict && g != second) begin
          push_full_line(set_groups[g][0]);
          queued++;
        end
      wait_taken();
      wait_core(40);
      ring_read(8'h18, stalls_before);

      // Complete the older line, then insert the newer one and stall the stale one
      @(negedge ch_clk);
      ch_half_period = 0.5;
      for (int lane = 1; lane < 8; lane++)
        push_aligned(older, lane);
      feed.push(bytes.fragment(newer, 8, 4, 0));
      feed.push(bytes.fragment(stale, 16, 4, 2));
      wait_taken();
      @(negedge ch_clk);
      ch_half_period = 1.25;
      wait_core(80);
      // Check that the stale beat waited behind the held bus
      ring_read(8'h18, stalls_after);
      note($sformatf("%0d full lines queued behind the held bus, CONFLICTS rose by %0d", queued, stalls_after - stalls_before));
      if (stalls_after - stalls_before < 60)
        fail($sformatf("the stale beat stalled for %0d cycles behind the held bus", stalls_after - stalls_before));

      // Release the bus and let every line leave
      ready_mode = 1;
      wait_core(300);
      ring_write(8'h00, 32'd1);
      wait_lines_out(4000);
    end

    // Sweep a burst of conflicting beats across the expiry of its set's older
    // line. The burst at 1 GHz keeps the FIFO busy, so depending on the delay
    // the expired line's timeout waits for an empty slot while the burst picks
    // that line as its victim and refills the way, or the burst refills the
    // way just after the timeout has evicted it. The refilled line must keep
    // its own idle time.
    note("timeouts meeting a victim choice and a refill");

    // Watch every partial line of the refilling address
    ring_write(8'h04, 32'd24);
    timeout_value = 24;
    watch_addr = set_groups[spare_set][2];
    watch_lines = 0;
    watch_on = 1;
    // Sweep the burst over the older line's expiry
    for (int delay = 0; delay < 64; delay++) begin
      feed.push(bytes.fragment(set_groups[spare_set][0], 0, 4, 0));
      feed.push(bytes.fragment(set_groups[spare_set][1], 8, 4, 0));
      wait_taken();
      repeat (delay) @(posedge ch_clk);
      @(negedge ch_clk);
      ch_half_period = 0.5;
      for (int beat = 0; beat < 12; beat++)
        feed.push(bytes.fragment(watch_addr, 4 * beat, 4, 0));
      wait_taken();
      @(negedge ch_clk);
      ch_half_period = 1.25;
      wait_lines_out(800);
    end
    watch_on = 0;
    note($sformatf("%0d refilled lines timed out", watch_lines));
    ring_write(8'h00, 32'd0);

    note("every line of two sets in traffic");
    ring_write(8'h04, 32'd40);
    ring_write(8'h00, 32'd1);
    ready_mode = 2;
    ready_percent = 70;
    for (int round = 0; round < 160; round++) begin
      bit [45:0] addr;
      int g;
      wmb_beat pieces[$];
      g = random.chance(50) ? conflict : second;
      addr = set_groups[g][random.below(set_groups[g].size() < 5 ? set_groups[g].size() : 5)];
      line_fragments(addr, 40, 10, pieces);
      for (int i = 0; i < pieces.size() && i < 4; i++)
        feed.push(pieces[i]);
      while (feed.waiting.size() > 32)
        @(posedge ch_clk);
    end
    flush_and_check(1);
    ring_read(8'h18, conflicts);
    note($sformatf("CONFLICTS reads %0d", conflicts));
  endtask

  // Test: timeout bounds and a beat in flight at the timeout
  task automatic test_timeout();
    int settings[4];
    settings[0] = 1;
    settings[1] = 0;
    settings[2] = 7;
    settings[3] = 300;
    ready_mode = 1;
    ring_write(8'h00, 32'd1);
    foreach (settings[s]) begin
      note($sformatf("TIMEOUT %0d", settings[s]));
      ring_write(8'h04, settings[s]);
      timeout_value = settings[s];
      timeout_check = 1;
      for (int trial = 0; trial < 10; trial++) begin
        bit [45:0] addr;
        wmb_beat pieces[$];
        addr = fresh_address();
        line_fragments(addr, 70, 0, pieces);
        for (int i = 0; i < pieces.size() && i < 3; i++)
          feed.push(pieces[i]);
        wait_taken();
        wait_lines_out(settings[s] + 128 + TIMEOUT_SLACK + 40);
      end
      timeout_check = 0;
    end

    note("beats arriving as their line times out");
    ring_write(8'h04, 32'd12);
    for (int trial = 0; trial < 80; trial++) begin
      bit [45:0] addr;
      addr = fresh_address();
      feed.push(bytes.fragment(addr, 8 * random.below(8), 8, 0));
      wait_taken();
      repeat (random.range(1, 12)) @(posedge ch_clk);
      feed.push(bytes.fragment(addr, random.below(57), random.range(1, 7), 0));
      if (random.chance(50))
        feed.push(bytes.fragment(addr, random.below(57), random.range(1, 7), 0));
      wait_taken();
    end
    wait_lines_out(2000);

    note("timeouts off");
    ring_write(8'h00, 32'd0);
    ring_write(8'h04, 32'd1);
    begin
      bit [45:0] addr;
      addr = fresh_address();
      feed.push(bytes.fragment(addr, 5, 3, 0));
      wait_taken();
      wait_core(3000);
      if (line_model.certain_pending() == 0)
        fail("a line left with CTRL.TIMEOUT_EN at 0");
      ring_write(8'h00, 32'd1);
      wait_lines_out(400);
    end

    note("TIMEOUT 65535");
    ring_write(8'h04, 32'd65535);
    timeout_value = 65535;
    timeout_check = 1;
    begin
      bit [45:0] addr;
      addr = fresh_address();
      feed.push(bytes.fragment(addr, 17, 6, 1));
      wait_taken();
      wait_lines_out(65535 + 128 + TIMEOUT_SLACK + 40);
    end
    timeout_check = 0;
    flush_and_check(1);
  endtask

  // Test: malformed and empty beats and the ERRORS register
  task automatic test_errors();
    bit [31:0] value;
    int malformed;
    note("malformed and empty beats among normal traffic");
    ready_mode = 1;
    malformed = 0;
    for (int round = 0; round < 120; round++) begin
      bit [45:0] addr;
      wmb_beat beat;
      wmb_beat pieces[$];
      addr = fresh_address();
      line_fragments(addr, 0, 0, pieces);
      foreach (pieces[i]) begin
        feed.push(pieces[i]);
        if (random.chance(15)) begin
          int first;
          first = random.range(57, 63);
          beat = new(addr, 6'(first), random.next(), 8'd0);
          beat.be = 8'(random.below(256)) | 8'(1 << random.range(64 - first, 7));
          feed.push(beat);
          malformed++;
        end
        if (random.chance(10)) begin
          beat = new(addr, 6'(random.below(64)), random.next(), 8'd0);
          feed.push(beat);
        end
      end
      while (feed.waiting.size() > 32)
        @(posedge ch_clk);
    end
    flush_and_check(1);
    note($sformatf("%0d malformed beats sent", malformed));

    note("ERRORS clears on any write");
    ring_write(8'h08, 32'hDEAD_BEEF);
    ring_check(8'h08);

    note("ERRORS saturates");
    for (int i = 0; i < 65540; i++) begin
      wmb_beat beat;
      beat = new(46'h3FFF, 6'd60, 64'd0, 8'hF0);
      feed.push(beat);
      if (feed.waiting.size() > 64)
        @(posedge ch_clk);
    end
    wait_taken(400000);
    wait_core(40);
    ring_check(8'h08);
    ring_check(8'h0C);
  endtask

  // Test: every register, retry and pass-through through the ring
  task automatic test_ring();
    wmb_flit answer;
    bit found;
    bit [3:0] first_tag;
    bit [3:0] second_tag;
    bit [31:0] value;
    note("reset values");
    check_all_registers();
    ring_check(8'h20);
    ring_check(8'h40);
    ring_check(8'hFC);
    ring_check(8'h01);
    ring_check(8'h06);
    ring_check(8'h1F);

    note("writes");
    ring_write(8'h00, 32'hFFFF_FFFE);
    ring_check(8'h00);
    ring_write(8'h00, 32'hFFFF_FFFF);
    ring_check(8'h00);
    ring_write(8'h04, 32'hABCD_1234);
    ring_check(8'h04);
    ring_write(8'h04, 32'h0000_0400);
    ring_write(8'h0C, 32'h5555_5555);
    ring_write(8'h10, 32'h5555_5555);
    ring_write(8'h14, 32'h5555_5555);
    ring_write(8'h18, 32'h5555_5555);
    ring_write(8'h1C, 32'h5555_5555);
    ring_write(8'h24, 32'h5555_5555);
    check_all_registers();
    ring_check(8'h24);

    note("counters after traffic");
    ready_mode = 1;
    push_traffic(40, 8, 30, 0);
    flush_and_check(1);
    ring_write(8'h04, 32'h0000_0400);
    check_all_registers();

    note("retry while an access is open");
    first_tag = ring.take_tag();
    second_tag = ring.take_tag();
    ring.send(ring.make(RING_READ, 4'd0, first_tag, 8'h1C, 32'd0));
    ring.send(ring.make(RING_WRITE, 4'd0, second_tag, 8'h04, 32'h0000_0123));
    ring.wait_answer(second_tag, 50, answer, found);
    if (!found || answer.kind != RING_RETRY || answer.addr != 8'h04 || answer.data != 32'h123)
      fail($sformatf("the second request was not retried intact: %p", answer));
    ring.wait_answer(first_tag, 100, answer, found);
    if (!found || answer.kind != RING_ACK || answer.data != PORT_ID)
      fail($sformatf("the open access ended with %p", answer));
    ring_check(8'h04);

    note("flits for other nodes pass through");
    for (int kind = 0; kind < 8; kind++) begin
      bit [3:0] tag;
      bit [3:0] hop;
      bit seen;
      tag = ring.take_tag();
      hop = kind inside {0, 1} ? 4'(random.range(1, 15)) : 4'(random.below(16));
      ring.received.delete();
      ring.received_cycle.delete();
      ring.send(ring.make(3'(kind), hop, tag, 8'h04, 32'hCAFE_0000 + kind));
      seen = 0;
      for (int cycle = 0; cycle < 4 && !seen; cycle++) begin
        @(negedge ring_clk);
        foreach (ring.received[i])
          if (ring.received[i].tag == tag) begin
            wmb_flit flit;
            flit = ring.received[i];
            seen = 1;
            if (flit.kind != kind || flit.addr != 8'h04 || flit.data != 32'hCAFE_0000 + kind ||
                flit.hop != (kind inside {0, 1} ? hop - 4'd1 : hop))
              fail($sformatf("flit of kind %0d hop %0d passed as %p", kind, hop, flit));
          end
      end
      if (!seen)
        fail($sformatf("flit of kind %0d hop %0d did not pass within 3 cycles", kind, hop));
    end
    ring_check(8'h04);

    note("core reset while an access is open");
    begin
      bit [3:0] tag;
      tag = ring.take_tag();
      ring.send(ring.make(RING_READ, 4'd0, tag, 8'h1C, 32'd0));
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.033;
      fork
        core_reset(100.0);
      join_none
      ring.wait_answer(tag, 60, answer, found);
      if (!found || !(answer.kind inside {RING_ACK, RING_ERROR}))
        fail($sformatf("the open access ended with %p", answer));
      wait (core_rst_n === 1'b1);
      wait_ready(200);
      check_all_registers();
    end
  endtask

  // Check that a request during a core reset is retried
  task automatic expect_retry_in_core_reset();
    wmb_flit answer;
    bit found;
    bit [3:0] tag;
    repeat (7) @(posedge ring_clk);
    if (core_rst_n !== 1'b0)
      return;
    tag = ring.take_tag();
    ring.send(ring.make(RING_READ, 4'd0, tag, 8'h1C, 32'd0));
    ring.wait_answer(tag, 30, answer, found);
    if (!found || answer.kind != RING_RETRY)
      fail($sformatf("a request in a core reset was answered with %p", answer));
  endtask

  // Test: each reset alone in mid-traffic
  task automatic test_reset_each();
    bit [31:0] value;
    ready_mode = 2;
    ready_percent = 80;
    ring_write(8'h04, 32'h0000_0055);
    start_background_traffic();
    for (int round = 0; round < 3; round++) begin
      wait_core(300 + random.below(300));
      note("core reset alone");
      #0.031;
      fork
        core_reset(100.0);
        expect_retry_in_core_reset();
      join
      wait_ready(400);
      check_all_registers(1);
      ring_write(8'h04, 32'h0000_0055);

      wait_core(300 + random.below(300));
      note("channel reset alone");
      #0.029;
      channel_reset(100.0);
      wait_ready(400);
      ring_check(8'h04);

      wait_core(300 + random.below(300));
      note("ring reset alone with an access open");
      begin
        bit [3:0] tag;
        tag = ring.take_tag();
        ring.send(ring.make(RING_READ, 4'd0, tag, 8'h1C, 32'd0));
        @(posedge ring_clk);
        @(posedge ring_clk);
        #0.037;
        ring_reset_then_check(60.0, 8'h04);
        repeat (30) @(posedge ring_clk);
        foreach (ring.received[i])
          if (ring.received[i].tag == tag)
            fail($sformatf("a flit of the dropped access left the ring: %p", ring.received[i]));
        ring_check(8'h00);
      end
    end
    stop_background_traffic();
    flush_and_check(0);
  endtask

  // Test: all resets together at their minimum length
  task automatic test_reset_all();
    bit [31:0] value;
    bit [2:0] status;
    ready_mode = 2;
    ready_percent = 80;
    start_background_traffic();
    for (int round = 0; round < 4; round++) begin
      wait_core(400 + random.below(400));
      note("all resets together");
      #(0.001 * random.below(2500) + 0.0003);
      fork
        core_reset(100.0);
        channel_reset(100.0);
        begin
          ring_rst_n = 1'b0;
          #60.0;
          ring_release_and_read(8'h00, value, status);
          if (!(status inside {RING_ACK, RING_RETRY}))
            fail($sformatf("first flit after the ring reset ended with kind %0d", status));
        end
      join
      wait_ready(400);
      check_all_registers(1);
    end
    stop_background_traffic();
    flush_and_check(0);
  endtask

  // Test: reset starts swept over a period of the other clock
  task automatic test_reset_sweep();
    ready_mode = 2;
    ready_percent = 85;
    start_background_traffic();

    note("core reset swept over a ch_clk period");
    for (int step = 0; step < 10; step++) begin
      wait_core(150 + random.below(100));
      @(posedge ch_clk);
      #(0.25 * step + 0.002);
      core_reset(100.0);
      wait_ready(400);
    end
    ring_check(8'h04);

    note("channel reset swept over a core_clk period");
    for (int step = 0; step < 8; step++) begin
      wait_core(150 + random.below(100));
      @(posedge core_clk);
      #(core_period * step / 8.0 + 0.001);
      channel_reset(100.0);
      wait_ready(400);
    end

    note("ring reset swept over a core_clk period with an access open");
    ring_write(8'h04, 32'h0000_0321);
    for (int step = 0; step < 8; step++) begin
      bit [3:0] tag;
      tag = ring.take_tag();
      ring.send(ring.make(RING_READ, 4'd0, tag, 8'h04, 32'd0));
      repeat (1 + step % 4) @(posedge ring_clk);
      @(posedge core_clk);
      #(core_period * step / 8.0 + 0.0013);
      ring_reset_then_check(60.0, 8'h04);
      repeat (20) @(posedge ring_clk);
    end

    note("core reset swept over a ring_clk period with an access open");
    for (int step = 0; step < 10; step++) begin
      bit [3:0] tag;
      wmb_flit answer;
      bit found;
      tag = ring.take_tag();
      @(posedge ring_clk);
      ring.send(ring.make(RING_READ, 4'd0, tag, 8'h1C, 32'd0));
      @(posedge ring_clk);
      #(1.0 * step + 0.0011);
      fork
        core_reset(100.0);
      join_none
      ring.wait_answer(tag, 60, answer, found);
      if (!found || !(answer.kind inside {RING_ACK, RING_ERROR, RING_RETRY}))
        fail($sformatf("the open access at step %0d ended with %p", step, answer));
      wait (core_rst_n === 1'b1);
      wait_ready(400);
    end
    check_all_registers(1);
    stop_background_traffic();
    flush_and_check(0);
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
    ready_random = new(64'(seed) + 64'd17);
    traffic_random = new(64'(seed) * 64'd23 + 64'd7);
    bytes = new(64'(seed) * 64'd31 + 64'd5);
    line_model = new("port");
    registers = new();
    feed = new(0, 64'(seed));
    feed.line_model = line_model;
    feed.registers = registers;
    feeds[0] = feed;
    error_count = 0;
    core_cycle = 0;
    ring_cycle = 0;
    monitor_on = 0;
    bounds_on = 0;
    traffic_on = 0;
    timeout_check = 0;
    timeout_value = 0;
    watch_on = 0;
    watch_lines = 0;
    full_watch = 0;
    id_offset = 0;
    ready_mode = 0;
    ready_percent = 100;
    next_group = 0;
    next_address = 46'h100;
    core_reset_seen = 0;
    core_hold_ready = 0;
    ch_low_edges = 0;
    core_rst_n = 1'b0;
    ch_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    line_ready = 2'b00;
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period));

    // Release the ring last, so that its first flit finds the core running
    #100.003;
    monitor_on = 1;
    bounds_on = 1;
    core_reset_seen = 1;
    core_hold_ready = 1;
    core_fall_ch_edges = 7;
    core_fall_core_edges = 21;
    core_high_edges = 0;
    ring.listening = 1;
    #20.0;
    core_rst_n = 1'b1;
    #3.1;
    ch_rst_n = 1'b1;
    #100.0;
    ring_release_and_read(8'h1C, value, status);
    if (status != RING_ACK || value != PORT_ID)
      fail($sformatf("first flit at ring edge k+3 gave kind %0d data %h", status, value));
    wait_ready(200);

    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "random": test_random();
      "conflict": test_conflict();
      "timeout": test_timeout();
      "errors": test_errors();
      "ring": test_ring();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "reset_sweep": test_reset_sweep();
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
