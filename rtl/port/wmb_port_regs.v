// Port registers

module wmb_port_regs (
    input  wire        clk,
    input  wire        reset,

    input  wire        reg_valid,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output wire        timeout_enable,
    output wire [15:0] timeout_cycles,

    input  wire        count_beat,
    input  wire        count_drop,
    input  wire        count_full_line,
    input  wire        count_partial_line,
    input  wire        count_conflict
);

    localparam [7:0] ADDRESS_CTRL = 8'h00;
    localparam [7:0] ADDRESS_TIMEOUT = 8'h04;
    localparam [7:0] ADDRESS_ERRORS = 8'h08;
    localparam [7:0] ADDRESS_BEATS = 8'h0C;
    localparam [7:0] ADDRESS_FULL_LINES = 8'h10;
    localparam [7:0] ADDRESS_PARTIAL_LINES = 8'h14;
    localparam [7:0] ADDRESS_CONFLICTS = 8'h18;
    localparam [7:0] ADDRESS_ID = 8'h1C;

    localparam [31:0] BLOCK_ID = 32'h574D4250;

    reg        timeout_enable_bit;
    reg [15:0] timeout_value;
    reg [15:0] timeout_effective;
    reg [15:0] error_count;
    reg [31:0] beat_count;
    reg [31:0] full_line_count;
    reg [31:0] partial_line_count;
    reg [31:0] conflict_count;

    wire write_access = reg_valid & reg_write;

    // Keep the timeout as written for reads, and a copy with zero taken as one
    // for the eviction timers.
    always @(posedge clk) begin
        if (reset) begin
            timeout_enable_bit <= 1'b1;
            timeout_value <= 16'h0400;
            timeout_effective <= 16'h0400;
        end else if (write_access) begin
            if (reg_addr == ADDRESS_CTRL) begin
                timeout_enable_bit <= reg_wdata[0];
            end
            if (reg_addr == ADDRESS_TIMEOUT) begin
                timeout_value <= reg_wdata[15:0];
                timeout_effective <= (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
            end
        end
    end

    // A write clears the count, and a drop in the same cycle is counted
    // after the clear so that the event is not lost.
    always @(posedge clk) begin
        if (reset) begin
            error_count <= 16'd0;
        end else if (write_access & (reg_addr == ADDRESS_ERRORS)) begin
            error_count <= {15'd0, count_drop};
        end else if (count_drop & (error_count != 16'hFFFF)) begin
            error_count <= error_count + 16'd1;
        end
    end

    // Count events
    always @(posedge clk) begin
        if (reset) begin
            beat_count <= 32'd0;
            full_line_count <= 32'd0;
            partial_line_count <= 32'd0;
            conflict_count <= 32'd0;
        end else begin
            if (count_beat) begin
                beat_count <= beat_count + 32'd1;
            end
            if (count_full_line) begin
                full_line_count <= full_line_count + 32'd1;
            end
            if (count_partial_line) begin
                partial_line_count <= partial_line_count + 32'd1;
            end
            if (count_conflict) begin
                conflict_count <= conflict_count + 32'd1;
            end
        end
    end

    // Answer the access
    always @(posedge clk) begin
        if (reset) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= reg_valid;
            if (reg_valid) begin
                case (reg_addr)
                    ADDRESS_CTRL:          reg_rdata <= {31'd0, timeout_enable_bit};
                    ADDRESS_TIMEOUT:       reg_rdata <= {16'd0, timeout_value};
                    ADDRESS_ERRORS:        reg_rdata <= {16'd0, error_count};
                    ADDRESS_BEATS:         reg_rdata <= beat_count;
                    ADDRESS_FULL_LINES:    reg_rdata <= full_line_count;
                    ADDRESS_PARTIAL_LINES: reg_rdata <= partial_line_count;
                    ADDRESS_CONFLICTS:     reg_rdata <= conflict_count;
                    ADDRESS_ID:            reg_rdata <= BLOCK_ID;
                    default:               reg_rdata <= 32'd0;
                endcase
            end
        end
    end

    assign timeout_enable = timeout_enable_bit;
    assign timeout_cycles = timeout_effective;

endmodule
