// Scan shift bench

`timescale 1ns/1ps

module wmb_scan_tb;

    import wmb_scan_chains::*;

    localparam int LEAD_BITS = 96;
    localparam bit [31:0] LFSR_TAPS = 32'h8020_0003;

    logic                  scan_clk = 1'b0;
    logic [SCAN_WIDTH-1:0] scan_in = '0;
    wire  [SCAN_WIDTH-1:0] scan_out;

    wmb_scan_dut dut (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    always #5 scan_clk = ~scan_clk;

    int   longest;
    int   cycles;
    bit   stream [CHAIN_COUNT][];
    logic seen   [CHAIN_COUNT][];

    // Build one chain's input stream
    // Each chain takes its own phase, lone bits and LFSR seed, so two chains that were
    // crossed would not give each other's stream.
    task automatic build_stream(int chain);
        bit [31:0] lfsr = 32'h1d87_2b41 ^ (chain * 32'h9e37_79b9);
        stream[chain] = new[cycles];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (cycle < 32) begin
                stream[chain][cycle] = (cycle + chain) % 2;
            end else if (cycle < 64) begin
                stream[chain][cycle] = (cycle == 40 + chain % 16);
            end else if (cycle < LEAD_BITS) begin
                stream[chain][cycle] = (cycle != 72 + chain % 16);
            end else begin
                lfsr = lfsr[0] ? (lfsr >> 1) ^ LFSR_TAPS : lfsr >> 1;
                stream[chain][cycle] = lfsr[0];
            end
        end
    endtask

    // Find the shift count and polarity at which the output follows the input
    function automatic int find_delay(int chain, output bit inverted);
        for (int delay = 1; delay < cycles - 64; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit follows = 1'b1;
                for (int cycle = delay; cycle < cycles && follows; cycle++) begin
                    follows = seen[chain][cycle] === (stream[chain][cycle - delay] ^ polarity[0]);
                end
                if (follows) begin
                    inverted = polarity[0];
                    return delay;
                end
            end
        end
        return -1;
    endfunction

    initial begin
        int passed;
        int length;
        int unknown;
        int wrong;
        int delay;
        bit inverted;

        passed = 0;
        longest = 0;
        foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
        cycles = longest + 256;
        foreach (stream[chain]) begin
            build_stream(chain);
            seen[chain] = new[cycles];
        end
        $display("scan shift: %0d chains, longest %0d flip-flops, %0d shift cycles", CHAIN_COUNT, longest, cycles);

        // Shift the streams in and record what comes out
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge scan_clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                scan_in[chain] = stream[chain][cycle];
            end
            if (cycle % 500 == 499) $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
        end

        // Compare each chain's output with its input, delayed by its length
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            length = CHAIN_LENGTH[chain];
            unknown = 0;
            wrong = 0;
            for (int cycle = length; cycle < cycles; cycle++) begin
                if ($isunknown(seen[chain][cycle])) unknown++;
                else if (seen[chain][cycle] !== (stream[chain][cycle - length] ^ CHAIN_INVERTS[chain])) wrong++;
            end
            if (CHAIN_TRACED[chain] && unknown == 0 && wrong == 0) begin
                passed++;
                $display("scan shift: chain %0d, %0d flip-flops, %s, %0d bits compared, PASS", chain, length,
                         CHAIN_INVERTS[chain] ? "inverting" : "not inverting", cycles - length);
            end else begin
                delay = find_delay(chain, inverted);
                $display("scan shift: chain %0d, %0d flip-flops, %s%s, %0d unknown and %0d wrong of %0d bits, FAIL",
                         chain, length, CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
                         CHAIN_TRACED[chain] ? "" : " (not traced to its output)", unknown, wrong, cycles - length);
                if (delay > 0) begin
                    $display("scan shift: chain %0d, its stream comes out after %0d shifts, %s", chain, delay,
                             inverted ? "inverted" : "not inverted");
                end else begin
                    $display("scan shift: chain %0d, its stream comes out after no shift count", chain);
                end
            end
        end

        if (passed == CHAIN_COUNT) begin
            $display("SCAN SHIFT PASS, %0d of %0d chains", passed, CHAIN_COUNT);
        end else begin
            $display("SCAN SHIFT FAIL, %0d of %0d chains", passed, CHAIN_COUNT);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
