// Merge and byte-valid tables

module wmb_merge (
    input  wire         clk,
    input  wire         rst,

    input  wire         w_beat,
    input  wire         w_alloc,
    input  wire         w_token,
    input  wire         w_readout,
    input  wire [5:0]   w_index,
    input  wire [45:0]  w_addr,
    input  wire [63:0]  w_data,
    input  wire [63:0]  w_mask,
    input  wire [7:0]   w_lanes,

    input  wire         read_en,
    input  wire [5:0]   read_index,
    output wire [511:0] read_data,

    output reg          v_beat,
    output reg          v_alloc,
    output reg  [5:0]   v_index,
    output reg  [45:0]  v_addr,
    output wire         v_full,
    input  wire         v_absorbed,

    output wire         evict_valid,
    output wire         evict_readout,
    output wire [5:0]   evict_index,
    output wire [45:0]  evict_addr,
    output wire [63:0]  evict_mask,
    output wire         evict_full
);

    genvar byte_index;

    // Widen the byte mask to bits
    wire [511:0] bit_mask;

    generate
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : mask_bits
            assign bit_mask[8*byte_index+7:8*byte_index] = {8{w_mask[byte_index]}};
        end
    endgenerate

    // One merge macro per lane
    wmb_sram_64x64 u_merge0 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[63:0]),
        .write_en   (w_beat & w_lanes[0]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[63:0])
    );

    wmb_sram_64x64 u_merge1 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[127:64]),
        .write_en   (w_beat & w_lanes[1]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[127:64])
    );

    wmb_sram_64x64 u_merge2 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[191:128]),
        .write_en   (w_beat & w_lanes[2]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[191:128])
    );

    wmb_sram_64x64 u_merge3 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[255:192]),
        .write_en   (w_beat & w_lanes[3]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[255:192])
    );

    wmb_sram_64x64 u_merge4 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[319:256]),
        .write_en   (w_beat & w_lanes[4]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[319:256])
    );

    wmb_sram_64x64 u_merge5 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[383:320]),
        .write_en   (w_beat & w_lanes[5]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[383:320])
    );

    wmb_sram_64x64 u_merge6 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[447:384]),
        .write_en   (w_beat & w_lanes[6]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[447:384])
    );

    wmb_sram_64x64 u_merge7 (
        .clk        (clk),
        .read_en    (read_en),
        .read_addr  (read_index),
        .read_data  (read_data[511:448]),
        .write_en   (w_beat & w_lanes[7]),
        .write_addr (w_index),
        .write_data (w_data),
        .write_mask (bit_mask[511:448])
    );

    // Set the byte-valid bits
    // Write the row under the beat's own mask, so that the write needs no old
    // row and a later read already holds every earlier beat. An allocating
    // beat writes the whole row to clear the previous occupant.
    wire [63:0] valid_row;

    wmb_sram_64x64 u_valid (
        .clk        (clk),
        .read_en    (w_beat | w_token | w_readout),
        .read_addr  (w_index),
        .read_data  (valid_row),
        .write_en   (w_beat),
        .write_addr (w_index),
        .write_data (w_mask),
        .write_mask (w_mask | {64{w_alloc}})
    );

    // Valid-row stage registers
    reg        v_token;
    reg        v_readout;
    reg [63:0] v_mask;

    always @(posedge clk) begin
        if (rst) begin
            v_beat <= 1'b0;
            v_token <= 1'b0;
            v_readout <= 1'b0;
        end else begin
            v_beat <= w_beat;
            v_token <= w_token;
            v_readout <= w_readout;
        end
        v_alloc <= w_alloc;
        v_index <= w_index;
        v_addr <= w_addr;
        v_mask <= w_beat ? w_mask : 64'd0;
    end

    // Detect a full line
    wire [63:0] old_row = (v_beat & v_alloc) ? 64'd0 : valid_row;
    wire [63:0] new_row = old_row | v_mask;
    wire        row_full = &new_row;

    assign v_full = v_beat & row_full;

    // Offer the line for eviction
    assign evict_valid = (v_full & ~v_absorbed) | v_token | v_readout;
    assign evict_readout = v_readout;
    assign evict_index = v_index;
    assign evict_addr = v_addr;
    assign evict_mask = new_row;
    assign evict_full = row_full;

endmodule
