// Behavioural model of fakeram7_64x256, with the kit's pins
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input [5:0] addr_in,
    input we_in,
    input [255:0] wd_in,
    input clk,
    input ce_in
);

    reg [255:0] mem [0:63];

    // Read data is defined only in the cycle after a read.
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {256{1'bx}};
    end

endmodule
