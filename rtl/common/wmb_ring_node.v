// Register ring node

module wmb_ring_node (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire        core_clk,
    input  wire        core_reset,

    input  wire        ring_in_valid,
    input  wire [2:0]  ring_in_kind,
    input  wire [3:0]  ring_in_hop,
    input  wire [3:0]  ring_in_tag,
    input  wire [7:0]  ring_in_addr,
    input  wire [31:0] ring_in_data,

    output reg         ring_out_valid,
    output reg  [2:0]  ring_out_kind,
    output reg  [3:0]  ring_out_hop,
    output reg  [3:0]  ring_out_tag,
    output reg  [7:0]  ring_out_addr,
    output reg  [31:0] ring_out_data,

    output reg         reg_valid,
    output reg         reg_write,
    output reg  [7:0]  reg_addr,
    output reg  [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata
);

    localparam [2:0] KIND_READ = 3'd0;
    localparam [2:0] KIND_WRITE = 3'd1;
    localparam [2:0] KIND_ACKNOWLEDGE = 3'd4;
    localparam [2:0] KIND_RETRY = 3'd5;
    localparam [2:0] KIND_ERROR = 3'd6;

    localparam [1:0] RING_IDLE = 2'd0;
    localparam [1:0] RING_REQUEST = 2'd1;
    localparam [1:0] RING_RESPOND = 2'd2;

    // Handshake flags
    reg  access_request;
    reg  access_done;
    wire request_seen;
    wire done_seen;
    wire core_reset_seen;

    wmb_sync u_sync_request (
        .clk      (core_clk),
        .data_in  (access_request),
        .data_out (request_seen)
    );

    wmb_sync u_sync_done (
        .clk      (ring_clk),
        .data_in  (access_done),
        .data_out (done_seen)
    );

    wmb_sync u_sync_core_reset (
        .clk      (ring_clk),
        .data_in  (core_reset),
        .data_out (core_reset_seen)
    );

    // Ring side access state
    reg  [1:0]  ring_state;
    reg         held_write;
    reg  [3:0]  held_tag;
    reg  [7:0]  held_addr;
    reg  [31:0] held_data;
    reg  [2:0]  response_kind;
    reg  [31:0] response_data;
    reg  [31:0] core_read_data;

    wire flit_is_request = (ring_in_kind == KIND_READ) | (ring_in_kind == KIND_WRITE);
    wire flit_is_own = ring_in_valid & flit_is_request & (ring_in_hop == 4'd0);
    wire node_free = (ring_state == RING_IDLE) & ~done_seen & ~core_reset_seen;
    wire take_request = flit_is_own & node_free;
    // Hold the answer until the handshake is back at rest, so that the node
    // is free for the next request as soon as the answer has left.
    wire send_response = ~ring_in_valid & (ring_state == RING_RESPOND) & ~done_seen;

    // Track the open access
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_state <= RING_IDLE;
            access_request <= 1'b0;
        end else begin
            case (ring_state)
                RING_IDLE: begin
                    if (take_request) begin
                        ring_state <= RING_REQUEST;
                        access_request <= 1'b1;
                    end
                end
                RING_REQUEST: begin
                    if (core_reset_seen | done_seen) begin
                        ring_state <= RING_RESPOND;
                        access_request <= 1'b0;
                    end
                end
                default: begin
                    if (send_response) begin
                        ring_state <= RING_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the request fields
    always @(posedge ring_clk) begin
        if (take_request) begin
            held_write <= ring_in_kind == KIND_WRITE;
            held_tag <= ring_in_tag;
            held_addr <= ring_in_addr;
            held_data <= ring_in_data;
        end
    end

    // Capture the outcome
    always @(posedge ring_clk) begin
        if (ring_state == RING_REQUEST) begin
            if (core_reset_seen) begin
                response_kind <= KIND_ERROR;
                response_data <= held_data;
            end else if (done_seen) begin
                response_kind <= KIND_ACKNOWLEDGE;
                response_data <= held_write ? held_data : core_read_data;
            end
        end
    end

    // Drive the outgoing flit
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_kind <= 3'd0;
            ring_out_hop <= 4'd0;
            ring_out_tag <= 4'd0;
            ring_out_addr <= 8'd0;
            ring_out_data <= 32'd0;
        end else if (ring_in_valid & flit_is_request & (ring_in_hop != 4'd0)) begin
            ring_out_valid <= 1'b1;
            ring_out_kind <= ring_in_kind;
            ring_out_hop <= ring_in_hop - 4'd1;
            ring_out_tag <= ring_in_tag;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_data;
        end else if (take_request) begin
            ring_out_valid <= 1'b0;
            ring_out_kind <= 3'd0;
            ring_out_hop <= 4'd0;
            ring_out_tag <= 4'd0;
            ring_out_addr <= 8'd0;
            ring_out_data <= 32'd0;
        end else if (flit_is_own) begin
            ring_out_valid <= 1'b1;
            ring_out_kind <= KIND_RETRY;
            ring_out_hop <= 4'd0;
            ring_out_tag <= ring_in_tag;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_data;
        end else if (ring_in_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_kind <= ring_in_kind;
            ring_out_hop <= ring_in_hop;
            ring_out_tag <= ring_in_tag;
            ring_out_addr <= ring_in_addr;
            ring_out_data <= ring_in_data;
        end else if (send_response) begin
            ring_out_valid <= 1'b1;
            ring_out_kind <= response_kind;
            ring_out_hop <= 4'd0;
            ring_out_tag <= held_tag;
            ring_out_addr <= held_addr;
            ring_out_data <= response_data;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_kind <= 3'd0;
            ring_out_hop <= 4'd0;
            ring_out_tag <= 4'd0;
            ring_out_addr <= 8'd0;
            ring_out_data <= 32'd0;
        end
    end

    // Core side access state
    reg core_pending;
    reg core_abandoned;
    wire core_start = request_seen & ~core_pending & ~access_done;

    // Issue the register access
    always @(posedge core_clk) begin
        if (core_reset) begin
            reg_valid <= 1'b0;
            core_pending <= 1'b0;
            core_abandoned <= 1'b0;
            access_done <= 1'b0;
        end else begin
            reg_valid <= core_start;

            if (core_start) begin
                core_pending <= 1'b1;
                core_abandoned <= 1'b0;
            end else if (core_pending & reg_ack) begin
                core_pending <= 1'b0;
            end

            // Drop a completion whose request was withdrawn by a ring reset
            if (core_pending & ~request_seen) begin
                core_abandoned <= 1'b1;
            end

            if (core_pending & reg_ack & request_seen & ~core_abandoned) begin
                access_done <= 1'b1;
            end else if (~request_seen) begin
                access_done <= 1'b0;
            end
        end
    end

    // Load the access fields
    always @(posedge core_clk) begin
        if (core_start) begin
            reg_write <= held_write;
            reg_addr <= held_addr;
            reg_wdata <= held_data;
        end
    end

    // Keep the read data
    always @(posedge core_clk) begin
        if (core_pending & reg_ack) begin
            core_read_data <= reg_rdata;
        end
    end

endmodule
