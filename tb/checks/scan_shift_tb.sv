`timescale 1ns/1ps
// Scan shift through every chain of a gate-level netlist
module scan_shift_tb;

    `include "chains.svh"

    localparam int EXTRA = 256;
    localparam int MAX_LENGTH = max_length();
    localparam int CYCLES = MAX_LENGTH + EXTRA;

    function automatic int max_length();
        int longest = 0;
        foreach (LENGTH[chain])
            if (LENGTH[chain] > longest)
                longest = LENGTH[chain];
        return longest;
    endfunction

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    // Shift clock, 10 ns in both clock domains
    always #5 clk = ~clk;

    `SCAN_TOP dut (
        .clk(clk),
`ifdef SCAN_PCLK
        .pclk(clk),
`endif
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Pattern
    // The first bits of every chain are a fixed 0011 run, the rest random.
    logic pattern [CHAINS][CYCLES];
    int errors [CHAINS];
    int checked [CHAINS];
    int failed;

    initial begin
        foreach (pattern[chain, cycle])
            pattern[chain][cycle] = cycle < 8 ? cycle[1] : 1'($urandom);

        // Shift
        // scan_in changes on the falling edge; the bit taken at edge k must
        // leave scan_out after edge k + LENGTH - 1.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern[chain][cycle];
            @(posedge clk);
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int first = cycle - LENGTH[chain] + 1;
                if (!TRACED[chain] || first < 0)
                    continue;
                checked[chain]++;
                if (scan_out[chain] !== (pattern[chain][first] ^ INVERT[chain])) begin
                    if (errors[chain] < 4)
                        $display("chain %0d: cycle %0d gives %b, expected %b", chain, cycle,
                                 scan_out[chain], pattern[chain][first] ^ INVERT[chain]);
                    errors[chain]++;
                end
            end
        end

        // Results
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit pass = TRACED[chain] && errors[chain] == 0 && checked[chain] >= EXTRA;
            $display("chain %0d: length %0d, %0s, %0d bits checked, %0d wrong: %s", chain, LENGTH[chain],
                     INVERT[chain] ? "inverting" : "not inverting", checked[chain], errors[chain],
                     pass ? "PASS" : "FAIL");
            $display("FIGURE chain%0d_length %0d", chain, LENGTH[chain]);
            $display("FIGURE chain%0d_errors %0d", chain, TRACED[chain] ? errors[chain] : -1);
            if (!pass)
                failed++;
        end
        $display("FIGURE scan_flops %0d", FLOPS);
        $display("FIGURE scan_flops_on_chains %0d", CHAINED);
        if (CHAINED != FLOPS) begin
            $display("%0d of %0d scan flops are not on a chain", FLOPS - CHAINED, FLOPS);
            failed++;
        end
        $display("FIGURE registers_without_scan %0d", PLAIN);
        if (PLAIN) begin
            $display("%0d registers are not scan flops", PLAIN);
            failed++;
        end
        if (failed)
            $error("CHECK FAIL");
        else
            $display("CHECK PASS");
        $finish;
    end

endmodule
