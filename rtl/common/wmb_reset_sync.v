// Reset synchronizer

module wmb_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    reg stage_first;
    reg stage_second;

    // Invert and synchronize
    always @(posedge clk) begin
        stage_first <= ~reset_n_in;
        stage_second <= stage_first;
    end

    assign reset_out = stage_second;

endmodule
