// Shared line buffer

module wmb_line_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         line_valid,
    input  wire [5:0]   write_line,
    input  wire [63:0]  line_mask,
    input  wire [511:0] line_data,

    input  wire         h2d_data_valid,
    input  wire [5:0]   h2d_data_cqid,
    input  wire [511:0] h2d_data_data,
    input  wire [31:0]  h2d_arrival_entry,
    output wire [31:0]  h2d_entry,
    output wire         h2d_pending,
    output wire [5:0]   h2d_cqid,
    input  wire         h2d_take,
    input  wire         h2d_drop,
    input  wire [63:0]  h2d_mask,

    input  wire         read_enable,
    input  wire [5:0]   read_line,
    output wire [511:0] read_data
);

    // Hold H2D data
    reg  [511:0] slot_data_0;
    reg  [511:0] slot_data_1;
    reg  [5:0]   slot_cqid_0;
    reg  [5:0]   slot_cqid_1;
    reg  [31:0]  slot_entry_0;
    reg  [31:0]  slot_entry_1;
    reg          slot_write;
    reg          slot_read;
    reg  [1:0]   slot_count;

    wire slot_accept = h2d_data_valid & (slot_count != 2'd2);
    wire slot_release = h2d_take | h2d_drop;

    always @(posedge clk) begin
        if (rst) begin
            slot_write <= 1'b0;
            slot_read <= 1'b0;
            slot_count <= 2'd0;
        end else begin
            if (slot_accept) begin
                slot_write <= ~slot_write;
            end
            if (slot_release) begin
                slot_read <= ~slot_read;
            end
            slot_count <= slot_count + {1'b0, slot_accept} - {1'b0, slot_release};
        end
    end

    wire slot_clock_0;
    wire slot_clock_1;

    wmb_clock_gate u_slot_gate_0 (
        .clk         (clk),
        .enable      (slot_accept & ~slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clock_0)
    );

    wmb_clock_gate u_slot_gate_1 (
        .clk         (clk),
        .enable      (slot_accept & slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clock_1)
    );

    always @(posedge slot_clock_0) begin
        slot_data_0 <= h2d_data_data;
        slot_cqid_0 <= h2d_data_cqid;
        slot_entry_0 <= h2d_arrival_entry;
    end

    always @(posedge slot_clock_1) begin
        slot_data_1 <= h2d_data_data;
        slot_cqid_1 <= h2d_data_cqid;
        slot_entry_1 <= h2d_arrival_entry;
    end

    assign h2d_pending = slot_count != 2'd0;
    assign h2d_cqid = slot_read ? slot_cqid_1 : slot_cqid_0;
    assign h2d_entry = slot_read ? slot_entry_1 : slot_entry_0;

    // Select the writer
    wire [511:0] h2d_head = slot_read ? slot_data_1 : slot_data_0;
    wire         write_enable = line_valid | h2d_take;
    wire [5:0]   write_addr = line_valid ? write_line : h2d_cqid;
    wire [511:0] write_data = line_valid ? line_data : h2d_head;
    wire [63:0]  byte_mask = line_valid ? line_mask : h2d_mask;

    // Expand bytes to bits
    reg [511:0] bit_mask;

    always @(*) begin : expand_mask
        integer i;
        for (i = 0; i < 64; i = i + 1) begin
            bit_mask[8*i +: 8] = {8{byte_mask[i]}};
        end
    end

    // Place one 8-byte lane per macro
    wmb_sram_64x64 u_buf0 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[63:0]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[63:0]),
        .write_mask (bit_mask[63:0])
    );

    wmb_sram_64x64 u_buf1 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[127:64]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[127:64]),
        .write_mask (bit_mask[127:64])
    );

    wmb_sram_64x64 u_buf2 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[191:128]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[191:128]),
        .write_mask (bit_mask[191:128])
    );

    wmb_sram_64x64 u_buf3 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[255:192]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[255:192]),
        .write_mask (bit_mask[255:192])
    );

    wmb_sram_64x64 u_buf4 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[319:256]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[319:256]),
        .write_mask (bit_mask[319:256])
    );

    wmb_sram_64x64 u_buf5 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[383:320]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[383:320]),
        .write_mask (bit_mask[383:320])
    );

    wmb_sram_64x64 u_buf6 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[447:384]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[447:384]),
        .write_mask (bit_mask[447:384])
    );

    wmb_sram_64x64 u_buf7 (
        .clk        (clk),
        .read_en    (read_enable),
        .read_addr  (read_line),
        .read_data  (read_data[511:448]),
        .write_en   (write_enable),
        .write_addr (write_addr),
        .write_data (write_data[511:448]),
        .write_mask (bit_mask[511:448])
    );

endmodule
