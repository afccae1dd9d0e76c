// Bench support
`timescale 1ns/1ps

package wmb_bench;
  import wmb_model::*;

  int unsigned error_count;
  bit trace;
  longint core_cycle;
  longint ring_cycle;

  typedef struct packed {
    bit valid;
    bit [2:0] kind;
    bit [3:0] hop;
    bit [3:0] tag;
    bit [7:0] addr;
    bit [31:0] data;
  } wmb_flit;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: [%0t] %s", $time, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // Beats offered on one channel and the beats it took
  class wmb_channel_feed;
    int unsigned channel;
    wmb_beat waiting[$];
    int unsigned next_id;
    int unsigned taken_count;
    int unsigned idle_percent;
    bit hold;
    bit drop;
    int tail_group;
    wmb_line_checker line_model;
    wmb_expected_memory expected;
    wmb_port_registers registers;
    wmb_random random;
    wmb_beat recent[$];

    function new(int unsigned channel, bit [63:0] seed);
      this.channel = channel;
      random = new(seed ^ (64'(channel) << 32));
    endfunction

    function void push(wmb_beat beat);
      beat.channel = channel;
      beat.id = next_id;
      next_id++;
      waiting.push_back(beat);
    endfunction

    function void record(wmb_beat beat);
      if (trace)
        note($sformatf("channel %0d takes %s", channel, beat.describe()));
      beat.take_cycle = core_cycle;
      beat.group = tail_group;
      taken_count++;
      if (registers != null) begin
        registers.beats++;
        if (beat.be != 0 && beat.malformed())
          registers.count_malformed();
      end
      if (line_model != null)
        line_model.add_beat(beat);
      if (expected != null) begin
        expected.add_beat(beat);
        if (tail_group != 0 && beat.applies())
          expected.ignore(beat.addr);
      end
      recent.push_back(beat);
      if (recent.size() > 32)
        void'(recent.pop_front());
    endfunction
  endclass

  wmb_channel_feed feeds[8];

  // Cut the owned bytes of a line into unaligned fragments in random order
  function automatic void cut_line(wmb_random random, wmb_byte_source bytes, bit [45:0] addr, bit [63:0] owned,
                                   int drop_percent, ref wmb_beat out[$]);
    wmb_beat pieces[$];
    int first;
    first = 0;
    while (first < 64) begin
      int count;
      int shift;
      if (!owned[first]) begin
        first++;
        continue;
      end
      count = random.range(1, 8);
      for (int k = 1; k < count; k++)
        if (first + k > 63 || !owned[first + k]) begin
          count = k;
          break;
        end
      shift = random.below((first < 8 - count ? first : 8 - count) + 1);
      if (!random.chance(drop_percent))
        pieces.push_back(bytes.fragment(addr, first, count, shift));
      first += count;
    end
    for (int i = pieces.size() - 1; i > 0; i--) begin
      int j;
      wmb_beat swap;
      j = random.below(i + 1);
      swap = pieces[i];
      pieces[i] = pieces[j];
      pieces[j] = swap;
    end
    foreach (pieces[i])
      out.push_back(pieces[i]);
  endfunction

  typedef class wmb_snoop;

  // One request seen by the host
  class wmb_host_request;
    int cqid;
    bit [2:0] opcode;
    bit [45:0] addr;
    longint issue_edge;
    longint go_due;
    longint go_edge;
    bit go_error;
    longint data_due;
    longint data_edge;
    bit given_up;
    bit [511:0] data;
    longint pull_due;
    bit pulled;
    bit voided;
    longint done_due;
    longint done_edge;
    bit settled;
    wmb_snoop last_snoop;
    bit snoops_known;
    int credit_wait;

    function new(int cqid, bit [2:0] opcode, bit [45:0] addr, longint cycle);
      this.cqid = cqid;
      this.opcode = opcode;
      this.addr = addr;
      issue_edge = cycle;
      go_edge = -1;
      data_edge = -1;
      done_due = -1;
      done_edge = -1;
      pull_due = -1;
    endfunction

    function longint merged_edge();
      return go_edge > data_edge ? go_edge : data_edge;
    endfunction
  endclass

  // One snoop and the answers it allows
  class wmb_snoop;
    bit [11:0] uqid;
    bit [45:0] addr;
    longint cycle;
    longint answer_cycle;
    bit allow_hit;
    bit allow_forward;
    wmb_host_request write;
    wmb_host_request owned;
    wmb_host_request late_write;
    bit answered;
    bit forwarded;
    bit data_seen;
  endclass

  // CXL.cache controller and host memory
  //
  // A snoop's allowed answers are fixed at the edge that samples it, from
  // the host's own view of the address. A GO or completion delivered at that
  // same edge leaves both answers open.
  //
  // A DirtyEvict may wait for the snoops that the block received up to 8
  // cycles after the line's GO and data, because the pins do not show when
  // the line turns MERGED. Once the last of them is answered, and no earlier
  // than those 8 cycles, at most 63 DirtyEvicts of other lines may go ahead
  // of it.
  class wmb_host_controller;
    wmb_random random;
    wmb_host_memory memory;
    wmb_expected_memory expected;
    wmb_top_registers registers;
    bit link_up;

    // D2H credits held by the block, and returns still owed
    int request_credits;
    int data_credits;
    int response_credits;
    longint request_due[$];
    longint data_due[$];
    longint response_due[$];
    int request_advertise;
    int data_advertise;
    int response_advertise;

    // H2D credits held by the host
    int snoop_credits;
    int h2d_response_credits;
    int h2d_data_credits;

    // Requests in flight
    wmb_host_request by_cqid[int];
    int rdown_of[bit [45:0]];
    int write_of[bit [45:0]];
    wmb_host_request writes[$];
    int own_wait;
    int own_wait_peak;

    // Snoops
    bit [45:0] snoop_queue[$];
    wmb_snoop snoops[bit [11:0]];
    bit [11:0] snoop_order[$];
    wmb_snoop driven_snoop;
    wmb_snoop latest_snoop;
    bit [11:0] next_uqid;

    // DirtyEvicts, newest last
    longint evict_cycles[$];
    int evict_cqids[$];

    // Behaviour
    int go_delay_max;
    int data_delay_max;
    int pull_delay_max;
    int done_delay_max;
    int credit_delay_max;
    int go_error_percent;
    bit hold_go;
    bit hold_data;
    bit hold_pulls;
    bit hold_request_credits;
    bit hold_data_credits;
    bit hold_response_credits;
    bit return_request_credits;
    int evict_wait_limit;
    bit hold_go_of[bit [45:0]];
    bit hold_data_of[bit [45:0]];
    bit hold_pull_of[bit [45:0]];

    // Record
    int unsigned write_count;
    int unsigned rdown_count;
    int unsigned snoop_count;
    int unsigned evict_count;
    int unsigned evict_waits_over;
    int evict_turn_peak;
    int unsigned response_starved;
    longint write_edges[$];
    bit [45:0] write_addrs[$];
    bit [45:0] rdown_addrs[$];
    bit record_writes;

    // Drive for the next cycle
    bit drive_request_credit;
    bit drive_data_credit;
    bit drive_response_credit;
    bit drive_snoop;
    bit [1:0] drive_snoop_opcode;
    bit [45:0] drive_snoop_addr;
    bit [11:0] drive_snoop_uqid;
    bit drive_response;
    bit [2:0] drive_response_opcode;
    bit [5:0] drive_response_cqid;
    bit drive_data;
    bit [5:0] drive_data_cqid;
    bit [511:0] drive_data_line;

    function new(bit [63:0] seed, wmb_host_memory memory, wmb_expected_memory expected, wmb_top_registers registers);
      random = new(seed ^ 64'h5A5A_0000_1234_0000);
      this.memory = memory;
      this.expected = expected;
      this.registers = registers;
      go_delay_max = 20;
      data_delay_max = 20;
      pull_delay_max = 30;
      done_delay_max = 10;
      credit_delay_max = 8;
      go_error_percent = 0;
      request_advertise = 16;
      data_advertise = 8;
      response_advertise = 4;
      next_uqid = 12'h100;
      return_request_credits = 1;
      evict_wait_limit = 0;
      reset_link();
    endfunction

    // Drop everything in flight, as a link reset does
    function void reset_link();
      link_up = 0;
      request_credits = 0;
      data_credits = 0;
      response_credits = 0;
      request_due.delete();
      data_due.delete();
      response_due.delete();
      snoop_credits = 0;
      h2d_response_credits = 0;
      h2d_data_credits = 0;
      by_cqid.delete();
      rdown_of.delete();
      write_of.delete();
      writes.delete();
      snoops.delete();
      snoop_order.delete();
      snoop_queue.delete();
      driven_snoop = null;
      latest_snoop = null;
      evict_cycles.delete();
      evict_cqids.delete();
      own_wait = 0;
      drive_request_credit = 0;
      drive_data_credit = 0;
      drive_response_credit = 0;
      drive_snoop = 0;
      drive_response = 0;
      drive_data = 0;
    endfunction

    // Advertise the D2H credits afresh, one per cycle from the drive of cycle first
    function void start_link(longint first);
      link_up = 1;
      for (int i = 0; i < request_advertise; i++)
        request_due.push_back(first);
      for (int i = 0; i < data_advertise; i++)
        data_due.push_back(first);
      for (int i = 0; i < response_advertise; i++)
        response_due.push_back(first);
    endfunction

    function longint later(longint now, int most);
      return now + 1 + random.below(most + 1);
    endfunction

    function bit idle();
      return by_cqid.size() == 0 && snoops.size() == 0 && snoop_queue.size() == 0 && driven_snoop == null;
    endfunction

    // Take one due credit from a list
    function bit take_due(ref longint due[$], input longint now);
      foreach (due[i])
        if (due[i] <= now) begin
          due.delete(i);
          return 1;
        end
      return 0;
    endfunction

    // Pull write data whose delay has passed
    function void pull_writes(longint now);
      foreach (writes[i]) begin
        wmb_host_request request;
        request = writes[i];
        if (request.pulled || request.pull_due > now || hold_pulls || hold_pull_of.exists(request.addr))
          continue;
        request.pulled = 1;
        if (!request.voided)
          memory.write(request.addr, request.data);
        data_due.push_back(later(now, credit_delay_max));
        request.done_due = later(now, done_delay_max);
      end
    endfunction

    // Choose what to drive for the cycle numbered now
    function void drive(longint now);
      wmb_host_request responses[$];
      wmb_host_request datas[$];
      drive_request_credit = 0;
      drive_data_credit = 0;
      drive_response_credit = 0;
      drive_snoop = 0;
      drive_response = 0;
      drive_data = 0;
      if (!link_up)
        return;
      pull_writes(now);
      if (!hold_request_credits)
        drive_request_credit = take_due(request_due, now);
      if (!hold_data_credits)
        drive_data_credit = take_due(data_due, now);
      if (!hold_response_credits)
        drive_response_credit = take_due(response_due, now);

      // Pick one response and one data line among those due
      foreach (by_cqid[cqid]) begin
        wmb_host_request request;
        request = by_cqid[cqid];
        if (request.opcode == D2H_RDOWN) begin
          if (request.go_edge < 0 && request.go_due <= now && !hold_go && !hold_go_of.exists(request.addr))
            responses.push_back(request);
          if (request.data_edge < 0 && !request.go_error && request.data_due <= now && !hold_data &&
              !hold_data_of.exists(request.addr))
            datas.push_back(request);
        end
        else if (request.pulled && request.done_edge < 0 && request.done_due <= now) begin
          responses.push_back(request);
        end
      end
      if (responses.size() > 0 && h2d_response_credits == 0)
        response_starved++;
      if (responses.size() > 0 && h2d_response_credits > 0) begin
        wmb_host_request request;
        request = responses[random.below(responses.size())];
        h2d_response_credits--;
        drive_response = 1;
        drive_response_cqid = 6'(request.cqid);
        if (request.opcode == D2H_RDOWN) begin
          drive_response_opcode = request.go_error ? H2D_GO_ERR : H2D_GO;
          request.go_edge = now;
        end
        else begin
          drive_response_opcode = request.voided ? H2D_GO_WRITE_PULL_DROP : H2D_GO_WRITE_PULL;
          request.done_edge = now;
        end
        if (trace)
          note($sformatf("host sends response %0d for %h CQID %0d", drive_response_opcode, request.addr, request.cqid));
      end
      if (datas.size() > 0 && h2d_data_credits > 0) begin
        wmb_host_request request;
        request = datas[random.below(datas.size())];
        h2d_data_credits--;
        drive_data = 1;
        drive_data_cqid = 6'(request.cqid);
        drive_data_line = memory.read(request.addr);
        request.data_edge = now;
        if (trace)
          note($sformatf("host sends data of %h CQID %0d: %h", request.addr, request.cqid, drive_data_line));
      end

      // Send a queued snoop, one per address at a time
      if (snoop_queue.size() > 0 && snoop_credits > 0) begin
        bit busy;
        busy = 0;
        foreach (snoops[uqid])
          if (snoops[uqid].addr == snoop_queue[0])
            busy = 1;
        if (!busy) begin
          wmb_snoop snoop;
          snoop = new();
          snoop.uqid = next_uqid;
          next_uqid++;
          snoop.addr = snoop_queue.pop_front();
          snoop.cycle = now;
          snoop_credits--;
          drive_snoop = 1;
          drive_snoop_opcode = 2'(random.range(1, 3));
          drive_snoop_addr = snoop.addr;
          drive_snoop_uqid = snoop.uqid;
          driven_snoop = snoop;
          if (trace)
            note($sformatf("host snoops %h UQID %h", snoop.addr, snoop.uqid));
        end
      end
    endfunction

    // Snapshot the outcome a snoop must have at its cycle
    //
    // The block applies H2D responses and data of a cycle before its snoop,
    // so a GO or completion delivered at the snoop's edge counts as earlier.
    function void snapshot(wmb_snoop snoop);
      snoop.allow_hit = 1;
      snoop.allow_forward = 0;
      if (write_of.exists(snoop.addr)) begin
        wmb_host_request request;
        request = by_cqid[write_of[snoop.addr]];
        if (!request.voided && (request.done_edge < 0 || request.done_edge > snoop.cycle)) begin
          snoop.write = request;
          snoop.allow_forward = 1;
          snoop.allow_hit = 0;
        end
      end
      else if (rdown_of.exists(snoop.addr)) begin
        wmb_host_request request;
        request = by_cqid[rdown_of[snoop.addr]];
        if (request.go_edge >= 0 && request.go_edge <= snoop.cycle && !request.go_error) begin
          snoop.owned = request;
          snoop.allow_forward = 1;
          snoop.allow_hit = 0;
        end
      end
      snoops[snoop.uqid] = snoop;
      snoop_order.push_back(snoop.uqid);
      latest_snoop = snoop;
    endfunction

    // Count the DirtyEvicts of other lines since the line could first go
    function void check_evict_turn(wmb_host_request request, longint cycle);
      longint start;
      int others;
      start = request.merged_edge() + 8;
      if (cycle <= start)
        return;
      if (request.last_snoop != null) begin
        if (!request.last_snoop.answered || request.last_snoop.answer_cycle > cycle)
          return;
        if (request.last_snoop.answer_cycle > start)
          start = request.last_snoop.answer_cycle;
      end
      others = 0;
      for (int i = evict_cycles.size() - 1; i >= 0 && evict_cycles[i] >= start; i--)
        if (evict_cqids[i] != request.cqid)
          others++;
      if (others > evict_turn_peak)
        evict_turn_peak = others;
      if (others > 63)
        fail($sformatf("DirtyEvict of %h CQID %0d at cycle %0d, %0d DirtyEvicts of other lines after it could go at cycle %0d",
                       request.addr, request.cqid, cycle, others, start));
    endfunction

    function void settle(wmb_host_request request);
      if (!request.settled) begin
        request.settled = 1;
        own_wait--;
      end
    endfunction

    function void free_request(wmb_host_request request);
      if (rdown_of.exists(request.addr) && rdown_of[request.addr] == request.cqid)
        rdown_of.delete(request.addr);
      if (write_of.exists(request.addr) && write_of[request.addr] == request.cqid)
        write_of.delete(request.addr);
      by_cqid.delete(request.cqid);
      foreach (writes[i])
        if (writes[i] == request) begin
          writes.delete(i);
          break;
        end
    endfunction

    // A write and its data, checked against credits and the address rules
    function void take_write(longint cycle, bit [2:0] opcode, bit [45:0] addr, int cqid,
                             bit data_valid, bit data_fwd, bit [11:0] data_tag, bit [511:0] line);
      wmb_host_request request;
      if (!data_valid || data_fwd || data_tag != 12'(cqid))
        fail($sformatf("write of %h (CQID %0d) without its data in the same cycle", addr, cqid));
      if (data_credits < 2)
        fail($sformatf("write of %h issued while the block held %0d data credits", addr, data_credits));
      data_credits--;
      if (opcode == D2H_ITOMWR) begin
        if (by_cqid.exists(cqid))
          fail($sformatf("ItoMWr reuses CQID %0d still in flight", cqid));
        if (rdown_of.exists(addr) || write_of.exists(addr))
          fail($sformatf("ItoMWr of %h while another request of it is outstanding", addr));
        request = new(cqid, opcode, addr, cycle);
      end
      else begin
        if (!by_cqid.exists(cqid) || by_cqid[cqid].opcode != D2H_RDOWN || by_cqid[cqid].addr != addr) begin
          fail($sformatf("DirtyEvict of %h with CQID %0d that owns no RdOwn of it", addr, cqid));
          return;
        end
        request = by_cqid[cqid];
        if (request.go_edge < 0 || request.data_edge < 0 || request.go_edge >= cycle || request.data_edge >= cycle)
          fail($sformatf("DirtyEvict of %h before its GO and data", addr));
        if (request.given_up)
          fail($sformatf("DirtyEvict of %h after a snoop took the line", addr));
        foreach (snoops[uqid])
          if (snoops[uqid].owned == request && !snoops[uqid].answered && request.data_edge > snoops[uqid].cycle)
            fail($sformatf("DirtyEvict of %h while a snoop that met it before its data waits for it", addr));
        if (write_of.exists(addr))
          fail($sformatf("two writes of %h outstanding", addr));
        check_evict_turn(request, cycle);
        evict_cycles.push_back(cycle);
        evict_cqids.push_back(cqid);
        if (evict_cycles.size() > 128) begin
          void'(evict_cycles.pop_front());
          void'(evict_cqids.pop_front());
        end
        evict_count++;
        rdown_of.delete(addr);
        request.opcode = opcode;
      end
      if (trace)
        note($sformatf("host takes %s of %h CQID %0d data %h", opcode == D2H_ITOMWR ? "ItoMWr" : "DirtyEvict",
                       addr, cqid, line));
      request.data = line;
      request.pull_due = later(cycle, pull_delay_max);
      by_cqid[cqid] = request;
      write_of[addr] = cqid;
      writes.push_back(request);
      write_count++;
      registers.writes++;
      if (record_writes) begin
        write_edges.push_back(cycle);
        write_addrs.push_back(addr);
      end
      foreach (snoops[uqid])
        if (snoops[uqid].addr == addr && !snoops[uqid].answered && snoops[uqid].cycle < cycle)
          snoops[uqid].late_write = request;
    endfunction

    // Check the block's messages sampled at one cycle
    function void sample(longint cycle,
                         bit req_valid, bit [2:0] req_opcode, bit [45:0] req_addr, bit [5:0] req_cqid,
                         bit data_valid, bit data_fwd, bit [11:0] data_tag, bit [511:0] data_line,
                         bit rsp_valid, bit [1:0] rsp_opcode, bit [11:0] rsp_uqid, bit rsp_void, bit [5:0] rsp_cqid,
                         bit snoop_credit, bit response_credit, bit h2d_data_credit);
      bit data_used;
      if (!link_up) begin
        driven_snoop = null;
        return;
      end
      data_used = 0;

      // Count H2D credits returned by the block
      if (snoop_credit)
        snoop_credits++;
      if (response_credit)
        h2d_response_credits++;
      if (h2d_data_credit)
        h2d_data_credits++;
      if (snoop_credits > 4 || h2d_response_credits > 4 || h2d_data_credits > 2)
        fail($sformatf("the block returned too many H2D credits: %0d snoop, %0d response, %0d data",
                       snoop_credits, h2d_response_credits, h2d_data_credits));

      // Check the request
      if (req_valid) begin
        if (request_credits < 1)
          fail($sformatf("D2H request of %h without a request credit", req_addr));
        request_credits--;
        if (return_request_credits)
          request_due.push_back(later(cycle, credit_delay_max));
        case (req_opcode)
          D2H_RDOWN: begin
            wmb_host_request request;
            if (by_cqid.exists(req_cqid))
              fail($sformatf("RdOwn reuses CQID %0d still in flight", req_cqid));
            if (rdown_of.exists(req_addr) || write_of.exists(req_addr))
              fail($sformatf("RdOwn of %h while another request of it is outstanding", req_addr));
            if (trace)
              note($sformatf("host takes RdOwn of %h CQID %0d", req_addr, req_cqid));
            request = new(req_cqid, req_opcode, req_addr, cycle);
            request.go_due = later(cycle, go_delay_max);
            request.data_due = later(cycle, data_delay_max);
            request.go_error = random.chance(go_error_percent);
            by_cqid[req_cqid] = request;
            rdown_of[req_addr] = req_cqid;
            rdown_count++;
            registers.rdowns++;
            rdown_addrs.push_back(req_addr);
            own_wait++;
            if (own_wait > own_wait_peak)
              own_wait_peak = own_wait;
            if (own_wait > 32)
              fail($sformatf("%0d RdOwn requests wait for GO and data", own_wait));
          end
          D2H_ITOMWR, D2H_DIRTY_EVICT: begin
            take_write(cycle, req_opcode, req_addr, req_cqid, data_valid, data_fwd, data_tag, data_line);
            data_used = 1;
          end
          default: fail($sformatf("unknown D2H opcode %0d", req_opcode));
        endcase
      end

      // Check forwarded snoop data
      if (data_valid && !data_used) begin
        if (!data_fwd) begin
          fail($sformatf("write data for CQID %0d without its request", data_tag));
        end
        else if (!snoops.exists(data_tag) || snoops[data_tag].data_seen) begin
          fail($sformatf("snoop data for UQID %h that no snoop expects", data_tag));
        end
        else begin
          wmb_snoop snoop;
          snoop = snoops[data_tag];
          if (data_credits < 1)
            fail("snoop data without a data credit");
          data_credits--;
          data_due.push_back(later(cycle, credit_delay_max));
          snoop.data_seen = 1;
          memory.write(snoop.addr, data_line);
          if (snoop.answered && !snoop.forwarded)
            fail($sformatf("snoop data for UQID %h answered RspIHitI", data_tag));
          if (snoop.answered)
            snoops.delete(data_tag);
        end
      end

      // Check the snoop response
      if (rsp_valid) begin
        if (response_credits < 1)
          fail("snoop response without a response credit");
        response_credits--;
        response_due.push_back(later(cycle, credit_delay_max));
        if (!snoops.exists(rsp_uqid) || snoops[rsp_uqid].answered) begin
          fail($sformatf("response for UQID %h that no snoop waits for", rsp_uqid));
        end
        else begin
          if (snoop_order.size() == 0 || snoop_order[0] != rsp_uqid)
            fail($sformatf("snoop %h answered ahead of an earlier snoop", rsp_uqid));
          foreach (snoop_order[i])
            if (snoop_order[i] == rsp_uqid) begin
              snoop_order.delete(i);
              break;
            end
          answer(snoops[rsp_uqid], cycle, rsp_opcode, rsp_void, rsp_cqid);
        end
      end

      // Count D2H credits returned at this cycle from the next one
      if (drive_request_credit)
        request_credits++;
      if (drive_data_credit)
        data_credits++;
      if (drive_response_credit)
        response_credits++;

      // Snapshot the snoop sampled at this cycle
      if (driven_snoop != null) begin
        snapshot(driven_snoop);
        driven_snoop = null;
      end

      // Retire the responses delivered at this cycle
      foreach (by_cqid[cqid]) begin
        wmb_host_request request;
        request = by_cqid[cqid];
        if (request.opcode == D2H_RDOWN && request.go_edge == cycle && request.go_error) begin
          registers.count_error();
          expected.ignore(request.addr);
          settle(request);
          free_request(request);
        end
        else if (request.opcode == D2H_RDOWN && request.go_edge >= 0 && request.data_edge >= 0) begin
          settle(request);
        end
        else if (request.opcode != D2H_RDOWN && request.done_edge == cycle) begin
          free_request(request);
        end
      end

      // Note the last snoop that may hold each merged line, and its wait for write credit
      foreach (by_cqid[cqid]) begin
        wmb_host_request request;
        request = by_cqid[cqid];
        if (request.opcode != D2H_RDOWN || request.go_edge < 0 || request.data_edge < 0)
          continue;
        if (!request.snoops_known && cycle >= request.merged_edge() + 8) begin
          request.last_snoop = latest_snoop;
          request.snoops_known = 1;
        end
        if (evict_wait_limit > 0 && request_credits >= 1 && data_credits >= 2) begin
          request.credit_wait++;
          if (request.credit_wait == evict_wait_limit + 1) begin
            evict_waits_over++;
            if (evict_waits_over == 1)
              fail($sformatf("line %h CQID %0d had GO and data at cycle %0d and no DirtyEvict in %0d cycles with write credit",
                             request.addr, request.cqid, request.merged_edge(), evict_wait_limit));
          end
        end
      end
    endfunction

    // Check a snoop response against its snapshot
    function void answer(wmb_snoop snoop, longint cycle, bit [1:0] opcode, bit voided, bit [5:0] cqid);
      if (trace)
        note($sformatf("block answers snoop %h of %h with %0d void %0d CQID %0d", snoop.uqid, snoop.addr,
                       opcode, voided, cqid));
      snoop.answered = 1;
      snoop.answer_cycle = cycle;
      snoop_count++;
      registers.snoops++;
      if (opcode == RSP_I_HIT_I) begin
        if (!snoop.allow_hit)
          fail($sformatf("snoop of %h answered RspIHitI, the block owns it", snoop.addr));
        if (voided)
          fail("RspIHitI carries a void");
        if (snoop.data_seen)
          fail("RspIHitI after snoop data");
        snoops.delete(snoop.uqid);
        return;
      end
      if (opcode != RSP_I_FWD_M) begin
        fail($sformatf("unknown snoop response %0d", opcode));
        return;
      end
      snoop.forwarded = 1;
      if (voided) begin
        wmb_host_request target;
        target = null;
        if (snoop.write != null && snoop.write.cqid == cqid)
          target = snoop.write;
        else if (snoop.late_write != null && snoop.late_write.cqid == cqid)
          target = snoop.late_write;
        if (target == null) begin
          fail($sformatf("void for CQID %0d, which holds no write of %h", cqid, snoop.addr));
        end
        else begin
          target.voided = 1;
          if (target == snoop.late_write && snoop.owned != null)
            snoop.owned = null;
        end
      end
      else begin
        if (!snoop.allow_forward)
          fail($sformatf("snoop of %h answered RspIFwdM, the block owns no line of it", snoop.addr));
        if (snoop.write != null)
          fail($sformatf("RspIFwdM for %h without the void of its write", snoop.addr));
        if (snoop.late_write != null)
          fail($sformatf("write of %h issued after the snoop, and no void", snoop.addr));
      end
      if (!voided && snoop.owned != null) begin
        if (snoop.owned.data_edge < 0 || snoop.owned.data_edge >= cycle)
          fail($sformatf("RspIFwdM for %h before its H2D data", snoop.addr));
        settle(snoop.owned);
        snoop.owned.given_up = 1;
        free_request(snoop.owned);
      end
      if (snoop.data_seen)
        snoops.delete(snoop.uqid);
    endfunction
  endclass

endpackage

// Channel source
module wmb_channel_driver #(
  parameter int CHANNEL = 0
) (
  input logic clk,
  input logic ready,
  output logic valid,
  output logic [63:0] data,
  output logic [7:0] be,
  output logic [45:0] addr,
  output logic [5:0] offset,
  output logic busy
);
  import wmb_model::*;
  import wmb_bench::*;

  wmb_beat current;

  initial begin
    current = null;
    valid = 1'b0;
    data = '0;
    be = '0;
    addr = '0;
    offset = '0;
    busy = 1'b0;
  end

  // Offer the next beat
  always @(negedge clk) begin
    wmb_channel_feed feed;
    feed = feeds[CHANNEL];

    // Withdraw the offered beat, which no edge has taken since it was offered
    if (feed != null && feed.drop) begin
      current = null;
      feed.waiting.delete();
      feed.drop = 0;
    end
    if (current == null && feed != null && !feed.hold && feed.waiting.size() > 0)
      if (feed.idle_percent == 0 || !feed.random.chance(feed.idle_percent))
        current = feed.waiting.pop_front();
    if (current != null) begin
      valid <= 1'b1;
      data <= current.data;
      be <= current.be;
      addr <= current.addr;
      offset <= current.offset;
    end
    else begin
      valid <= 1'b0;
    end
    busy <= current != null || (feed != null && feed.waiting.size() > 0);
  end

  // Record a taken beat
  always @(posedge clk) begin
    if (valid === 1'b1 && ready === 1'b1 && current != null) begin
      feeds[CHANNEL].record(current);
      current = null;
    end
  end
endmodule

// Register ring master
module wmb_ring_master (
  input logic clk,
  output logic in_valid,
  output logic [2:0] in_kind,
  output logic [3:0] in_hop,
  output logic [3:0] in_tag,
  output logic [7:0] in_addr,
  output logic [31:0] in_data,
  input logic out_valid,
  input logic [2:0] out_kind,
  input logic [3:0] out_hop,
  input logic [3:0] out_tag,
  input logic [7:0] out_addr,
  input logic [31:0] out_data
);
  import wmb_model::*;
  import wmb_bench::*;

  wmb_flit outgoing[$];
  wmb_flit received[$];
  longint received_cycle[$];
  bit [3:0] next_tag;
  int unsigned retries;
  bit listening;

  initial begin
    in_valid = 1'b0;
    in_kind = '0;
    in_hop = '0;
    in_tag = '0;
    in_addr = '0;
    in_data = '0;
    next_tag = '0;
    retries = 0;
    listening = 1'b0;
  end

  // Send queued flits
  always @(negedge clk) begin
    if (outgoing.size() > 0) begin
      wmb_flit flit;
      flit = outgoing.pop_front();
      in_valid <= 1'b1;
      in_kind <= flit.kind;
      in_hop <= flit.hop;
      in_tag <= flit.tag;
      in_addr <= flit.addr;
      in_data <= flit.data;
    end
    else begin
      in_valid <= 1'b0;
    end
  end

  // Collect flits leaving the ring
  always @(posedge clk) begin
    if (listening && out_valid === 1'b1) begin
      wmb_flit flit;
      flit.valid = 1'b1;
      flit.kind = out_kind;
      flit.hop = out_hop;
      flit.tag = out_tag;
      flit.addr = out_addr;
      flit.data = out_data;
      received.push_back(flit);
      received_cycle.push_back(ring_cycle);
    end
    else if (listening && out_valid !== 1'b0) begin
      fail("ring_out_valid is unknown");
    end
  end

  function automatic wmb_flit make(bit [2:0] kind, bit [3:0] hop, bit [3:0] tag, bit [7:0] addr, bit [31:0] data);
    wmb_flit flit;
    flit.valid = 1'b1;
    flit.kind = kind;
    flit.hop = hop;
    flit.tag = tag;
    flit.addr = addr;
    flit.data = data;
    return flit;
  endfunction

  function automatic void send(wmb_flit flit);
    outgoing.push_back(flit);
  endfunction

  function automatic bit [3:0] take_tag();
    bit [3:0] tag;
    tag = next_tag;
    next_tag = next_tag + 4'd1;
    return tag;
  endfunction

  // Wait for the answer to a tag
  task automatic wait_answer(input bit [3:0] tag, input int limit, output wmb_flit answer, output bit found);
    found = 0;
    for (int cycle = 0; cycle < limit && !found; cycle++) begin
      @(negedge clk);
      foreach (received[i]) begin
        if (received[i].tag == tag && received[i].kind inside {RING_ACK, RING_RETRY, RING_ERROR}) begin
          answer = received[i];
          received.delete(i);
          received_cycle.delete(i);
          found = 1;
          if (answer.hop != 0)
            fail($sformatf("ring answer with hop %0d: %p", answer.hop, answer));
          break;
        end
      end
    end
  endtask

  // One register access, sent again after each retry
  task automatic access(input bit [3:0] hop, input bit write, input bit [7:0] addr, input bit [31:0] value,
                        output bit [31:0] result, output bit [2:0] status);
    wmb_flit answer;
    bit found;
    bit [3:0] tag;
    int attempts;
    tag = take_tag();
    status = RING_ERROR;
    result = 0;
    attempts = 0;
    // An acknowledge leaves its node within 100 cycles, and the ring adds at most 9.
    forever begin
      send(make(write ? RING_WRITE : RING_READ, hop, tag, addr, value));
      wait_answer(tag, 110, answer, found);
      if (!found) begin
        status = 3'd7;
        return;
      end
      if (answer.kind == RING_RETRY) begin
        retries++;
        attempts++;
        if (answer.addr != addr || answer.data != value)
          fail($sformatf("ring retry changed the flit: %p", answer));
        if (attempts > 100) begin
          fail("ring access retried more than 100 times");
          return;
        end
        continue;
      end
      status = answer.kind;
      result = answer.data;
      return;
    end
  endtask
endmodule
