// Clock multiplexer

module wmb_clock_mux (
    input  wire clk_functional,
    input  wire clk_scan,
    input  wire select_scan,
    output wire clk_out
);

    assign clk_out = select_scan ? clk_scan : clk_functional;

endmodule
