// Reset synchronizers for clk and pclk
module gtpu_reset (
    input  logic       clk,
    input  logic       pclk,
    input  logic       rst_n,
    input  logic       presetn,
    output logic [3:0] slice_rst,
    output logic       lookup_rst,
    output logic       regs_rst,
    output logic       counters_rst,
    output logic       bridge_rst,
    output logic       apb_rst
);

    logic core_rst;

    // Each slice gets its own synchronizer, placed beside the slice, so its
    // reset arrives two edges after rst_n falls. A shared synchronizer and a
    // pipeline across the die would add the cycles that the egress lacks.
    // The synchronizers themselves have no reset.
    for (genvar n = 0; n < 4; n++) begin : g_slice
        gtpu_sync u_slice_sync (
            .clk (clk),
            .rst (1'b0),
            .d   (~rst_n),
            .q   (slice_rst[n])
        );
    end

    // Top logic, one register stage for each unit
    gtpu_sync u_core_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (~rst_n),
        .q   (core_rst)
    );

    always_ff @(posedge clk) begin
        lookup_rst <= core_rst;
        regs_rst <= core_rst;
        counters_rst <= core_rst;
        bridge_rst <= core_rst;
    end

    // APB slave
    gtpu_sync u_apb_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (~presetn),
        .q   (apb_rst)
    );

endmodule
