// Line eviction

module wmb_evict (
    input  wire         clk,
    input  wire         rst,

    input  wire         timeout_enable,
    input  wire [15:0]  timeout_cycles,

    input  wire [63:0]  live,
    input  wire         touch_valid,
    input  wire [5:0]   touch_index,

    output wire         side_valid,
    output wire         side_readout,
    output wire [5:0]   side_index,
    input  wire         side_accept,

    input  wire         evict_valid,
    input  wire         evict_readout,
    input  wire [5:0]   evict_index,
    input  wire [45:0]  evict_addr,
    input  wire [63:0]  evict_mask,
    input  wire         evict_full,

    output wire         release_valid,
    output wire [5:0]   release_index,

    output wire         read_en,
    output wire [5:0]   read_index,
    input  wire [511:0] read_data,

    output reg          line_valid,
    output reg          line_kind,
    output reg  [45:0]  line_addr,
    output reg  [63:0]  line_mask,
    output reg  [511:0] line_data,
    input  wire [1:0]   line_ready,

    output reg          count_full_line,
    output reg          count_partial_line
);

    integer line;
    integer group;

    // Count time in ticks of 16 cycles
    reg [3:0]  prescale;
    reg [12:0] coarse_time;

    always @(posedge clk) begin
        if (rst) begin
            prescale <= 4'd0;
            coarse_time <= 13'd0;
        end else begin
            prescale <= prescale + 4'd1;
            if (&prescale) begin
                coarse_time <= coarse_time + 13'd1;
            end
        end
    end

    // Convert the timeout to ticks
    // Add one tick to the rounded-up count, because a beat may fall anywhere
    // in its tick. A line then expires between TIMEOUT and TIMEOUT + 30 cycles
    // after its last beat.
    wire        timeout_round_up = (timeout_cycles[3:0] > 4'd1);
    reg  [12:0] threshold;

    always @(posedge clk) begin
        threshold <= {1'b0, timeout_cycles[15:4]} + {12'd0, timeout_round_up} + 13'd1;
    end

    // Stamp each line on every beat
    reg [12:0] stamp [0:63];

    always @(posedge clk) begin
        if (touch_valid) begin
            stamp[touch_index] <= coarse_time;
        end
    end

    // Sweep the stamps, one line per cycle
    // Drop an age whose line took a beat while the age was in flight, because
    // the stamp it was computed from is stale.
    reg [5:0]  sweep_index;
    reg [5:0]  scan_index;
    reg [12:0] scan_stamp;
    reg        scan_clean;
    reg [5:0]  age_index;
    reg [12:0] age;
    reg        age_clean;

    wire sweep_touched = touch_valid & (touch_index == sweep_index);
    wire scan_touched = touch_valid & (touch_index == scan_index);
    wire age_touched = touch_valid & (touch_index == age_index);
    wire age_expired = age_clean & ~age_touched & (age >= threshold);

    always @(posedge clk) begin
        if (rst) begin
            sweep_index <= 6'd0;
            scan_clean <= 1'b0;
            age_clean <= 1'b0;
        end else begin
            sweep_index <= sweep_index + 6'd1;
            scan_clean <= ~sweep_touched;
            age_clean <= scan_clean & ~scan_touched;
        end
        scan_index <= sweep_index;
        scan_stamp <= stamp[sweep_index];
        age_index <= scan_index;
        age <= coarse_time - scan_stamp;
    end

    // Mark expired lines
    reg  [63:0] expired;
    reg         candidate_valid;
    reg  [5:0]  candidate_index;
    wire        timeout_issue = side_accept & ~side_readout;

    always @(posedge clk) begin
        if (age_expired) begin
            expired[age_index] <= 1'b1;
        end
        if (touch_valid) begin
            expired[touch_index] <= 1'b0;
        end
        if (timeout_issue) begin
            expired[candidate_index] <= 1'b0;
        end
    end

    // Pick the lowest expired live line
    // Pick through eight groups of eight to stay within one cycle. Mask the
    // lines touched or issued in this cycle, because their flags clear only at
    // the edge.
    wire [63:0] touch_select = touch_valid ? (64'd1 << touch_index) : 64'd0;
    wire [63:0] issue_select = timeout_issue ? (64'd1 << candidate_index) : 64'd0;
    wire [63:0] eligible = expired & live & ~touch_select & ~issue_select;
    reg  [7:0]  group_found;
    reg  [23:0] group_first;
    reg         first_found;
    reg  [5:0]  first_index;

    always @(*) begin
        for (group = 0; group < 8; group = group + 1) begin
            group_found[group] = |eligible[8*group +: 8];
            group_first[3*group +: 3] = 3'd0;
            for (line = 7; line >= 0; line = line - 1) begin
                if (eligible[8*group + line]) begin
                    group_first[3*group +: 3] = line[2:0];
                end
            end
        end
        first_found = |group_found;
        first_index = 6'd0;
        for (group = 7; group >= 0; group = group - 1) begin
            if (group_found[group]) begin
                first_index = {group[2:0], group_first[3*group +: 3]};
            end
        end
    end

    // Hold the next timeout candidate
    // Reload the candidate when its slot takes a beat, so that a slot refilled
    // after a conflict never inherits the previous line's timeout.
    wire candidate_touched = touch_valid & (touch_index == candidate_index);
    wire candidate_load = ~candidate_valid | timeout_issue | candidate_touched;

    always @(posedge clk) begin
        if (rst) begin
            candidate_valid <= 1'b0;
        end else if (candidate_load) begin
            candidate_valid <= first_found;
        end
        if (candidate_load) begin
            candidate_index <= first_index;
        end
    end

    // Eviction stage registers
    reg        e_valid;
    reg        e_readout;
    reg [5:0]  e_index;
    reg [45:0] e_addr;
    reg [63:0] e_mask;
    reg        e_full;

    always @(posedge clk) begin
        if (rst) begin
            e_valid <= 1'b0;
        end else begin
            e_valid <= evict_valid;
        end
        e_readout <= evict_readout;
        e_index <= evict_index;
        e_addr <= evict_addr;
        e_mask <= evict_mask;
        e_full <= evict_full;
    end

    // Read-out stage registers
    reg        r_valid;
    reg        r_full;
    reg [45:0] r_addr;
    reg [63:0] r_mask;

    // Read-out queue
    reg [5:0] queue_entry [0:63];
    reg [6:0] queue_head;
    reg [6:0] queue_tail;
    reg       readout_busy;

    wire queue_empty = (queue_head == queue_tail);

    // Decide the merge read
    // Read directly only while the queue is empty, so that lines leave in the
    // order they were invalidated. A queued line goes back through a lookup
    // slot to fetch its address and mask.
    wire line_taken = line_valid & line_ready[line_kind];
    wire r_move = r_valid & (~line_valid | line_taken);
    wire r_open = ~r_valid | r_move;
    wire issue = e_valid & r_open & (e_readout | queue_empty);
    wire push = e_valid & ~e_readout & ~issue;
    wire pop = issue & e_readout;

    assign read_en = issue;
    assign read_index = e_index;
    assign release_valid = issue;
    assign release_index = e_index;

    always @(posedge clk) begin
        if (push) begin
            queue_entry[queue_tail[5:0]] <= e_index;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 7'd0;
            queue_tail <= 7'd0;
            readout_busy <= 1'b0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 7'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 7'd1;
            end
            if (side_accept & side_readout) begin
                readout_busy <= 1'b1;
            end else if (e_valid & e_readout) begin
                readout_busy <= 1'b0;
            end
        end
    end

    // Request lookup slots
    // Keep one queued read-out in flight, and start it only while the
    // read-out register is empty, because nothing else can fill that register
    // meanwhile.
    wire readout_request = ~queue_empty & ~readout_busy & ~r_valid;

    assign side_valid = readout_request | (timeout_enable & candidate_valid);
    assign side_readout = readout_request;
    assign side_index = readout_request ? queue_entry[queue_head[5:0]] : candidate_index;

    // Carry the line to the bus
    always @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
        end else if (issue) begin
            r_valid <= 1'b1;
        end else if (r_move) begin
            r_valid <= 1'b0;
        end
        if (issue) begin
            r_full <= e_full;
            r_addr <= e_addr;
            r_mask <= e_mask;
        end
    end

    // Hold the line bus until taken
    always @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
            line_kind <= 1'b0;
        end else if (r_move) begin
            line_valid <= 1'b1;
            line_kind <= r_full;
        end else if (line_taken) begin
            line_valid <= 1'b0;
        end
        if (r_move) begin
            line_addr <= r_addr;
            line_mask <= r_mask;
            line_data <= read_data;
        end
    end

    // Pulse the line counters
    always @(posedge clk) begin
        if (rst) begin
            count_full_line <= 1'b0;
            count_partial_line <= 1'b0;
        end else begin
            count_full_line <= line_taken & line_kind;
            count_partial_line <= line_taken & ~line_kind;
        end
    end

endmodule
