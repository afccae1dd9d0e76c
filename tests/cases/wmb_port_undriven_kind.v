// Port whose line_kind is left undriven

module wmb_port_undriven_kind (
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
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Leave line_kind open, so the output floats
    wmb_port u_port (
        .*,
        .line_kind ()
    );

endmodule
