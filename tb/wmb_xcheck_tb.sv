// Four-state start bench

`timescale 1ns/1ps

module wmb_xcheck_tb;

    import wmb_xcheck_outputs::*;

    localparam real CORE_PERIOD = 1.176;
    localparam real CHANNEL_PERIOD = 2.5;
    localparam real RING_PERIOD = 10.0;
    localparam real RING_RESET = 60.0;
    localparam real CORE_RESET = 100.0;
    localparam int CHECKED_CYCLES = 2000;

    logic       core_clk = 1'b0;
    logic [7:0] channel_clk = '0;
    logic       ring_clk = 1'b0;
    logic       scan_clk = 1'b0;
    logic       core_rst_n = 1'b0;
    logic       channel_rst_n = 1'b0;
    logic       ring_rst_n = 1'b0;
    wire  [CONTROL_WIDTH-1:0] control;

    wmb_xcheck_dut dut (
        .core_clk      (core_clk),
        .channel_clk   (channel_clk),
        .ring_clk      (ring_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .channel_rst_n (channel_rst_n),
        .ring_rst_n    (ring_rst_n),
        .control       (control)
    );

    // Run every clock from the start, each channel at its own phase
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    always #(RING_PERIOD / 2) scan_clk = ~scan_clk;
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel_clock
        initial begin
            #(0.29 * channel);
            forever #(CHANNEL_PERIOD / 2) channel_clk[channel] = ~channel_clk[channel];
        end
    end

    bit      checking = 1'b0;
    int      cycle = 0;
    realtime first_unknown [CONTROL_COUNT];
    int      first_cycle [CONTROL_COUNT];
    int      unknown_cycles [CONTROL_COUNT];

    function automatic logic [CONTROL_WIDTH-1:0] field_mask(int index);
        return ((CONTROL_WIDTH'(1) << CONTROL_SIZE[index]) - 1) << CONTROL_LOW[index];
    endfunction

    // Note the first unknown value of each output, at any time in the window
    function automatic void look(bit count);
        for (int index = 0; index < CONTROL_COUNT; index++) begin
            if ($isunknown(control & field_mask(index))) begin
                if (first_cycle[index] < 0) begin
                    first_unknown[index] = $realtime;
                    first_cycle[index] = cycle;
                end
                if (count) unknown_cycles[index]++;
            end
        end
    endfunction

    always @(control) if (checking) look(1'b0);
    always @(negedge core_clk) if (checking) look(1'b1);

    initial begin
        int passed;

        foreach (first_cycle[index]) begin
            first_cycle[index] = -1;
            unknown_cycles[index] = 0;
        end
        $display("x check: resets low, ring_rst_n for %0.0f ns, core_rst_n and channel resets for %0.0f ns",
                 RING_RESET, CORE_RESET);

        // Hold the resets for their minimum lengths
        #(RING_RESET);
        ring_rst_n = 1'b1;
        #(CORE_RESET - RING_RESET);
        core_rst_n = 1'b1;
        channel_rst_n = 1'b1;

        // Check from the first core clock edge after the release
        @(posedge core_clk);
        $display("x check: resets released, checking %0d control outputs from %0.3f ns for %0d core cycles",
                 CONTROL_COUNT, $realtime, CHECKED_CYCLES);
        checking = 1'b1;
        look(1'b0);
        for (cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
            @(posedge core_clk);
            if (cycle % 500 == 499) $display("x check: %0d of %0d core cycles", cycle + 1, CHECKED_CYCLES);
        end
        checking = 1'b0;

        passed = 0;
        for (int index = 0; index < CONTROL_COUNT; index++) begin
            if (first_cycle[index] < 0) begin
                passed++;
                $display("x check: %s, %0d bit(s), known throughout, PASS", CONTROL_NAME[index],
                         CONTROL_SIZE[index]);
            end else begin
                $display("x check: %s, %0d bit(s), unknown from %0.3f ns (core cycle %0d) and in %0d of %0d cycles, FAIL",
                         CONTROL_NAME[index], CONTROL_SIZE[index], first_unknown[index], first_cycle[index],
                         unknown_cycles[index], CHECKED_CYCLES);
            end
        end
        if (passed == CONTROL_COUNT) begin
            $display("X CHECK PASS, %0d of %0d control outputs", passed, CONTROL_COUNT);
        end else begin
            $display("X CHECK FAIL, %0d of %0d control outputs", passed, CONTROL_COUNT);
            $error("x check failed");
        end
        $finish;
    end

endmodule
