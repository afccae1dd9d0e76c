// Buffer line tracker

module wmb_tracker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         compare_valid,
    input  wire [45:0]  compare_addr,

    input  wire         line_valid,
    input  wire         line_kind,
    input  wire [45:0]  line_addr,
    input  wire [63:0]  line_mask,

    input  wire         grant_full,
    input  wire         grant_partial,
    output reg  [6:0]   lines_available,
    output reg  [5:0]   entries_available,
    output reg          snoop_hold,

    output wire [5:0]   write_line,
    input  wire         h2d_pending,
    input  wire [5:0]   h2d_cqid,
    input  wire [31:0]  h2d_entry,
    input  wire [5:0]   h2d_data_cqid,
    output wire [31:0]  h2d_arrival_entry,
    output wire         h2d_take,
    output wire         h2d_drop,
    output wire [63:0]  h2d_mask,
    output wire         read_enable,
    output wire [5:0]   read_line,

    input  wire [7:0]   req_credits,
    input  wire [7:0]   data_credits,
    input  wire [7:0]   rsp_credits,
    output wire         req_credit_used,
    output wire [1:0]   data_credit_used,
    output wire         rsp_credit_used,

    output wire         direct_issue,
    output wire         direct_write,
    output wire [5:0]   direct_cqid,

    output reg          buffered_valid,
    output reg  [2:0]   buffered_opcode,
    output reg  [5:0]   buffered_cqid,
    output reg          buffered_data,
    output wire [45:0]  buffered_addr,

    input  wire         snoop_valid,
    input  wire [45:0]  snoop_addr,
    input  wire [11:0]  snoop_uqid,
    input  wire [3:0]   snoop_queued,
    input  wire [1:0]   snoop_head_slot,
    output wire         snoop_pop,
    output reg          snoop_rsp_valid,
    output reg          snoop_rsp_forward,
    output reg          snoop_rsp_void,
    output reg  [5:0]   snoop_rsp_cqid,
    output reg  [11:0]  snoop_rsp_uqid,

    input  wire         rsp_valid,
    input  wire [2:0]   rsp_opcode,
    input  wire [5:0]   rsp_cqid,

    output wire         write_issued,
    output wire         rdown_issued,
    output wire         snoop_answered,
    output wire         host_error,
    output reg  [6:0]   live_count,
    output reg  [5:0]   own_wait_count
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] PARKED = 3'd1;
    localparam [2:0] WAIT_RDOWN = 3'd2;
    localparam [2:0] OWN_WAIT = 3'd3;
    localparam [2:0] MERGED = 3'd4;
    localparam [2:0] WRITE_PEND = 3'd5;

    localparam [2:0] OP_RDOWN = 3'd1;
    localparam [2:0] OP_ITOMWR = 3'd2;
    localparam [2:0] OP_DIRTY_EVICT = 3'd3;

    localparam [2:0] RSP_GO = 3'd1;
    localparam [2:0] RSP_GO_WRITE_PULL = 3'd2;
    localparam [2:0] RSP_GO_WRITE_PULL_DROP = 3'd3;
    localparam [2:0] RSP_GO_ERR = 3'd4;

    genvar l;
    genvar e;

    // Encode a one-hot vector
    function [5:0] encode64;
        input [63:0] onehot;
        integer k;
        begin
            encode64 = 6'd0;
            for (k = 0; k < 64; k = k + 1) begin
                encode64 = encode64 | ({6{onehot[k]}} & k[5:0]);
            end
        end
    endfunction

    // Mark every bit above the lowest set bit
    // Build the prefix in doubling steps rather than a carry chain.
    function [63:0] fill_above64;
        input [62:0] bits;
        begin
            fill_above64 = {bits[62:0], 1'b0};
            fill_above64 = fill_above64 | {fill_above64[62:0], 1'b0};
            fill_above64 = fill_above64 | {fill_above64[61:0], 2'b0};
            fill_above64 = fill_above64 | {fill_above64[59:0], 4'b0};
            fill_above64 = fill_above64 | {fill_above64[55:0], 8'b0};
            fill_above64 = fill_above64 | {fill_above64[47:0], 16'b0};
            fill_above64 = fill_above64 | {fill_above64[31:0], 32'b0};
        end
    endfunction

    function [31:0] fill_above32;
        input [30:0] bits;
        begin
            fill_above32 = {bits[30:0], 1'b0};
            fill_above32 = fill_above32 | {fill_above32[30:0], 1'b0};
            fill_above32 = fill_above32 | {fill_above32[29:0], 2'b0};
            fill_above32 = fill_above32 | {fill_above32[27:0], 4'b0};
            fill_above32 = fill_above32 | {fill_above32[23:0], 8'b0};
            fill_above32 = fill_above32 | {fill_above32[15:0], 16'b0};
        end
    endfunction

    // Line state and tags
    reg  [191:0]  state_flat;
    wire [2943:0] tag_flat;
    reg  [63:0]   line_go;
    reg  [63:0]   line_data;
    reg  [63:0]   line_blocked;
    reg  [63:0]   line_voided;
    wire [383:0]  older_flat;

    // Share the tag compare with snoops when no line is in the compare stage
    wire [45:0] compare_key = compare_valid ? compare_addr : snoop_addr;

    wire [63:0] is_free;
    wire [63:0] is_parked;
    wire [63:0] is_wait_rdown;
    wire [63:0] is_own_wait;
    wire [63:0] is_merged;
    wire [63:0] is_write_pend;
    wire [63:0] tag_hit;

    generate
        for (l = 0; l < 64; l = l + 1) begin : line_decode
            assign is_free[l] = state_flat[3*l +: 3] == FREE;
            assign is_parked[l] = state_flat[3*l +: 3] == PARKED;
            assign is_wait_rdown[l] = state_flat[3*l +: 3] == WAIT_RDOWN;
            assign is_own_wait[l] = state_flat[3*l +: 3] == OWN_WAIT;
            assign is_merged[l] = state_flat[3*l +: 3] == MERGED;
            assign is_write_pend[l] = state_flat[3*l +: 3] == WRITE_PEND;
            assign tag_hit[l] = tag_flat[46*l +: 46] == compare_key;
        end
    endgenerate

    // Tracker entries
    reg  [31:0]   entry_valid;
    wire [191:0]  entry_line_flat;
    wire [2047:0] entry_mask_flat;

    // Free line and free entry
    reg  [5:0]  free_line;
    reg  [63:0] free_line_onehot;
    reg         free_line_valid;
    reg  [31:0] free_entry_onehot;
    reg         free_entry_valid;

    // Mask update stage
    reg         update_valid;
    reg         update_new;
    reg  [5:0]  update_line;
    reg  [63:0] update_mask;

    // Lines with a mask update or full check in flight
    reg  [63:0] mask_update_lines;

    // Full check stage
    reg         check_valid;
    reg  [5:0]  check_line;
    reg  [31:0] check_entry;

    // Request queue head
    reg         queue_valid;
    reg  [5:0]  queue_line;
    reg  [63:0] queue_onehot;

    // Merged line candidate
    reg         merged_valid;
    reg  [63:0] merged_onehot;

    // Merged lines with no earlier snoop waiting
    wire [63:0] snoops_answered;

    // Output slot claimed for the next cycle
    reg         slot_claimed;
    reg  [63:0] buffered_onehot;

    // Snoop compare
    reg  [63:0] snoop_match;
    reg         snoop_fresh;

    // Tag matches of the line in the decision stage
    reg  [63:0] line_match;

    // Decode host messages
    wire [63:0] rsp_onehot = rsp_valid ? (64'd1 << rsp_cqid) : 64'd0;
    wire        rsp_go = rsp_opcode == RSP_GO;
    wire        rsp_pull = (rsp_opcode == RSP_GO_WRITE_PULL) | (rsp_opcode == RSP_GO_WRITE_PULL_DROP);
    wire        rsp_error = rsp_opcode == RSP_GO_ERR;
    wire [63:0] rsp_go_lines = rsp_go ? (rsp_onehot & is_own_wait) : 64'd0;
    wire [63:0] rsp_free_lines = (rsp_pull ? (rsp_onehot & is_write_pend) : 64'd0) |
                                 (rsp_error ? (rsp_onehot & is_own_wait) : 64'd0);
    wire        rsp_pull_free = rsp_pull & |(rsp_onehot & is_write_pend);

    wire [63:0] h2d_onehot = 64'd1 << h2d_cqid;
    wire        h2d_own_wait = |(h2d_onehot & is_own_wait);

    // Snoop decision inputs
    // A response queued ahead of the snoop is applied first, so the snoop waits while one is
    // presented. A write that an earlier snoop has voided is no longer owned and is not
    // forwarded again.
    wire        snoop_ready = snoop_valid & snoop_fresh & ~rsp_valid;
    wire [63:0] snoop_pend_lines = snoop_match & is_write_pend & ~line_voided;
    wire [63:0] snoop_forward_lines = (snoop_match & is_merged) | snoop_pend_lines;
    wire        snoop_hit_merged = |(snoop_match & is_merged);
    wire        snoop_hit_pend = |snoop_pend_lines;
    wire        snoop_hit_go = |(snoop_match & is_own_wait & line_go);
    wire        snoop_forward = snoop_hit_merged | snoop_hit_pend;

    // Hold buffered writes while a compared snoop has a line to forward
    // Leave out the wait for a response ahead, so that a MERGED line that a held snoop has
    // matched never issues its DirtyEvict. The snoop also takes the read port when it commits.
    wire        snoop_wants_read = snoop_valid & snoop_fresh & snoop_forward;
    wire        compare_line_hit = compare_key == line_addr;

    // Compare the snoop with the line one stage early
    // The registered result is stale only in the cycle after a snoop leaves, when the next snoop
    // is not yet compared and its match is rebuilt from the tags.
    reg         line_snoop_hit;

    always @(posedge clk) begin
        line_snoop_hit <= compare_addr == snoop_addr;
    end

    // Check credits
    wire        write_credit = (req_credits != 8'd0) & (data_credits >= 8'd2);
    wire        rdown_credit = req_credits != 8'd0;

    // Choose a buffered request
    wire        merged_ready = merged_valid & |(merged_onehot & is_merged & snoops_answered);
    wire        queue_parked = |(queue_onehot & is_parked);
    wire        queue_wait_rdown = |(queue_onehot & is_wait_rdown);
    wire        queue_blocked = |(queue_onehot & line_blocked);
    // Hold a RdOwn while a mask update of its line is in flight, so that a line made full by a
    // merge turns PARKED before it can ask for ownership.
    wire        queue_hazard = |(queue_onehot & mask_update_lines);
    wire        queue_open = queue_valid & ~queue_blocked;

    wire        issue_merged = merged_ready & write_credit & ~snoop_wants_read;
    wire        issue_parked = ~issue_merged & queue_open & queue_parked & write_credit & ~snoop_wants_read;
    wire        issue_rdown = ~issue_merged & queue_open & queue_wait_rdown & ~queue_hazard & rdown_credit;
    wire        issue_buffered_write = issue_merged | issue_parked;
    wire [63:0] issue_write_lines = issue_merged ? merged_onehot :
                                    (issue_parked ? queue_onehot : 64'd0);
    wire [63:0] issue_rdown_lines = issue_rdown ? queue_onehot : 64'd0;
    wire [5:0]  issue_line = issue_merged ? encode64(merged_onehot) : queue_line;

    // Compare the granted line
    // A line whose write issues in this cycle counts as WRITE_PEND, because its buffer read
    // returns the row from before this cycle's write. A line freed in this cycle counts as free,
    // so that no newer line waits for it.
    wire [63:0] live_lines = ~is_free & ~rsp_free_lines;
    wire [63:0] pend_lines = (is_write_pend | issue_write_lines) & live_lines;
    wire [63:0] open_lines = (is_parked | is_wait_rdown | is_own_wait | is_merged) & ~issue_write_lines & live_lines;
    wire [63:0] merge_hit = line_match & open_lines;
    wire [63:0] older_hit = line_match & pend_lines;
    wire        any_merge = |merge_hit;
    wire        any_older = |older_hit;
    wire [5:0]  merge_line = encode64(merge_hit);
    wire [5:0]  older_line = encode64(older_hit);

    wire        allocate = line_valid & ~any_merge;
    wire        line_merge = line_valid & any_merge;
    wire        direct_ok = allocate & ~any_older & ~queue_valid & ~(|is_merged) & ~slot_claimed &
                            (line_kind ? write_credit : rdown_credit);
    wire [63:0] allocate_lines = allocate ? free_line_onehot : 64'd0;
    wire [2:0]  allocate_state = line_kind ? (direct_ok ? WRITE_PEND : PARKED) :
                                             (direct_ok ? OWN_WAIT : WAIT_RDOWN);

    assign write_line = any_merge ? merge_line : free_line;
    assign direct_issue = direct_ok;
    assign direct_write = line_kind;
    assign direct_cqid = free_line;

    // Decide the snoop
    // Wait while a line of the snoop's address is in the decision stage, so that no line merges
    // into a line that the snoop reads in the same cycle.
    wire        snoop_conflict = line_valid & line_snoop_hit;
    wire        snoop_commit = snoop_ready & ~snoop_hit_go & ~snoop_conflict & (rsp_credits != 8'd0) &
                               (~snoop_forward | (data_credits != 8'd0));
    wire [5:0]  snoop_line = encode64(snoop_forward_lines);
    wire [63:0] snoop_free_lines = (snoop_commit & snoop_hit_merged) ? (snoop_match & is_merged) : 64'd0;
    wire [63:0] snoop_void_lines = snoop_commit ? snoop_pend_lines : 64'd0;

    assign snoop_pop = snoop_commit;

    // Share the read port
    assign read_enable = issue_buffered_write | (snoop_commit & snoop_forward);
    assign read_line = (snoop_commit & snoop_forward) ? snoop_line : issue_line;

    // Find the entry of the H2D line
    // Look the entry up when the data arrives and keep it with the data. The entry of a line
    // in OWN_WAIT is written before its RdOwn leaves, and changes only when the line leaves
    // OWN_WAIT, after which the data is dropped.
    wire [31:0] h2d_entry_hit;
    wire [31:0] update_entry_hit;
    wire [31:0] rsp_entry_hit;
    wire [31:0] entry_full;

    generate
        for (e = 0; e < 32; e = e + 1) begin : entry_decode
            assign h2d_arrival_entry[e] = entry_valid[e] & (entry_line_flat[6*e +: 6] == h2d_data_cqid);
            assign h2d_entry_hit[e] = entry_valid[e] & h2d_entry[e];
            assign update_entry_hit[e] = entry_valid[e] & (entry_line_flat[6*e +: 6] == update_line);
            assign rsp_entry_hit[e] = entry_valid[e] & (entry_line_flat[6*e +: 6] == rsp_cqid);
            assign entry_full[e] = &entry_mask_flat[64*e +: 64];
        end
    endgenerate

    reg [63:0] h2d_entry_mask;

    always @(*) begin : select_h2d_mask
        integer i;
        h2d_entry_mask = 64'd0;
        for (i = 0; i < 32; i = i + 1) begin
            h2d_entry_mask = h2d_entry_mask | (h2d_entry_hit[i] ? entry_mask_flat[64*i +: 64] : 64'd0);
        end
    end

    // Merge H2D data under the inverted mask
    // Wait until no mask update is in flight, so that the entry already holds every byte that
    // the ports have written and H2D data never covers one of them.
    assign h2d_take = h2d_pending & ~line_valid & ~update_valid & h2d_own_wait;
    assign h2d_drop = h2d_pending & ~h2d_own_wait;
    assign h2d_mask = ~h2d_entry_mask;

    wire [63:0] h2d_take_lines = h2d_take ? h2d_onehot : 64'd0;

    // Convert a completed partial line
    wire [63:0] check_onehot = 64'd1 << check_line;
    wire        check_convert = check_valid & |(entry_full & check_entry) & |(check_onehot & is_wait_rdown);
    wire [63:0] convert_lines = check_convert ? check_onehot : 64'd0;

    // Leave OWN_WAIT
    wire [63:0] merge_done_lines = is_own_wait & (line_go | rsp_go_lines) & (line_data | h2d_take_lines) & ~rsp_free_lines;
    wire        rsp_leaves = |(rsp_onehot & ((rsp_error ? is_own_wait : 64'd0) | merge_done_lines));
    wire        h2d_leaves = |(h2d_take_lines & merge_done_lines) & ~(rsp_leaves & (rsp_cqid == h2d_cqid));
    wire [31:0] entry_release = (check_convert ? check_entry : 32'd0) |
                                (rsp_leaves ? rsp_entry_hit : 32'd0) |
                                (h2d_leaves ? h2d_entry_hit : 32'd0);

    // Next line state
    reg [191:0] state_next;
    reg [63:0]  blocked_next;

    always @(*) begin : next_line_state
        integer i;
        for (i = 0; i < 64; i = i + 1) begin
            state_next[3*i +: 3] = state_flat[3*i +: 3];
            blocked_next[i] = line_blocked[i] & ~(rsp_pull_free & (older_flat[6*i +: 6] == rsp_cqid));
            if (allocate_lines[i]) begin
                state_next[3*i +: 3] = allocate_state;
                blocked_next[i] = any_older;
            end else if (rsp_free_lines[i] | snoop_free_lines[i]) begin
                state_next[3*i +: 3] = FREE;
            end else if (issue_write_lines[i]) begin
                state_next[3*i +: 3] = WRITE_PEND;
            end else if (issue_rdown_lines[i]) begin
                state_next[3*i +: 3] = OWN_WAIT;
            end else if (convert_lines[i]) begin
                state_next[3*i +: 3] = PARKED;
            end else if (merge_done_lines[i]) begin
                state_next[3*i +: 3] = MERGED;
            end
        end
    end

    // Note the snoops that wait when a line turns MERGED
    // The line writes only once each of them is answered, so that a snoop that arrived before
    // its data finds it unwritten. Snoops that arrive later do not hold it. The snoop answered
    // in the cycle of the change is left out, since it has already seen the line.
    wire [3:0] snoop_popped = snoop_pop ? (4'd1 << snoop_head_slot) : 4'd0;

    generate
        for (l = 0; l < 64; l = l + 1) begin : line_snoops
            reg [3:0] snoops_ahead;

            always @(posedge clk) begin
                if (rst) begin
                    snoops_ahead <= 4'd0;
                end else if (merge_done_lines[l]) begin
                    snoops_ahead <= snoop_queued & ~snoop_popped;
                end else begin
                    snoops_ahead <= snoops_ahead & ~snoop_popped;
                end
            end

            assign snoops_answered[l] = snoops_ahead == 4'd0;
        end
    endgenerate

    // Register line state
    always @(posedge clk) begin
        if (rst) begin
            state_flat <= 192'd0;
            line_go <= 64'd0;
            line_data <= 64'd0;
            line_blocked <= 64'd0;
            line_voided <= 64'd0;
        end else begin
            state_flat <= state_next;
            line_go <= (line_go | rsp_go_lines) & ~allocate_lines;
            line_data <= (line_data | h2d_take_lines) & ~allocate_lines;
            line_blocked <= blocked_next;
            line_voided <= (line_voided | snoop_void_lines) & ~rsp_free_lines;
        end
    end

    // Write tags on allocation
    generate
        for (l = 0; l < 64; l = l + 1) begin : line_tag
            wire        tag_clock;
            reg  [45:0] tag;
            reg  [5:0]  older;

            wmb_clock_gate u_tag_gate (
                .clk         (clk),
                .enable      (allocate_lines[l]),
                .test_enable (scan_en),
                .gated_clk   (tag_clock)
            );

            always @(posedge tag_clock) begin
                tag <= line_addr;
                older <= older_line;
            end

            assign tag_flat[46*l +: 46] = tag;
            assign older_flat[6*l +: 6] = older;
        end
    endgenerate

    // Pick the next free line
    wire [63:0] free_search = is_free & ~(free_line_valid ? free_line_onehot : 64'd0);
    wire [63:0] free_candidate = free_search & ~fill_above64(free_search[62:0]);

    always @(posedge clk) begin
        if (rst) begin
            free_line_valid <= 1'b0;
            free_line_onehot <= 64'd0;
            free_line <= 6'd0;
        end else if (allocate | ~free_line_valid) begin
            free_line_valid <= |free_candidate;
            free_line_onehot <= free_candidate;
            free_line <= encode64(free_candidate);
        end
    end

    // Stage the mask update
    always @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
            update_new <= 1'b0;
        end else begin
            update_valid <= line_valid;
            update_new <= allocate & ~line_kind;
        end
        update_line <= write_line;
        update_mask <= line_mask;
    end

    // Update entries
    wire [31:0] update_entry = update_new ? free_entry_onehot : update_entry_hit;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 32'd0;
        end else begin
            entry_valid <= (entry_valid & ~entry_release) |
                           ((update_valid & update_new) ? free_entry_onehot : 32'd0);
        end
    end

    generate
        for (e = 0; e < 32; e = e + 1) begin : entry_store
            wire        entry_clock;
            reg  [5:0]  entry_line;
            reg  [63:0] entry_mask;

            wmb_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (update_valid & update_entry[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            // Restart the mask of a new entry
            always @(posedge entry_clock) begin
                entry_line <= update_line;
                entry_mask <= (update_new ? 64'd0 : entry_mask) | update_mask;
            end

            assign entry_line_flat[6*e +: 6] = entry_line;
            assign entry_mask_flat[64*e +: 64] = entry_mask;
        end
    endgenerate

    // Pick the next free entry
    wire        entry_taken = update_valid & update_new;
    wire [31:0] entry_search = ~entry_valid & ~(free_entry_valid ? free_entry_onehot : 32'd0);
    wire [31:0] entry_candidate = entry_search & ~fill_above32(entry_search[30:0]);

    always @(posedge clk) begin
        if (rst) begin
            free_entry_valid <= 1'b0;
            free_entry_onehot <= 32'd0;
        end else if (entry_taken | ~free_entry_valid) begin
            free_entry_valid <= |entry_candidate;
            free_entry_onehot <= entry_candidate;
        end
    end

    // Stage the full check
    always @(posedge clk) begin
        if (rst) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= update_valid & |update_entry;
        end
        check_line <= update_line;
        check_entry <= update_entry;
    end

    // Track lines in the update and check stages
    // Keep them one-hot beside the line numbers, so that the RdOwn hazard is a plain AND with the
    // queue head instead of two compares on widely loaded registers.
    wire [63:0] write_onehot = any_merge ? merge_hit : free_line_onehot;
    wire [63:0] update_onehot = 64'd1 << update_line;

    always @(posedge clk) begin
        if (rst) begin
            mask_update_lines <= 64'd0;
        end else begin
            mask_update_lines <= (line_valid ? write_onehot : 64'd0) |
                                 ((update_valid & |update_entry) ? update_onehot : 64'd0);
        end
    end

    // Request queue in grant order
    wire [383:0] queue_store;
    reg  [5:0]   queue_write;
    reg  [5:0]   queue_read;
    reg  [6:0]   queue_count;

    wire         queue_push = allocate & ~direct_ok;
    wire         queue_pop = issue_parked | issue_rdown;
    wire         queue_store_empty = queue_count == 7'd0;
    wire         head_from_push = queue_push & (~queue_valid | (queue_pop & queue_store_empty));
    wire         store_push = queue_push & ~head_from_push;
    wire         store_pop = queue_pop & ~queue_store_empty;
    wire [5:0]   store_head = queue_store[6*queue_read +: 6];

    always @(posedge clk) begin
        if (rst) begin
            queue_valid <= 1'b0;
            queue_line <= 6'd0;
            queue_onehot <= 64'd0;
        end else if (store_pop) begin
            queue_valid <= 1'b1;
            queue_line <= store_head;
            queue_onehot <= 64'd1 << store_head;
        end else if (head_from_push) begin
            queue_valid <= 1'b1;
            queue_line <= free_line;
            queue_onehot <= free_line_onehot;
        end else if (queue_pop) begin
            queue_valid <= 1'b0;
            queue_onehot <= 64'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 6'd0;
            queue_read <= 6'd0;
            queue_count <= 7'd0;
        end else begin
            if (store_push) begin
                queue_write <= queue_write + 6'd1;
            end
            if (store_pop) begin
                queue_read <= queue_read + 6'd1;
            end
            queue_count <= queue_count + {6'd0, store_push} - {6'd0, store_pop};
        end
    end

    generate
        for (l = 0; l < 64; l = l + 1) begin : queue_slot
            wire       slot_clock;
            reg  [5:0] slot_line;

            wmb_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (store_push & (queue_write == l)),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_line <= free_line;
            end

            assign queue_store[6*l +: 6] = slot_line;
        end
    endgenerate

    // Rotate over merged lines
    // Keep the pointer on its line until that line writes or leaves MERGED, so that every
    // waiting line is written before any other is written twice.
    wire [63:0] merged_above_lines = is_merged & fill_above64(merged_onehot[62:0]);
    wire [63:0] merged_later = merged_above_lines & ~fill_above64(merged_above_lines[62:0]);
    wire [63:0] merged_first = is_merged & ~fill_above64(is_merged[62:0]);
    wire [63:0] merged_next = (|merged_later) ? merged_later : merged_first;
    wire        merged_hold = |(merged_onehot & is_merged) & ~issue_merged;

    always @(posedge clk) begin
        if (rst) begin
            merged_valid <= 1'b0;
            merged_onehot <= 64'd0;
        end else begin
            merged_valid <= |is_merged;
            merged_onehot <= merged_hold ? merged_onehot : merged_next;
        end
    end

    // Register the buffered request
    always @(posedge clk) begin
        if (rst) begin
            buffered_valid <= 1'b0;
            slot_claimed <= 1'b0;
        end else begin
            buffered_valid <= issue_buffered_write | issue_rdown;
            slot_claimed <= issue_buffered_write | issue_rdown | (snoop_commit & snoop_forward);
        end
        buffered_opcode <= issue_merged ? OP_DIRTY_EVICT : (issue_parked ? OP_ITOMWR : OP_RDOWN);
        buffered_cqid <= issue_line;
        buffered_data <= issue_buffered_write;
        buffered_onehot <= issue_merged ? merged_onehot : queue_onehot;
    end

    reg [45:0] buffered_tag;

    always @(*) begin : select_tag
        integer i;
        buffered_tag = 46'd0;
        for (i = 0; i < 64; i = i + 1) begin
            buffered_tag = buffered_tag | (buffered_onehot[i] ? tag_flat[46*i +: 46] : 46'd0);
        end
    end

    assign buffered_addr = buffered_tag;

    // Register the compare result
    // Patch the line allocated in this cycle, whose tag is written only at this edge.
    wire [63:0] compare_hit = (tag_hit & ~allocate_lines) | (compare_line_hit ? allocate_lines : 64'd0);

    always @(posedge clk) begin
        line_match <= compare_hit;
    end

    // Compare the snoop in a cycle without a line in the compare stage
    // Lines allocated after the compare patch their own bit, so the match stays exact while the
    // snoop waits.
    wire snoop_compare = snoop_valid & ~snoop_fresh & ~compare_valid;

    always @(posedge clk) begin
        if (rst) begin
            snoop_fresh <= 1'b0;
            snoop_hold <= 1'b0;
        end else begin
            snoop_fresh <= (snoop_fresh | snoop_compare) & ~snoop_pop;
            snoop_hold <= (snoop_valid & ~snoop_fresh & ~snoop_compare) | (snoop_ready & snoop_conflict);
        end
    end

    always @(posedge clk) begin
        if (snoop_compare) begin
            snoop_match <= compare_hit;
        end else begin
            snoop_match <= (snoop_match & ~allocate_lines) | (line_snoop_hit ? allocate_lines : 64'd0);
        end
    end

    // Register the snoop response
    always @(posedge clk) begin
        if (rst) begin
            snoop_rsp_valid <= 1'b0;
        end else begin
            snoop_rsp_valid <= snoop_commit;
        end
        snoop_rsp_forward <= snoop_forward;
        snoop_rsp_void <= snoop_hit_pend;
        snoop_rsp_cqid <= snoop_line;
        snoop_rsp_uqid <= snoop_uqid;
    end

    // Count credits used
    assign req_credit_used = direct_ok | issue_buffered_write | issue_rdown;
    assign data_credit_used = {1'b0, (direct_ok & line_kind) | issue_buffered_write} +
                              {1'b0, snoop_commit & snoop_forward};
    assign rsp_credit_used = snoop_commit;

    // Report events
    assign write_issued = (direct_ok & line_kind) | issue_buffered_write;
    assign rdown_issued = (direct_ok & ~line_kind) | issue_rdown;
    assign snoop_answered = snoop_commit;
    assign host_error = rsp_valid & rsp_error;

    // Keep the grant reserves
    wire [1:0] lines_freed = {1'b0, |rsp_free_lines} + {1'b0, |snoop_free_lines};
    wire [1:0] entries_released = {1'b0, check_convert} + {1'b0, rsp_leaves};
    wire [2:0] entries_returned = {1'b0, entries_released} + {2'd0, h2d_leaves} + {2'd0, line_merge & ~line_kind};

    always @(posedge clk) begin
        if (rst) begin
            lines_available <= 7'd64;
            entries_available <= 6'd32;
        end else begin
            lines_available <= lines_available + {5'd0, lines_freed} + {6'd0, line_merge} -
                               {6'd0, grant_full | grant_partial};
            entries_available <= entries_available + {3'd0, entries_returned} - {5'd0, grant_partial};
        end
    end

    // Count live and owned lines
    wire own_wait_enter = rdown_issued;
    wire [1:0] own_wait_leave = {1'b0, rsp_leaves} + {1'b0, h2d_leaves};

    always @(posedge clk) begin
        if (rst) begin
            live_count <= 7'd0;
            own_wait_count <= 6'd0;
        end else begin
            live_count <= live_count + {6'd0, allocate} - {5'd0, lines_freed};
            own_wait_count <= own_wait_count + {5'd0, own_wait_enter} - {4'd0, own_wait_leave};
        end
    end

endmodule
