// Clock gate wrapper around the kit's integrated clock gate cell.
// The reset is ORed into the enable so that a gated register still sees its
// synchronous reset while its enable is low.
module gtpu_clock_gate (
    input  logic clk,
    input  logic rst,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    logic open;

    assign open = enable | rst;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
