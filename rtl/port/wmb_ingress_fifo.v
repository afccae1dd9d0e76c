// Ingress FIFO

module wmb_ingress_fifo #(
    parameter FIFO_DEPTH = 16
) (
    input  wire         ch_clk,
    input  wire         ch_reset,
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         ch_valid,
    output reg          ch_ready,
    input  wire [63:0]  ch_data,
    input  wire [7:0]   ch_be,
    input  wire [45:0]  ch_addr,
    input  wire [5:0]   ch_offset,

    output reg          out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire [7:0]   out_be,
    output wire [45:0]  out_addr,
    output wire [5:0]   out_offset,

    output reg          logic_reset
);

    localparam WORD_WIDTH = 124;
    localparam INDEX_COUNT = 2 * FIFO_DEPTH;
    localparam INDEX_WIDTH = $clog2(INDEX_COUNT);
    localparam ADDRESS_WIDTH = $clog2(FIFO_DEPTH);

    // The pointers count from the middle of the reflected Gray sequence,
    // so the codes at both ends of the range differ only in their top bit
    // and the wrap is a single-bit change for any even depth.
    localparam integer FIRST_VALUE = (1 << (INDEX_WIDTH - 1)) - FIFO_DEPTH;
    localparam integer INDEX_LAST_VALUE = INDEX_COUNT - 1;
    localparam integer ADDRESS_LAST_VALUE = FIFO_DEPTH - 1;
    localparam integer DEPTH_VALUE = FIFO_DEPTH;
    localparam integer COUNT_VALUE = INDEX_COUNT;

    localparam [INDEX_WIDTH-1:0]   POINTER_FIRST = FIRST_VALUE[INDEX_WIDTH-1:0];
    localparam [INDEX_WIDTH-1:0]   INDEX_LAST = INDEX_LAST_VALUE[INDEX_WIDTH-1:0];
    localparam [ADDRESS_WIDTH-1:0] ADDRESS_LAST = ADDRESS_LAST_VALUE[ADDRESS_WIDTH-1:0];
    localparam [INDEX_WIDTH:0]     DEPTH_COUNT = DEPTH_VALUE[INDEX_WIDTH:0];
    localparam [INDEX_WIDTH:0]     INDEX_COUNT_WIDE = COUNT_VALUE[INDEX_WIDTH:0];

    // Index and Gray helpers
    function [INDEX_WIDTH-1:0] next_index;
        input [INDEX_WIDTH-1:0] index;
        begin
            next_index = (index == INDEX_LAST) ? {INDEX_WIDTH{1'b0}} : index + 1'b1;
        end
    endfunction

    function [ADDRESS_WIDTH-1:0] next_address;
        input [ADDRESS_WIDTH-1:0] address;
        begin
            next_address = (address == ADDRESS_LAST) ? {ADDRESS_WIDTH{1'b0}} : address + 1'b1;
        end
    endfunction

    function [INDEX_WIDTH-1:0] index_to_gray;
        input [INDEX_WIDTH-1:0] index;
        reg   [INDEX_WIDTH-1:0] pointer;
        begin
            pointer = index + POINTER_FIRST;
            index_to_gray = pointer ^ (pointer >> 1);
        end
    endfunction

    function [INDEX_WIDTH-1:0] gray_to_index;
        input [INDEX_WIDTH-1:0] gray;
        reg   [INDEX_WIDTH-1:0] pointer;
        integer bit_index;
        begin
            pointer[INDEX_WIDTH-1] = gray[INDEX_WIDTH-1];
            for (bit_index = INDEX_WIDTH - 2; bit_index >= 0; bit_index = bit_index - 1) begin
                pointer[bit_index] = pointer[bit_index+1] ^ gray[bit_index];
            end
            gray_to_index = pointer - POINTER_FIRST;
        end
    endfunction

    // Crossing flags and pointers
    reg                    core_stop_request;
    reg                    read_in_reset;
    reg                    write_in_reset;
    reg  [INDEX_WIDTH-1:0] write_gray;
    reg  [INDEX_WIDTH-1:0] read_gray;
    wire                   stop_request_seen;
    wire                   read_reset_seen;
    wire                   write_reset_seen;
    wire [INDEX_WIDTH-1:0] write_gray_seen;
    wire [INDEX_WIDTH-1:0] read_gray_seen;

    wmb_sync u_sync_stop_request (
        .clk      (ch_clk),
        .data_in  (core_stop_request),
        .data_out (stop_request_seen)
    );

    wmb_sync u_sync_read_reset (
        .clk      (ch_clk),
        .data_in  (read_in_reset),
        .data_out (read_reset_seen)
    );

    wmb_sync #(.WIDTH(INDEX_WIDTH)) u_sync_read_gray (
        .clk      (ch_clk),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    wmb_sync u_sync_write_reset (
        .clk      (core_clk),
        .data_in  (write_in_reset),
        .data_out (write_reset_seen)
    );

    wmb_sync #(.WIDTH(INDEX_WIDTH)) u_sync_write_gray (
        .clk      (core_clk),
        .data_in  (write_gray),
        .data_out (write_gray_seen)
    );

    // Write side state
    reg                      write_cleared;
    reg                      staging_valid;
    reg  [WORD_WIDTH-1:0]    staging_word;
    reg  [INDEX_WIDTH-1:0]   write_index;
    reg  [ADDRESS_WIDTH-1:0] write_address;
    reg  [INDEX_WIDTH-1:0]   read_index_seen;

    wire beat_taken = ch_valid & ch_ready;
    wire write_commit = staging_valid & ~write_in_reset;
    wire write_clear = write_in_reset & read_reset_seen;

    // Hold the write side until the read side has been reset. It leaves
    // reset one cycle after the pointer is cleared, so the cleared pointer
    // reaches the read side ahead of the flag.
    wire write_in_reset_next = ch_reset | stop_request_seen | (write_in_reset & ~write_cleared);
    wire write_cleared_next = write_in_reset_next & (write_cleared | write_clear);

    // Count beats held or staged
    wire [INDEX_WIDTH-1:0] write_index_next = write_commit ? next_index(write_index) : write_index;
    wire [INDEX_WIDTH:0]   index_difference = {1'b0, write_index_next} - {1'b0, read_index_seen};
    wire [INDEX_WIDTH:0]   beats_held = index_difference[INDEX_WIDTH] ? index_difference + INDEX_COUNT_WIDE : index_difference;
    wire [INDEX_WIDTH:0]   beats_accepted = beats_held + {{INDEX_WIDTH{1'b0}}, beat_taken};
    wire                   room_next = beats_accepted < DEPTH_COUNT;

    // Update the channel side
    always @(posedge ch_clk) begin
        write_in_reset <= write_in_reset_next;
        write_cleared <= write_cleared_next;
        ch_ready <= ~write_in_reset_next & ~read_reset_seen & room_next;
        staging_valid <= beat_taken & ~ch_reset;
        read_index_seen <= gray_to_index(read_gray_seen);
    end

    // Stage the accepted beat
    always @(posedge ch_clk) begin
        if (beat_taken) begin
            staging_word <= {ch_data, ch_be, ch_addr, ch_offset};
        end
    end

    // Advance or clear the write pointer
    always @(posedge ch_clk) begin
        if (write_clear) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            write_address <= {ADDRESS_WIDTH{1'b0}};
            write_gray <= index_to_gray({INDEX_WIDTH{1'b0}});
        end else if (write_commit) begin
            write_index <= write_index_next;
            write_address <= next_address(write_address);
            write_gray <= index_to_gray(write_index_next);
        end
    end

    // Storage entries behind clock gates
    wire [WORD_WIDTH-1:0] storage [0:FIFO_DEPTH-1];

    genvar entry;
    generate
        for (entry = 0; entry < FIFO_DEPTH; entry = entry + 1) begin : g_entry
            wire                  entry_clk;
            reg  [WORD_WIDTH-1:0] entry_word;

            wmb_clock_gate u_gate (
                .clk         (ch_clk),
                .enable      (write_commit & (write_address == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_word <= staging_word;
            end

            assign storage[entry] = entry_word;
        end
    endgenerate

    // Raise the logic reset only once the channel side has lowered ch_ready,
    // and hold it for the rest of the core reset.
    always @(posedge core_clk) begin
        core_stop_request <= core_reset | (core_stop_request & ~logic_reset);
        logic_reset <= (write_reset_seen & core_stop_request & ~(logic_reset & ~core_reset)) | (logic_reset & core_reset);
        read_in_reset <= write_reset_seen | logic_reset;
    end

    // Read side state
    reg  [INDEX_WIDTH-1:0]   read_index;
    reg  [ADDRESS_WIDTH-1:0] read_address;
    reg  [INDEX_WIDTH-1:0]   write_index_seen;
    reg  [WORD_WIDTH-1:0]    out_word;

    wire beat_available = write_index_seen != read_index;
    wire read_load = ~read_in_reset & beat_available & (~out_valid | out_ready);
    wire [INDEX_WIDTH-1:0] read_index_next = next_index(read_index);

    // Update the output valid
    always @(posedge core_clk) begin
        write_index_seen <= gray_to_index(write_gray_seen);
        out_valid <= ~read_in_reset & (read_load | (out_valid & ~out_ready));
    end

    // Advance or clear the read pointer
    always @(posedge core_clk) begin
        if (read_in_reset) begin
            read_index <= {INDEX_WIDTH{1'b0}};
            read_address <= {ADDRESS_WIDTH{1'b0}};
            read_gray <= index_to_gray({INDEX_WIDTH{1'b0}});
        end else if (read_load) begin
            read_index <= read_index_next;
            read_address <= next_address(read_address);
            read_gray <= index_to_gray(read_index_next);
        end
    end

    // Load the output register
    always @(posedge core_clk) begin
        if (read_load) begin
            out_word <= storage[read_address];
        end
    end

    assign out_data = out_word[123:60];
    assign out_be = out_word[59:52];
    assign out_addr = out_word[51:6];
    assign out_offset = out_word[5:0];

endmodule
