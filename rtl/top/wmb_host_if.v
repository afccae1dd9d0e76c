// CXL.cache host interface

module wmb_host_if (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    output reg          d2h_req_valid,
    output reg  [2:0]   d2h_req_opcode,
    output reg  [45:0]  d2h_req_addr,
    output reg  [5:0]   d2h_req_cqid,
    input  wire         d2h_req_credit,

    output reg          d2h_data_valid,
    output reg          d2h_data_fwd,
    output reg  [11:0]  d2h_data_tag,
    output reg  [511:0] d2h_data_data,
    input  wire         d2h_data_credit,

    output reg          d2h_rsp_valid,
    output reg  [1:0]   d2h_rsp_opcode,
    output reg  [11:0]  d2h_rsp_uqid,
    output reg          d2h_rsp_void,
    output reg  [5:0]   d2h_rsp_cqid,
    input  wire         d2h_rsp_credit,

    input  wire         h2d_req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   h2d_req_opcode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [45:0]  h2d_req_addr,
    input  wire [11:0]  h2d_req_uqid,
    output reg          h2d_req_credit,

    input  wire         h2d_rsp_valid,
    input  wire [2:0]   h2d_rsp_opcode,
    input  wire [5:0]   h2d_rsp_cqid,
    output reg          h2d_rsp_credit,

    output reg          h2d_data_credit,
    input  wire         h2d_slot_freed,

    output reg  [7:0]   req_credits,
    output reg  [7:0]   data_credits,
    output reg  [7:0]   rsp_credits,
    input  wire         req_credit_used,
    input  wire [1:0]   data_credit_used,
    input  wire         rsp_credit_used,

    output wire         snoop_valid,
    output wire [45:0]  snoop_addr,
    output wire [11:0]  snoop_uqid,
    output reg  [3:0]   snoop_queued,
    output wire [1:0]   snoop_head_slot,
    input  wire         snoop_pop,

    output reg          rsp_valid,
    output reg  [2:0]   rsp_opcode,
    output reg  [5:0]   rsp_cqid,

    input  wire         direct_issue,
    input  wire         direct_write,
    input  wire [5:0]   direct_cqid,
    input  wire [45:0]  line_addr,
    input  wire [511:0] line_data,

    input  wire         buffered_valid,
    input  wire [2:0]   buffered_opcode,
    input  wire [5:0]   buffered_cqid,
    input  wire         buffered_data,
    input  wire [45:0]  buffered_addr,

    input  wire         snoop_rsp_valid,
    input  wire         snoop_rsp_forward,
    input  wire         snoop_rsp_void,
    input  wire [5:0]   snoop_rsp_cqid,
    input  wire [11:0]  snoop_rsp_uqid,

    input  wire [511:0] read_data
);

    localparam [2:0] OP_RDOWN = 3'd1;
    localparam [2:0] OP_ITOMWR = 3'd2;
    localparam [1:0] RSP_I_HIT_I = 2'd1;
    localparam [1:0] RSP_I_FWD_M = 2'd2;

    // Queue snoops
    // The pointers carry one bit above the slot index, so that the response queue can tell
    // which snoops arrived before each response.
    wire [231:0] snoop_store;
    reg  [2:0]   snoop_write;
    reg  [2:0]   snoop_read;

    wire [2:0] snoop_count = snoop_write - snoop_read;
    wire       snoop_accept = h2d_req_valid & (snoop_count != 3'd4);

    always @(posedge clk) begin
        if (rst) begin
            snoop_write <= 3'd0;
            snoop_read <= 3'd0;
        end else begin
            if (snoop_accept) begin
                snoop_write <= snoop_write + 3'd1;
            end
            if (snoop_pop) begin
                snoop_read <= snoop_read + 3'd1;
            end
        end
    end

    // Mark the slots that hold a snoop
    wire [3:0] slot_filled = snoop_accept ? (4'd1 << snoop_write[1:0]) : 4'd0;
    wire [3:0] slot_emptied = snoop_pop ? (4'd1 << snoop_read[1:0]) : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            snoop_queued <= 4'd0;
        end else begin
            snoop_queued <= (snoop_queued & ~slot_emptied) | slot_filled;
        end
    end

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : snoop_slot
            wire        slot_clock;
            reg  [57:0] slot_snoop;

            wmb_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (snoop_accept & (snoop_write[1:0] == s)),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_snoop <= {h2d_req_addr, h2d_req_uqid};
            end

            assign snoop_store[58*s +: 58] = slot_snoop;
        end
    endgenerate

    wire [57:0] snoop_head = snoop_store[58*snoop_read[1:0] +: 58];

    assign snoop_valid = snoop_count != 3'd0;
    assign snoop_head_slot = snoop_read[1:0];
    assign snoop_addr = snoop_head[57:12];
    assign snoop_uqid = snoop_head[11:0];

    // Queue host responses behind earlier snoops
    // Tag each response with the snoop count at its arrival, which leaves out a snoop of the
    // same cycle, and hold it until every snoop before it is answered. A response then reaches
    // the tracker ahead of a snoop of its own cycle and never overtakes an earlier snoop.
    wire [47:0] response_store;
    reg  [2:0]  response_write;
    reg  [2:0]  response_read;

    always @(posedge clk) begin
        if (rst) begin
            response_write <= 3'd0;
            response_read <= 3'd0;
        end else begin
            if (h2d_rsp_valid) begin
                response_write <= response_write + 3'd1;
            end
            if (rsp_valid) begin
                response_read <= response_read + 3'd1;
            end
        end
    end

    generate
        for (s = 0; s < 4; s = s + 1) begin : response_slot
            reg [11:0] slot_response;

            always @(posedge clk) begin
                if (h2d_rsp_valid & (response_write[1:0] == s)) begin
                    slot_response <= {snoop_write, h2d_rsp_opcode, h2d_rsp_cqid};
                end
            end

            assign response_store[12*s +: 12] = slot_response;
        end
    endgenerate

    wire [11:0] response_head = response_store[12*response_read[1:0] +: 12];

    always @(*) begin
        rsp_valid = (response_write != response_read) & (response_head[11:9] == snoop_read);
        rsp_opcode = response_head[8:6];
        rsp_cqid = response_head[5:0];
    end

    // Register returned D2H credits
    // These flip-flops have no reset, because the controller may return a credit at the first
    // edge that samples core_rst_n high, two edges before the synchronized reset ends.
    reg req_credit_in;
    reg data_credit_in;
    reg rsp_credit_in;

    always @(posedge clk) begin
        req_credit_in <= d2h_req_credit;
        data_credit_in <= d2h_data_credit;
        rsp_credit_in <= d2h_rsp_credit;
    end

    // Count D2H credits held
    // Form every possible next count from the registered return, so that the late use signals
    // only select one.
    wire [7:0] req_credits_kept = req_credits + {7'd0, req_credit_in};
    wire [7:0] req_credits_less = req_credits_kept - 8'd1;
    wire [7:0] data_credits_kept = data_credits + {7'd0, data_credit_in};
    wire [7:0] data_credits_less = data_credits_kept - 8'd1;
    wire [7:0] data_credits_least = data_credits_kept - 8'd2;
    wire [7:0] rsp_credits_kept = rsp_credits + {7'd0, rsp_credit_in};
    wire [7:0] rsp_credits_less = rsp_credits_kept - 8'd1;

    // Load each count with the last registered return while in reset. At the last edge of the
    // synchronized reset that return was sampled at the first edge with core_rst_n high, so
    // every credit from that edge on is counted and every earlier one is dropped.
    always @(posedge clk) begin
        if (rst) begin
            req_credits <= {7'd0, req_credit_in};
            data_credits <= {7'd0, data_credit_in};
            rsp_credits <= {7'd0, rsp_credit_in};
        end else begin
            req_credits <= req_credit_used ? req_credits_less : req_credits_kept;
            data_credits <= data_credit_used[1] ? data_credits_least :
                            (data_credit_used[0] ? data_credits_less : data_credits_kept);
            rsp_credits <= rsp_credit_used ? rsp_credits_less : rsp_credits_kept;
        end
    end

    // Wait three cycles before the first H2D credit
    reg [1:0] start_count;
    wire      started = start_count == 2'd2;

    always @(posedge clk) begin
        if (rst) begin
            start_count <= 2'd0;
        end else if (~started) begin
            start_count <= start_count + 2'd1;
        end
    end

    // Return H2D credits one per cycle
    reg [2:0] snoop_return;
    reg [2:0] rsp_return;
    reg [1:0] data_return;

    wire snoop_send = started & (snoop_return != 3'd0);
    wire rsp_send = started & (rsp_return != 3'd0);
    wire data_send = started & (data_return != 2'd0);

    always @(posedge clk) begin
        if (rst) begin
            snoop_return <= 3'd4;
            rsp_return <= 3'd4;
            data_return <= 2'd2;
            h2d_req_credit <= 1'b0;
            h2d_rsp_credit <= 1'b0;
            h2d_data_credit <= 1'b0;
        end else begin
            snoop_return <= snoop_return + {2'd0, snoop_pop} - {2'd0, snoop_send};
            rsp_return <= rsp_return + {2'd0, rsp_valid} - {2'd0, rsp_send};
            data_return <= data_return + {1'b0, h2d_slot_freed} - {1'b0, data_send};
            h2d_req_credit <= snoop_send;
            h2d_rsp_credit <= rsp_send;
            h2d_data_credit <= data_send;
        end
    end

    // Drive D2H requests and data
    wire snoop_data = snoop_rsp_valid & snoop_rsp_forward;

    always @(posedge clk) begin
        if (rst) begin
            d2h_req_valid <= 1'b0;
            d2h_req_opcode <= 3'd0;
            d2h_req_cqid <= 6'd0;
            d2h_data_valid <= 1'b0;
            d2h_data_fwd <= 1'b0;
            d2h_data_tag <= 12'd0;
        end else begin
            d2h_req_valid <= direct_issue | buffered_valid;
            d2h_req_opcode <= direct_issue ? (direct_write ? OP_ITOMWR : OP_RDOWN) : buffered_opcode;
            d2h_req_cqid <= direct_issue ? direct_cqid : buffered_cqid;
            d2h_data_valid <= (direct_issue & direct_write) | (buffered_valid & buffered_data) | snoop_data;
            d2h_data_fwd <= snoop_data;
            d2h_data_tag <= snoop_data ? snoop_rsp_uqid : (direct_issue ? {6'd0, direct_cqid} : {6'd0, buffered_cqid});
        end
        d2h_req_addr <= direct_issue ? line_addr : buffered_addr;
        d2h_data_data <= direct_issue ? line_data : read_data;
    end

    // Drive snoop responses
    always @(posedge clk) begin
        if (rst) begin
            d2h_rsp_valid <= 1'b0;
            d2h_rsp_opcode <= 2'd0;
            d2h_rsp_uqid <= 12'd0;
            d2h_rsp_void <= 1'b0;
            d2h_rsp_cqid <= 6'd0;
        end else begin
            d2h_rsp_valid <= snoop_rsp_valid;
            d2h_rsp_opcode <= snoop_rsp_forward ? RSP_I_FWD_M : RSP_I_HIT_I;
            d2h_rsp_uqid <= snoop_rsp_uqid;
            d2h_rsp_void <= snoop_rsp_valid & snoop_rsp_void;
            d2h_rsp_cqid <= snoop_rsp_cqid;
        end
    end

endmodule
