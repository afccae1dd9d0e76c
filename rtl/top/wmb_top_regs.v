// Top registers

module wmb_top_regs (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        grant_enable,
    input  wire [7:0]  req_credits,
    input  wire [7:0]  data_credits,
    input  wire [7:0]  rsp_credits,
    input  wire        host_error,
    input  wire        write_issued,
    input  wire        rdown_issued,
    input  wire        snoop_answered,
    input  wire [6:0]  live_count,
    input  wire [5:0]  own_wait_count
);

    localparam [7:0] ADDR_CTRL = 8'h00;
    localparam [7:0] ADDR_CREDITS = 8'h04;
    localparam [7:0] ADDR_HOST_ERRORS = 8'h08;
    localparam [7:0] ADDR_WRITES = 8'h0C;
    localparam [7:0] ADDR_RDOWNS = 8'h10;
    localparam [7:0] ADDR_SNOOPS = 8'h14;
    localparam [7:0] ADDR_LIVE = 8'h18;
    localparam [7:0] ADDR_ID = 8'h1C;
    localparam [31:0] BLOCK_ID = 32'h574D4254;

    reg        control_grant;
    reg [15:0] host_errors;
    reg [31:0] writes;
    reg [31:0] rdowns;
    reg [31:0] snoops;

    wire write_access = reg_valid & reg_write;

    assign grant_enable = control_grant;

    // Write CTRL
    always @(posedge clk) begin
        if (rst) begin
            control_grant <= 1'b1;
        end else if (write_access & (reg_addr == ADDR_CTRL)) begin
            control_grant <= reg_wdata[0];
        end
    end

    // Count host errors until cleared
    wire errors_clear = write_access & (reg_addr == ADDR_HOST_ERRORS);
    wire [15:0] errors_base = errors_clear ? 16'd0 : host_errors;

    always @(posedge clk) begin
        if (rst) begin
            host_errors <= 16'd0;
        end else if (host_error & (errors_base != 16'hFFFF)) begin
            host_errors <= errors_base + 16'd1;
        end else begin
            host_errors <= errors_base;
        end
    end

    // Register the counted events
    // The counters then start from flops, one cycle behind the event, which a ring access
    // cannot resolve.
    reg write_event;
    reg rdown_event;
    reg snoop_event;

    always @(posedge clk) begin
        if (rst) begin
            write_event <= 1'b0;
            rdown_event <= 1'b0;
            snoop_event <= 1'b0;
        end else begin
            write_event <= write_issued;
            rdown_event <= rdown_issued;
            snoop_event <= snoop_answered;
        end
    end

    // Count requests and snoops
    always @(posedge clk) begin
        if (rst) begin
            writes <= 32'd0;
            rdowns <= 32'd0;
            snoops <= 32'd0;
        end else begin
            writes <= writes + {31'd0, write_event};
            rdowns <= rdowns + {31'd0, rdown_event};
            snoops <= snoops + {31'd0, snoop_event};
        end
    end

    // Answer the access
    reg [31:0] read_value;

    always @(*) begin
        case (reg_addr)
            ADDR_CTRL: read_value = {31'd0, control_grant};
            ADDR_CREDITS: read_value = {8'd0, rsp_credits, data_credits, req_credits};
            ADDR_HOST_ERRORS: read_value = {16'd0, host_errors};
            ADDR_WRITES: read_value = writes;
            ADDR_RDOWNS: read_value = rdowns;
            ADDR_SNOOPS: read_value = snoops;
            ADDR_LIVE: read_value = {18'd0, own_wait_count, 1'b0, live_count};
            ADDR_ID: read_value = BLOCK_ID;
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= reg_valid;
            reg_rdata <= read_value;
        end
    end

endmodule
