// Tag lookup

module wmb_lookup (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [63:0] fifo_data,
    input  wire [7:0]  fifo_be,
    input  wire [45:0] fifo_addr,
    input  wire [5:0]  fifo_offset,

    input  wire        side_valid,
    input  wire        side_readout,
    input  wire [5:0]  side_index,
    output wire        side_accept,

    input  wire        v_beat,
    input  wire        v_alloc,
    input  wire [5:0]  v_index,
    input  wire [45:0] v_addr,
    input  wire        v_full,
    output wire        v_absorbed,

    input  wire        release_valid,
    input  wire [5:0]  release_index,

    output reg         w_beat,
    output reg         w_alloc,
    output reg         w_token,
    output reg         w_readout,
    output reg  [5:0]  w_index,
    output reg  [45:0] w_addr,
    output reg  [63:0] w_data,
    output reg  [63:0] w_mask,
    output reg  [7:0]  w_lanes,

    output wire [63:0] live,

    output reg         count_beat,
    output reg         count_drop,
    output reg         count_conflict
);

    // Line slot state
    reg [63:0] line_live;
    reg [63:0] line_pending;
    reg [31:0] set_lru;

    assign live = line_live;

    // Fold the line address into a set
    wire [4:0] fifo_set;

    assign fifo_set[0] = ^{fifo_addr[45], fifo_addr[40], fifo_addr[35], fifo_addr[30], fifo_addr[25],
                           fifo_addr[20], fifo_addr[15], fifo_addr[10], fifo_addr[5], fifo_addr[0]};
    assign fifo_set[1] = ^{fifo_addr[41], fifo_addr[36], fifo_addr[31], fifo_addr[26], fifo_addr[21],
                           fifo_addr[16], fifo_addr[11], fifo_addr[6], fifo_addr[1]};
    assign fifo_set[2] = ^{fifo_addr[42], fifo_addr[37], fifo_addr[32], fifo_addr[27], fifo_addr[22],
                           fifo_addr[17], fifo_addr[12], fifo_addr[7], fifo_addr[2]};
    assign fifo_set[3] = ^{fifo_addr[43], fifo_addr[38], fifo_addr[33], fifo_addr[28], fifo_addr[23],
                           fifo_addr[18], fifo_addr[13], fifo_addr[8], fifo_addr[3]};
    assign fifo_set[4] = ^{fifo_addr[44], fifo_addr[39], fifo_addr[34], fifo_addr[29], fifo_addr[24],
                           fifo_addr[19], fifo_addr[14], fifo_addr[9], fifo_addr[4]};

    // Lookup stage registers
    reg        l1_valid;
    reg        l1_fresh;
    reg        l1_conflicted;
    reg [45:0] l1_addr;
    reg [4:0]  l1_set;
    reg [63:0] l1_data;
    reg [7:0]  l1_be;
    reg [5:0]  l1_offset;

    // Side token register
    reg        token_valid;
    reg        token_readout;
    reg [5:0]  token_index;

    // Align the held beat
    wire [63:0] aligned_data;
    wire [63:0] aligned_mask;
    wire [7:0]  aligned_lanes;
    wire        l1_overflow;
    wire        l1_discard;

    wmb_align u_align (
        .beat_data   (l1_data),
        .beat_be     (l1_be),
        .beat_offset (l1_offset),
        .lane_data   (aligned_data),
        .byte_mask   (aligned_mask),
        .lane_enable (aligned_lanes),
        .overflow    (l1_overflow),
        .discard     (l1_discard)
    );

    // Choose the tag read
    // Choose the read address from flops only, so that the compare result
    // never reaches a macro input. A held beat re-reads its own set before
    // each decision, because its earlier tag data misses any insert that has
    // since left the W and V bypass.
    wire refresh = l1_valid & ~l1_fresh & ~l1_discard;

    // Open the slot to a side token
    // A queued read-out goes ahead of the FIFO's beat, which then enters L1
    // without its tag data and re-reads its set in the next cycle. Waiting for
    // an empty slot would hold every queued line for as long as the FIFO
    // delivers a beat in each cycle. A timeout takes only an empty slot.
    wire side_open = side_readout | ~fifo_valid;

    assign side_accept = side_valid & ~refresh & side_open;

    wire [4:0] tag_read_set = refresh ? l1_set : (side_accept ? side_index[5:1] : fifo_set);
    wire       tag_read_en = refresh | side_accept | fifo_valid;

    // Write the tag of an allocated line
    wire        w_insert = w_beat & w_alloc;
    wire [45:0] tag_data0;
    wire [45:0] tag_data1;

    wmb_sram_32x46 u_tag0 (
        .clk        (clk),
        .read_en    (tag_read_en),
        .read_addr  (tag_read_set),
        .read_data  (tag_data0),
        .write_en   (w_insert & ~w_index[0]),
        .write_addr (w_index[5:1]),
        .write_data (w_addr),
        .write_mask ({46{1'b1}})
    );

    wmb_sram_32x46 u_tag1 (
        .clk        (clk),
        .read_en    (tag_read_en),
        .read_addr  (tag_read_set),
        .read_data  (tag_data1),
        .write_en   (w_insert & w_index[0]),
        .write_addr (w_index[5:1]),
        .write_data (w_addr),
        .write_mask ({46{1'b1}})
    );

    // Find updates ahead in the same set
    wire [4:0] owner_set = token_valid ? token_index[5:1] : l1_set;
    wire       v_insert = v_beat & v_alloc;
    wire       w_same_set = (w_index[5:1] == owner_set);
    wire       v_same_set = (v_index[5:1] == owner_set);

    wire w_insert0 = w_insert & w_same_set & ~w_index[0];
    wire w_insert1 = w_insert & w_same_set & w_index[0];
    wire v_insert0 = v_insert & v_same_set & ~v_index[0];
    wire v_insert1 = v_insert & v_same_set & v_index[0];
    wire w_drop0 = w_token & w_same_set & ~w_index[0];
    wire w_drop1 = w_token & w_same_set & w_index[0];
    wire v_kill0 = v_full & v_same_set & ~v_index[0];
    wire v_kill1 = v_full & v_same_set & v_index[0];

    // Replace tags not yet written
    wire [45:0] tag0 = w_insert0 ? w_addr : (v_insert0 ? v_addr : tag_data0);
    wire [45:0] tag1 = w_insert1 ? w_addr : (v_insert1 ? v_addr : tag_data1);

    // Compare against every source in parallel
    wire same_as_w = (l1_addr == w_addr);
    wire same_as_v = (l1_addr == v_addr);
    wire same_as_tag0 = (l1_addr == tag_data0);
    wire same_as_tag1 = (l1_addr == tag_data1);

    wire match0 = w_insert0 ? same_as_w : (v_insert0 ? same_as_v : same_as_tag0);
    wire match1 = w_insert1 ? same_as_w : (v_insert1 ? same_as_v : same_as_tag1);

    // Classify both ways
    wire [5:0] index0 = {owner_set, 1'b0};
    wire [5:0] index1 = {owner_set, 1'b1};

    wire live0 = (line_live[index0] | w_insert0) & ~w_drop0 & ~v_kill0;
    wire live1 = (line_live[index1] | w_insert1) & ~w_drop1 & ~v_kill1;
    wire free0 = ~line_live[index0] & ~line_pending[index0] & ~w_insert0 & ~w_drop0 & ~v_kill0;
    wire free1 = ~line_live[index1] & ~line_pending[index1] & ~w_insert1 & ~w_drop1 & ~v_kill1;

    wire lru_way = (w_beat & w_same_set) ? ~w_index[0] : set_lru[owner_set];

    // Decide the beat
    wire beat_ready = l1_valid & l1_fresh & ~l1_discard;
    wire hit0 = match0 & live0;
    wire hit1 = match1 & live1;
    wire hit = hit0 | hit1;
    wire proceed = beat_ready & (hit | free0 | free1);
    wire victim = beat_ready & ~hit & live0 & live1;
    wire stall = beat_ready & ~proceed;
    wire beat_way = hit ? hit1 : ~free0;

    wire discard_go = l1_valid & l1_discard & ~token_valid;
    wire l1_advance = ~l1_valid | discard_go | proceed;

    assign fifo_ready = l1_advance;

    // Check the eviction token
    // Drop a timeout whose slot has a beat in W or V, because that beat either
    // restarts the line's timer or has put a new line in the slot.
    wire token_live = token_index[0] ? live1 : live0;
    wire token_busy = (w_beat & (w_index == token_index)) | (v_beat & (v_index == token_index));
    wire timeout_go = token_valid & ~token_readout & token_live & ~token_busy;
    wire readout_go = token_valid & token_readout;
    wire token_way = token_valid ? token_index[0] : lru_way;
    wire [45:0] token_addr = token_way ? tag1 : tag0;

    // Advance the lookup stage
    always @(posedge clk) begin
        if (rst) begin
            l1_valid <= 1'b0;
            l1_fresh <= 1'b0;
            l1_conflicted <= 1'b0;
            token_valid <= 1'b0;
        end else begin
            token_valid <= side_accept;
            l1_fresh <= refresh | (~side_accept & l1_advance);
            if (l1_advance) begin
                l1_valid <= fifo_valid;
                l1_conflicted <= 1'b0;
            end else begin
                l1_conflicted <= l1_conflicted | stall;
            end
        end
        token_readout <= side_readout;
        token_index <= side_index;
        if (l1_advance) begin
            l1_addr <= fifo_addr;
            l1_set <= fifo_set;
            l1_data <= fifo_data;
            l1_be <= fifo_be;
            l1_offset <= fifo_offset;
        end
    end

    // Load the write stage
    always @(posedge clk) begin
        if (rst) begin
            w_beat <= 1'b0;
            w_token <= 1'b0;
            w_readout <= 1'b0;
        end else begin
            w_beat <= proceed;
            w_token <= victim | timeout_go;
            w_readout <= readout_go;
        end
        w_alloc <= ~hit;
        w_index <= token_valid ? token_index : {l1_set, victim ? lru_way : beat_way};
        w_addr <= proceed ? l1_addr : token_addr;
        w_data <= aligned_data;
        w_mask <= aligned_mask;
        w_lanes <= aligned_lanes;
    end

    // Absorb beats behind an invalidation
    // Raise no second eviction for a beat that hit its line before the line
    // was invalidated, because its bytes are already in the row being read out.
    assign v_absorbed = line_pending[v_index] | (w_token & (w_index == v_index));

    wire full_evict = v_full & ~v_absorbed;

    // Update the line slots
    always @(posedge clk) begin
        if (rst) begin
            line_live <= 64'd0;
            line_pending <= 64'd0;
            set_lru <= 32'd0;
        end else begin
            if (w_insert) begin
                line_live[w_index] <= 1'b1;
            end
            if (w_beat) begin
                set_lru[w_index[5:1]] <= ~w_index[0];
            end
            if (w_token) begin
                line_live[w_index] <= 1'b0;
                line_pending[w_index] <= 1'b1;
            end
            if (full_evict) begin
                line_live[v_index] <= 1'b0;
                line_pending[v_index] <= 1'b1;
            end
            if (release_valid) begin
                line_pending[release_index] <= 1'b0;
            end
        end
    end

    // Pulse the counters
    always @(posedge clk) begin
        if (rst) begin
            count_beat <= 1'b0;
            count_drop <= 1'b0;
            count_conflict <= 1'b0;
        end else begin
            count_beat <= fifo_valid & l1_advance;
            count_drop <= discard_go & l1_overflow;
            count_conflict <= l1_valid & ~l1_discard & ~l1_advance & (stall | l1_conflicted);
        end
    end

endmodule
