// Clock multiplexer

module wmb_clock_mux (
    input  wire clk_functional,
    input  wire clk_scan,
    input  wire select_scan,
    output wire clk_out
);

    wire select_functional;

    // Build the selection from kit cells, so that synthesis cannot merge it with other logic
    // and case analysis on the select leaves only one clock arc live
    INVx2_ASAP7_75t_L u_select_inverter (
        .A (select_scan),
        .Y (select_functional)
    );

    AO22x2_ASAP7_75t_L u_select (
        .A1 (clk_functional),
        .A2 (select_functional),
        .B1 (clk_scan),
        .B2 (select_scan),
        .Y  (clk_out)
    );

endmodule
