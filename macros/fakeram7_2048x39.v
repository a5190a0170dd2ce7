// Behavioural model of fakeram7_2048x39, with the kit's pins
module fakeram7_2048x39 (
    output reg [38:0] rd_out,
    input [10:0] addr_in,
    input we_in,
    input [38:0] wd_in,
    input clk,
    input ce_in
);

    reg [38:0] mem [0:2047];

    // Read data is defined only in the cycle after a read.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {39{1'bx}};
    end

endmodule
