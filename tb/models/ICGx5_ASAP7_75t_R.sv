// Simulation model of the kit's integrated clock gate: the enable is held by
// a latch that is open while the clock is low.
module ICGx5_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic held;

    always_latch begin
        if (!CLK)
            held = ENA | SE;
    end

    assign GCLK = CLK & held;

endmodule
