// Beat aligner

module wmb_align (
    input  wire [63:0] beat_data,
    input  wire [7:0]  beat_be,
    input  wire [5:0]  beat_offset,
    output wire [63:0] lane_data,
    output wire [63:0] byte_mask,
    output wire [7:0]  lane_enable,
    output wire        overflow,
    output wire        discard
);

    genvar lane;

    // Rotate bytes onto their lane positions
    wire [63:0] rotate_one = beat_offset[0] ? {beat_data[55:0], beat_data[63:56]} : beat_data;
    wire [63:0] rotate_two = beat_offset[1] ? {rotate_one[47:0], rotate_one[63:48]} : rotate_one;

    assign lane_data = beat_offset[2] ? {rotate_two[31:0], rotate_two[63:32]} : rotate_two;

    // Shift enables onto line bytes
    wire [71:0] shifted_enables = {64'd0, beat_be} << beat_offset;

    assign byte_mask = shifted_enables[63:0];
    assign overflow = |shifted_enables[71:64];
    assign discard = overflow | ~|beat_be;

    // Mark touched lanes
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lane_flags
            assign lane_enable[lane] = |byte_mask[8*lane+7:8*lane];
        end
    endgenerate

endmodule
