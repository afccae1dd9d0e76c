// Write-merge reference model
`timescale 1ns/1ps

package wmb_model;

  localparam bit [31:0] PORT_ID = 32'h574D4250;
  localparam bit [31:0] TOP_ID = 32'h574D4254;
  localparam bit [63:0] FULL_MASK = {64{1'b1}};

  // Ring flit kinds
  localparam bit [2:0] RING_READ = 3'd0;
  localparam bit [2:0] RING_WRITE = 3'd1;
  localparam bit [2:0] RING_ACK = 3'd4;
  localparam bit [2:0] RING_RETRY = 3'd5;
  localparam bit [2:0] RING_ERROR = 3'd6;

  // Host opcodes
  localparam bit [2:0] D2H_RDOWN = 3'd1;
  localparam bit [2:0] D2H_ITOMWR = 3'd2;
  localparam bit [2:0] D2H_DIRTY_EVICT = 3'd3;
  localparam bit [2:0] H2D_GO = 3'd1;
  localparam bit [2:0] H2D_GO_WRITE_PULL = 3'd2;
  localparam bit [2:0] H2D_GO_WRITE_PULL_DROP = 3'd3;
  localparam bit [2:0] H2D_GO_ERR = 3'd4;
  localparam bit [1:0] RSP_I_HIT_I = 2'd1;
  localparam bit [1:0] RSP_I_FWD_M = 2'd2;

  // Xorshift generator, identical in every simulator
  class wmb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Mix an address into a well-spread word
  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // One channel beat
  class wmb_beat;
    bit [45:0] addr;
    bit [5:0] offset;
    bit [63:0] data;
    bit [7:0] be;
    int unsigned channel;
    int unsigned id;
    longint take_cycle;
    int group;

    function new(bit [45:0] addr = 0, bit [5:0] offset = 0, bit [63:0] data = 0, bit [7:0] be = 0);
      this.addr = addr;
      this.offset = offset;
      this.data = data;
      this.be = be;
      take_cycle = -1;
    endfunction

    function bit malformed();
      for (int j = 0; j < 8; j++)
        if (be[j] && int'(offset) + j > 63)
          return 1;
      return 0;
    endfunction

    function bit applies();
      return be != 0 && !malformed();
    endfunction

    function bit [63:0] mask();
      bit [63:0] result;
      result = 0;
      for (int j = 0; j < 8; j++)
        if (be[j] && int'(offset) + j <= 63)
          result[int'(offset) + j] = 1'b1;
      return result;
    endfunction

    function bit [511:0] image();
      bit [511:0] result;
      result = 0;
      for (int j = 0; j < 8; j++)
        if (be[j] && int'(offset) + j <= 63)
          result[8 * (int'(offset) + j) +: 8] = data[8 * j +: 8];
      return result;
    endfunction

    function string describe();
      return $sformatf("beat %0d addr %h offset %0d be %b data %h", id, addr, offset, be, data);
    endfunction
  endclass

  // Per-address list of beats not yet seen in a line
  class wmb_address_queue;
    wmb_beat beats[$];
  endclass

  // Byte image of many lines
  class wmb_image;
    bit [511:0] data[bit [45:0]];
    bit [63:0] written[bit [45:0]];

    function void apply(bit [45:0] addr, bit [511:0] bytes, bit [63:0] valid);
      bit [511:0] old;
      bit [63:0] old_mask;
      old = line(addr);
      old_mask = mask(addr);
      for (int b = 0; b < 64; b++)
        if (valid[b])
          old[8 * b +: 8] = bytes[8 * b +: 8];
      data[addr] = old;
      written[addr] = old_mask | valid;
    endfunction

    function bit [511:0] line(bit [45:0] addr);
      if (data.exists(addr))
        return data[addr];
      return '0;
    endfunction

    function bit [63:0] mask(bit [45:0] addr);
      if (written.exists(addr))
        return written[addr];
      return '0;
    endfunction

    // Compare the written bytes of two images
    function int compare(wmb_image other, output string first_difference);
      int differences;
      differences = 0;
      first_difference = "";
      foreach (written[addr]) begin
        bit [63:0] theirs;
        theirs = other.mask(addr);
        for (int b = 0; b < 64; b++) begin
          if (written[addr][b] != theirs[b] ||
              (written[addr][b] && data[addr][8 * b +: 8] != other.data[addr][8 * b +: 8])) begin
            if (differences == 0)
              first_difference = $sformatf("addr %h byte %0d", addr, b);
            differences++;
          end
        end
      end
      foreach (other.written[addr])
        if (!written.exists(addr) && other.written[addr] != 0) begin
          if (differences == 0)
            first_difference = $sformatf("addr %h only in one image", addr);
          differences++;
        end
      return differences;
    endfunction
  endclass

  // Byte values that never repeat on one line byte
  //
  // Each write of a byte takes the next value of a counter kept for that
  // address and byte, so the value a line carries tells which beat wrote it
  // last and the split of beats into lines is never ambiguous.
  class wmb_byte_source;
    bit [7:0] next_value[bit [45:0]][64];
    bit [63:0] seed;

    function new(bit [63:0] seed);
      this.seed = seed;
    endfunction

    function bit [7:0] take(bit [45:0] addr, int b);
      bit [7:0] value;
      if (!next_value.exists(addr)) begin
        bit [63:0] start;
        for (int k = 0; k < 64; k++) begin
          start = mix64(seed ^ {18'd0, addr} ^ (64'(k) << 48));
          next_value[addr][k] = start[7:0];
        end
      end
      value = next_value[addr][b];
      next_value[addr][b] = value + 8'd1;
      return value;
    endfunction

    // Build a beat whose enabled bytes land on count line bytes from first
    function wmb_beat fragment(bit [45:0] addr, int first, int count, int shift);
      wmb_beat beat;
      beat = new(addr, 6'(first - shift), 64'd0, 8'd0);
      for (int j = 0; j < 8; j++) begin
        if (j >= shift && j < shift + count) begin
          beat.be[j] = 1'b1;
          beat.data[8 * j +: 8] = take(addr, first - shift + j);
        end
        else begin
          beat.data[8 * j +: 8] = 8'(mix64(seed + 64'(j) + {18'd0, addr}));
        end
      end
      return beat;
    endfunction
  endclass

  // Line checker of one port
  //
  // Every line that leaves a port must be the merge of a prefix of the beats
  // taken for its address that no earlier line held. Beats that a reset may
  // have discarded from the ingress FIFO carry a group number, and the beats
  // of a group that were applied are always the first ones taken.
  class wmb_line_checker;
    string name;
    wmb_address_queue pending[bit [45:0]];
    wmb_image beat_image;
    wmb_image line_image;
    int unsigned applied_max[int];
    int unsigned discard_min[int];
    int unsigned full_lines;
    int unsigned partial_lines;
    int unsigned last_line_beat;
    longint last_line_beat_cycle;

    function new(string name);
      this.name = name;
      beat_image = new();
      line_image = new();
    endfunction

    function void add_beat(wmb_beat beat);
      if (!beat.applies())
        return;
      if (!pending.exists(beat.addr))
        pending[beat.addr] = new();
      pending[beat.addr].beats.push_back(beat);
    endfunction

    // Mark beats taken at or after first_id as possibly discarded
    function void mark_tail(int group, int unsigned first_id);
      foreach (pending[addr]) begin
        wmb_address_queue entry;
        entry = pending[addr];
        foreach (entry.beats[i])
          if (entry.beats[i].group == 0 && entry.beats[i].id >= first_id)
            entry.beats[i].group = group;
      end
    endfunction

    // Forget every beat, as a core reset loses the lines
    function void drop_all();
      pending.delete();
    endfunction

    function int certain_pending();
      int count;
      count = 0;
      foreach (pending[addr]) begin
        wmb_address_queue entry;
        entry = pending[addr];
        foreach (entry.beats[i])
          if (entry.beats[i].group == 0)
            count++;
      end
      return count;
    endfunction

    function string describe_pending(bit [45:0] addr);
      string text;
      text = "";
      if (pending.exists(addr)) begin
        wmb_address_queue entry;
        entry = pending[addr];
        foreach (entry.beats[i])
          text = {text, $sformatf("\n    %s group %0d", entry.beats[i].describe(), entry.beats[i].group)};
      end
      return text;
    endfunction

    // Remove group beats that can no longer be applied
    function void purge_group(int group);
      foreach (pending[addr]) begin
        wmb_beat kept[$];
        wmb_address_queue entry;
        entry = pending[addr];
        foreach (entry.beats[i]) begin
          wmb_beat beat;
          beat = entry.beats[i];
          if (beat.group == group && discard_min.exists(group) && beat.id >= discard_min[group])
            continue;
          if (beat.group == group && applied_max.exists(group) && beat.id <= applied_max[group])
            beat.group = 0;
          kept.push_back(beat);
        end
        entry.beats = kept;
      end
    endfunction

    // Accept one beat behind the beat that filled a line
    //
    // A beat that has already passed lookup when its line becomes full joins
    // that line. It is the next beat in channel order, and the one after it
    // starts a new line.
    function bit joins_full_line(ref wmb_beat candidates[$], input int length);
      bit [63:0] union_mask;
      if (length < 2 || candidates[length - 1].id != candidates[length - 2].id + 1)
        return 0;
      union_mask = 0;
      for (int i = 0; i < length - 2; i++)
        union_mask = union_mask | candidates[i].mask();
      return union_mask != FULL_MASK;
    endfunction

    // Match a line against the pending beats of its address
    function bit take_line(bit [45:0] addr, bit kind, bit [63:0] mask, bit [511:0] data, output string why);
      wmb_beat candidates[$];
      int group;
      int group_total;
      why = "";
      if (kind != (mask == FULL_MASK)) begin
        why = $sformatf("%s: line %h kind %0d with mask %h", name, addr, kind, mask);
        return 0;
      end
      if (!pending.exists(addr) || pending[addr].beats.size() == 0) begin
        why = $sformatf("%s: line %h mask %h has no pending beat", name, addr, mask);
        return 0;
      end
      candidates = pending[addr].beats;

      // Find the first reset group
      group = 0;
      group_total = 0;
      foreach (candidates[i])
        if (candidates[i].group != 0) begin
          group = candidates[i].group;
          break;
        end

      // Try every prefix and every cut of the group
      for (int length = 1; length <= candidates.size(); length++) begin
        int group_in_prefix;
        if (candidates[length - 1].group != 0 && candidates[length - 1].group != group)
          break;
        group_in_prefix = 0;
        for (int i = 0; i < length; i++)
          if (candidates[i].group == group && group != 0)
            group_in_prefix++;
        for (int cut = group_in_prefix; cut >= 0; cut--) begin
          bit [63:0] union_mask;
          bit [63:0] before_last;
          bit [511:0] merged;
          bit consistent;
          int seen;
          int last_applied;
          union_mask = 0;
          before_last = 0;
          merged = 0;
          consistent = 1;
          seen = 0;
          last_applied = -1;
          for (int i = 0; i < length; i++) begin
            bit use_it;
            use_it = 1;
            if (group != 0 && candidates[i].group == group) begin
              use_it = seen < cut;
              seen++;
              if (use_it && discard_min.exists(group) && candidates[i].id >= discard_min[group])
                consistent = 0;
              if (!use_it && applied_max.exists(group) && candidates[i].id <= applied_max[group])
                consistent = 0;
            end
            if (use_it) begin
              bit [63:0] beat_mask;
              beat_mask = candidates[i].mask();
              before_last = union_mask;
              union_mask = union_mask | beat_mask;
              for (int b = 0; b < 64; b++)
                if (beat_mask[b])
                  merged[8 * b +: 8] = candidates[i].data[8 * (b - int'(candidates[i].offset)) +: 8];
              last_applied = i;
            end
          end
          if (!consistent || last_applied != length - 1)
            continue;
          if (union_mask != mask)
            continue;
          if (kind && before_last == FULL_MASK && !joins_full_line(candidates, length))
            continue;
          begin
            bit data_match;
            data_match = 1;
            for (int b = 0; b < 64; b++)
              if (mask[b] && merged[8 * b +: 8] != data[8 * b +: 8])
                data_match = 0;
            if (!data_match)
              continue;
          end

          // Apply the beats, settle the group and keep the rest
          //
          // A group beat whose bytes are all written again later in the line
          // leaves no trace, so it settles nothing about the group.
          seen = 0;
          for (int i = 0; i < length; i++) begin
            bit use_it;
            use_it = 1;
            if (group != 0 && candidates[i].group == group) begin
              bit [63:0] covered;
              int later;
              use_it = seen < cut;
              later = seen + 1;
              covered = 0;
              for (int k = i + 1; k < length; k++) begin
                if (candidates[k].group == group && group != 0) begin
                  if (later < cut)
                    covered = covered | candidates[k].mask();
                  later++;
                end
                else begin
                  covered = covered | candidates[k].mask();
                end
              end
              seen++;
              if ((candidates[i].mask() & ~covered) != 0) begin
                if (use_it && (!applied_max.exists(group) || candidates[i].id > applied_max[group]))
                  applied_max[group] = candidates[i].id;
                if (!use_it && (!discard_min.exists(group) || candidates[i].id < discard_min[group]))
                  discard_min[group] = candidates[i].id;
              end
            end
            if (use_it) begin
              beat_image.apply(addr, candidates[i].image(), candidates[i].mask());
              last_line_beat = candidates[i].id;
              last_line_beat_cycle = candidates[i].take_cycle;
            end
          end
          line_image.apply(addr, data, mask);
          if (kind)
            full_lines++;
          else
            partial_lines++;
          repeat (length)
            void'(candidates.pop_front());
          pending[addr].beats = candidates;
          if (pending[addr].beats.size() == 0)
            pending.delete(addr);
          if (group != 0)
            purge_group(group);
          return 1;
        end
      end
      why = $sformatf("%s: line %h kind %0d mask %h data %h matches no prefix of%s",
                      name, addr, kind, mask, data, describe_pending(addr));
      return 0;
    endfunction
  endclass

  // Register file of a port
  class wmb_port_registers;
    bit [31:0] ctrl;
    bit [31:0] timeout;
    bit [15:0] errors;
    bit [31:0] beats;
    bit [31:0] full_lines;
    bit [31:0] partial_lines;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h1;
      timeout = 32'h400;
      errors = 0;
      beats = 0;
      full_lines = 0;
      partial_lines = 0;
    endfunction

    function void write(bit [7:0] addr, bit [31:0] value);
      case (addr)
        8'h00: ctrl = {31'd0, value[0]};
        8'h04: timeout = {16'd0, value[15:0]};
        8'h08: errors = 0;
        default: ;
      endcase
    endfunction

    function void count_malformed();
      if (errors != 16'hFFFF)
        errors++;
    endfunction

    // Expected value, and whether the bench can predict it exactly
    function bit [31:0] expected(bit [7:0] addr, output bit exact);
      exact = 1;
      case (addr)
        8'h00: return ctrl;
        8'h04: return timeout;
        8'h08: return {16'd0, errors};
        8'h0C: return beats;
        8'h10: return full_lines;
        8'h14: return partial_lines;
        8'h18: begin
          exact = 0;
          return 0;
        end
        8'h1C: return PORT_ID;
        default: return 0;
      endcase
    endfunction
  endclass

  // Register file of the top
  class wmb_top_registers;
    bit [31:0] ctrl;
    bit [15:0] host_errors;
    bit [31:0] writes;
    bit [31:0] rdowns;
    bit [31:0] snoops;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h1;
      host_errors = 0;
      writes = 0;
      rdowns = 0;
      snoops = 0;
    endfunction

    function void write(bit [7:0] addr, bit [31:0] value);
      case (addr)
        8'h00: ctrl = {31'd0, value[0]};
        8'h08: host_errors = 0;
        default: ;
      endcase
    endfunction

    function void count_error();
      if (host_errors != 16'hFFFF)
        host_errors++;
    endfunction

    // CREDITS and LIVE need the host's view, so they are left to the bench
    function bit [31:0] expected(bit [7:0] addr, output bit exact);
      exact = 1;
      case (addr)
        8'h00: return ctrl;
        8'h08: return {16'd0, host_errors};
        8'h0C: return writes;
        8'h10: return rdowns;
        8'h14: return snoops;
        8'h04, 8'h18: begin
          exact = 0;
          return 0;
        end
        8'h1C: return TOP_ID;
        default: return 0;
      endcase
    endfunction
  endclass

  // Host memory behind the CXL.cache controller
  class wmb_host_memory;
    bit [511:0] lines[bit [45:0]];
    bit [63:0] seed;

    function new(bit [63:0] seed);
      this.seed = seed;
    endfunction

    function bit [511:0] initial_line(bit [45:0] addr);
      bit [511:0] value;
      for (int w = 0; w < 8; w++)
        value[64 * w +: 64] = mix64(seed ^ ({18'd0, addr} << 3) ^ 64'(w));
      return value;
    endfunction

    function bit [511:0] read(bit [45:0] addr);
      bit [511:0] result;
      if (lines.exists(addr))
        result = lines[addr];
      else
        result = initial_line(addr);
      return result;
    endfunction

    function void write(bit [45:0] addr, bit [511:0] value);
      lines[addr] = value;
    endfunction
  endclass

  // Expected host memory after every channel's beats
  class wmb_expected_memory;
    wmb_host_memory memory;
    wmb_image beats;
    bit ignored[bit [45:0]];

    function new(wmb_host_memory memory);
      this.memory = memory;
      beats = new();
    endfunction

    function void add_beat(wmb_beat beat);
      if (beat.applies())
        beats.apply(beat.addr, beat.image(), beat.mask());
    endfunction

    function void ignore(bit [45:0] addr);
      ignored[addr] = 1;
    endfunction

    function bit [511:0] expected_line(bit [45:0] addr);
      bit [511:0] value;
      bit [63:0] mask;
      bit [511:0] written;
      value = memory.initial_line(addr);
      mask = beats.mask(addr);
      written = beats.line(addr);
      for (int b = 0; b < 64; b++)
        if (mask[b])
          value[8 * b +: 8] = written[8 * b +: 8];
      return value;
    endfunction

    function int compare(output string first_difference);
      int differences;
      differences = 0;
      first_difference = "";
      foreach (beats.written[addr]) begin
        bit [511:0] want;
        bit [511:0] have;
        if (ignored.exists(addr))
          continue;
        want = expected_line(addr);
        have = memory.read(addr);
        if (want != have) begin
          if (differences == 0)
            first_difference = $sformatf("addr %h\n    expected %h\n    memory   %h", addr, want, have);
          differences++;
        end
      end
      return differences;
    endfunction
  endclass

endpackage
