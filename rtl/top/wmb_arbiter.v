// Port arbiter and spine

module wmb_arbiter (
    input  wire          clk,
    input  wire          rst,

    input  wire [7:0]    port_valid,
    input  wire [7:0]    port_kind,
    input  wire [367:0]  port_addr,
    input  wire [511:0]  port_mask,
    input  wire [4095:0] port_data,
    output reg  [15:0]   port_ready,

    input  wire          grant_enable,
    input  wire          hold,
    input  wire [6:0]    lines_available,
    input  wire [5:0]    entries_available,
    output wire          grant_full,
    output wire          grant_partial,

    output reg           compare_valid,
    output reg  [45:0]   compare_addr,

    output reg           line_valid,
    output reg           line_kind,
    output reg  [45:0]   line_addr,
    output reg  [63:0]   line_mask,
    output reg  [511:0]  line_data
);

    genvar p;
    genvar c;

    // Registered grant per port
    wire [7:0] granted;
    wire [7:0] granted_full;

    generate
        for (p = 0; p < 8; p = p + 1) begin : port_grant
            assign granted[p] = port_ready[2*p] | port_ready[2*p+1];
            assign granted_full[p] = port_ready[2*p+1];
        end
    endgenerate

    assign grant_full = |granted_full;
    assign grant_partial = |(granted & ~granted_full);

    // Form requests
    reg        eligible_full;
    reg        eligible_partial;
    wire [7:0] request = port_valid & ~granted &
                         ((port_kind & {8{eligible_full}}) | (~port_kind & {8{eligible_partial}})) &
                         {8{grant_enable & ~hold}};

    // Rotate priority after the last grant
    reg  [7:0] last_grant;
    reg  [7:0] above_last;
    reg  [7:0] pick_later;
    reg  [7:0] pick_first;

    always @(*) begin : rotate_priority
        integer i;
        above_last[0] = 1'b0;
        for (i = 1; i < 8; i = i + 1) begin
            above_last[i] = above_last[i-1] | last_grant[i-1];
        end
        pick_later = 8'd0;
        pick_first = 8'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (request[i] & above_last[i]) begin
                pick_later = 8'd1 << i;
            end
            if (request[i]) begin
                pick_first = 8'd1 << i;
            end
        end
    end

    wire [7:0] grant = (|pick_later) ? pick_later : pick_first;
    wire       grant_any = |grant;
    wire       grant_is_full = |(grant & port_kind);
    wire       grant_is_partial = grant_any & ~grant_is_full;

    // Register the grant as line_ready
    always @(posedge clk) begin : register_grant
        integer i;
        if (rst) begin
            port_ready <= 16'd0;
            last_grant <= 8'd1;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                port_ready[2*i+1] <= grant[i] & port_kind[i];
                port_ready[2*i] <= grant[i] & ~port_kind[i];
            end
            if (grant_any) begin
                last_grant <= grant;
            end
        end
    end

    // Keep one free line and entry per grant in flight
    // The counts do not yet include the grant in the spine, and the next grant follows the one
    // made now, so both are taken off before the compare.
    wire [7:0] lines_left = {1'b0, lines_available} - {7'd0, grant_full | grant_partial};
    wire [6:0] entries_left = {1'b0, entries_available} - {6'd0, grant_partial};
    wire       lines_enough = grant_any ? (lines_left >= 8'd2) : (lines_left >= 8'd1);
    wire       entries_enough = grant_is_partial ? (entries_left >= 7'd2) : (entries_left >= 7'd1);

    always @(posedge clk) begin
        if (rst) begin
            eligible_full <= 1'b0;
            eligible_partial <= 1'b0;
        end else begin
            eligible_full <= lines_enough;
            eligible_partial <= lines_enough & entries_enough;
        end
    end

    // Select along the spine from west to east
    wire [622:0] column_line [0:7];
    wire [622:0] spine_line [0:3];

    generate
        for (p = 0; p < 8; p = p + 1) begin : port_line
            assign column_line[p] = {623{granted[p] & port_valid[p]}} &
                                    {port_kind[p], port_addr[46*p +: 46], port_mask[64*p +: 64],
                                     port_data[512*p +: 512]};
        end
        for (c = 0; c < 4; c = c + 1) begin : spine_column
            if (c == 0) begin : west_end
                assign spine_line[c] = column_line[c] | column_line[c+4];
            end else begin : next_column
                assign spine_line[c] = spine_line[c-1] | column_line[c] | column_line[c+4];
            end
        end
    endgenerate

    // Register the line at the east end
    reg         compare_kind;
    reg [63:0]  compare_mask;
    reg [511:0] compare_data;

    always @(posedge clk) begin
        if (rst) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= |(granted & port_valid);
        end
        compare_kind <= spine_line[3][622];
        compare_addr <= spine_line[3][621:576];
        compare_mask <= spine_line[3][575:512];
        compare_data <= spine_line[3][511:0];
    end

    // Hold the line while the tracker compares its address
    always @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= compare_valid;
        end
        line_kind <= compare_kind;
        line_addr <= compare_addr;
        line_mask <= compare_mask;
        line_data <= compare_data;
    end

endmodule
