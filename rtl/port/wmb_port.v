// Port partition

module wmb_port #(
    parameter FIFO_DEPTH = 16
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         ch_clk,
    input  wire         ch_rst_n,
    input  wire         ch_valid,
    output wire         ch_ready,
    input  wire [63:0]  ch_data,
    input  wire [7:0]   ch_be,
    input  wire [45:0]  ch_addr,
    input  wire [5:0]   ch_offset,
    output wire         line_valid,
    output wire         line_kind,
    output wire [45:0]  line_addr,
    output wire [63:0]  line_mask,
    output wire [511:0] line_data,
    input  wire [1:0]   line_ready,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [2:0]   ring_in_kind,
    input  wire [3:0]   ring_in_hop,
    input  wire [3:0]   ring_in_tag,
    input  wire [7:0]   ring_in_addr,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [2:0]   ring_out_kind,
    output wire [3:0]   ring_out_hop,
    output wire [3:0]   ring_out_tag,
    output wire [7:0]   ring_out_addr,
    output wire [31:0]  ring_out_data,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]   scan_out
);

    // Select the clock roots
    wire core_clock;
    wire channel_clock;
    wire ring_clock;

    wmb_clock_mux u_core_clock_mux (
        .clk_functional (core_clk),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (core_clock)
    );

    wmb_clock_mux u_channel_clock_mux (
        .clk_functional (ch_clk),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (channel_clock)
    );

    wmb_clock_mux u_ring_clock_mux (
        .clk_functional (ring_clk),
        .clk_scan       (scan_clk),
        .select_scan    (scan_mode),
        .clk_out        (ring_clock)
    );

    // Synchronize the resets
    wire core_reset;
    wire channel_reset;
    wire ring_reset;

    wmb_reset_sync u_core_reset_sync (
        .clk        (core_clock),
        .reset_n_in (core_rst_n),
        .reset_out  (core_reset)
    );

    wmb_reset_sync u_channel_reset_sync (
        .clk        (channel_clock),
        .reset_n_in (ch_rst_n),
        .reset_out  (channel_reset)
    );

    wmb_reset_sync u_ring_reset_sync (
        .clk        (ring_clock),
        .reset_n_in (ring_rst_n),
        .reset_out  (ring_reset)
    );

    // Ingress FIFO
    wire        fifo_valid;
    wire        fifo_ready;
    wire [63:0] fifo_data;
    wire [7:0]  fifo_be;
    wire [45:0] fifo_addr;
    wire [5:0]  fifo_offset;
    wire        logic_reset;

    wmb_ingress_fifo #(
        .FIFO_DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .ch_clk      (channel_clock),
        .ch_reset    (channel_reset),
        .core_clk    (core_clock),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .ch_valid    (ch_valid),
        .ch_ready    (ch_ready),
        .ch_data     (ch_data),
        .ch_be       (ch_be),
        .ch_addr     (ch_addr),
        .ch_offset   (ch_offset),
        .out_valid   (fifo_valid),
        .out_ready   (fifo_ready),
        .out_data    (fifo_data),
        .out_be      (fifo_be),
        .out_addr    (fifo_addr),
        .out_offset  (fifo_offset),
        .logic_reset (logic_reset)
    );

    // Ring node and registers
    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        timeout_enable;
    wire [15:0] timeout_cycles;
    wire        count_beat;
    wire        count_drop;
    wire        count_conflict;
    wire        count_full_line;
    wire        count_partial_line;

    wmb_ring_node u_ring_node (
        .ring_clk       (ring_clock),
        .ring_reset     (ring_reset),
        .core_clk       (core_clock),
        .core_reset     (logic_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_kind   (ring_in_kind),
        .ring_in_hop    (ring_in_hop),
        .ring_in_tag    (ring_in_tag),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_kind  (ring_out_kind),
        .ring_out_hop   (ring_out_hop),
        .ring_out_tag   (ring_out_tag),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    wmb_port_regs u_regs (
        .clk                (core_clock),
        .reset              (logic_reset),
        .reg_valid          (reg_valid),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .timeout_enable     (timeout_enable),
        .timeout_cycles     (timeout_cycles),
        .count_beat         (count_beat),
        .count_drop         (count_drop),
        .count_full_line    (count_full_line),
        .count_partial_line (count_partial_line),
        .count_conflict     (count_conflict)
    );

    // Lookup, merge and eviction pipeline
    wire         side_valid;
    wire         side_readout;
    wire [5:0]   side_index;
    wire         side_accept;
    wire         v_beat;
    wire         v_alloc;
    wire [5:0]   v_index;
    wire [45:0]  v_addr;
    wire         v_full;
    wire         v_absorbed;
    wire         release_valid;
    wire [5:0]   release_index;
    wire         w_beat;
    wire         w_alloc;
    wire         w_token;
    wire         w_readout;
    wire [5:0]   w_index;
    wire [45:0]  w_addr;
    wire [63:0]  w_data;
    wire [63:0]  w_mask;
    wire [7:0]   w_lanes;
    wire [63:0]  live;
    wire         read_en;
    wire [5:0]   read_index;
    wire [511:0] read_data;
    wire         evict_valid;
    wire         evict_readout;
    wire [5:0]   evict_index;
    wire [45:0]  evict_addr;
    wire [63:0]  evict_mask;
    wire         evict_full;

    wmb_lookup u_lookup (
        .clk            (core_clock),
        .rst            (logic_reset),
        .fifo_valid     (fifo_valid),
        .fifo_ready     (fifo_ready),
        .fifo_data      (fifo_data),
        .fifo_be        (fifo_be),
        .fifo_addr      (fifo_addr),
        .fifo_offset    (fifo_offset),
        .side_valid     (side_valid),
        .side_readout   (side_readout),
        .side_index     (side_index),
        .side_accept    (side_accept),
        .v_beat         (v_beat),
        .v_alloc        (v_alloc),
        .v_index        (v_index),
        .v_addr         (v_addr),
        .v_full         (v_full),
        .v_absorbed     (v_absorbed),
        .release_valid  (release_valid),
        .release_index  (release_index),
        .w_beat         (w_beat),
        .w_alloc        (w_alloc),
        .w_token        (w_token),
        .w_readout      (w_readout),
        .w_index        (w_index),
        .w_addr         (w_addr),
        .w_data         (w_data),
        .w_mask         (w_mask),
        .w_lanes        (w_lanes),
        .live           (live),
        .count_beat     (count_beat),
        .count_drop     (count_drop),
        .count_conflict (count_conflict)
    );

    wmb_merge u_merge (
        .clk           (core_clock),
        .rst           (logic_reset),
        .w_beat        (w_beat),
        .w_alloc       (w_alloc),
        .w_token       (w_token),
        .w_readout     (w_readout),
        .w_index       (w_index),
        .w_addr        (w_addr),
        .w_data        (w_data),
        .w_mask        (w_mask),
        .w_lanes       (w_lanes),
        .read_en       (read_en),
        .read_index    (read_index),
        .read_data     (read_data),
        .v_beat        (v_beat),
        .v_alloc       (v_alloc),
        .v_index       (v_index),
        .v_addr        (v_addr),
        .v_full        (v_full),
        .v_absorbed    (v_absorbed),
        .evict_valid   (evict_valid),
        .evict_readout (evict_readout),
        .evict_index   (evict_index),
        .evict_addr    (evict_addr),
        .evict_mask    (evict_mask),
        .evict_full    (evict_full)
    );

    wmb_evict u_evict (
        .clk                (core_clock),
        .rst                (logic_reset),
        .timeout_enable     (timeout_enable),
        .timeout_cycles     (timeout_cycles),
        .live               (live),
        .touch_valid        (w_beat),
        .touch_index        (w_index),
        .side_valid         (side_valid),
        .side_readout       (side_readout),
        .side_index         (side_index),
        .side_accept        (side_accept),
        .evict_valid        (evict_valid),
        .evict_readout      (evict_readout),
        .evict_index        (evict_index),
        .evict_addr         (evict_addr),
        .evict_mask         (evict_mask),
        .evict_full         (evict_full),
        .release_valid      (release_valid),
        .release_index      (release_index),
        .read_en            (read_en),
        .read_index         (read_index),
        .read_data          (read_data),
        .line_valid         (line_valid),
        .line_kind          (line_kind),
        .line_addr          (line_addr),
        .line_mask          (line_mask),
        .line_data          (line_data),
        .line_ready         (line_ready),
        .count_full_line    (count_full_line),
        .count_partial_line (count_partial_line)
    );

    // Tie off the scan outputs until the chains are stitched in the layout
    assign scan_out = 4'd0;

endmodule
