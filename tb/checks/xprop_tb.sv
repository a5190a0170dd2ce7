`timescale 1ns/1ps
// Four-state check that no control output is unknown once the resets have acted,
// with every egress ready held low
module xprop_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    always #0.4444 clk = ~clk;
    always #5 pclk = ~pclk;

    logic [3:0] desc_ready;
    logic [3:0] pkt_ready;
    logic [3:0] out_valid;
    logic [3:0] out_start;
    logic [3:0] out_end;
    logic [4:0] out_empty [4];
    logic [255:0] out_data [4];
    logic apb_pready;
    logic [31:0] apb_prdata;
    logic apb_pslverr;
    logic [19:0] scan_out;

    gtpu_encap dut (
        .clk (clk),
        .rst_n (rst_n),
        .pclk (pclk),
        .presetn (presetn),
        .in0_desc_valid (1'b0), .in0_desc_ready (desc_ready[0]), .in0_desc_data ('0),
        .in0_desc_start (1'b0), .in0_desc_end (1'b0), .in0_desc_empty (5'd0),
        .in1_desc_valid (1'b0), .in1_desc_ready (desc_ready[1]), .in1_desc_data ('0),
        .in1_desc_start (1'b0), .in1_desc_end (1'b0), .in1_desc_empty (5'd0),
        .in2_desc_valid (1'b0), .in2_desc_ready (desc_ready[2]), .in2_desc_data ('0),
        .in2_desc_start (1'b0), .in2_desc_end (1'b0), .in2_desc_empty (5'd0),
        .in3_desc_valid (1'b0), .in3_desc_ready (desc_ready[3]), .in3_desc_data ('0),
        .in3_desc_start (1'b0), .in3_desc_end (1'b0), .in3_desc_empty (5'd0),
        .in0_pkt_valid (1'b0), .in0_pkt_ready (pkt_ready[0]), .in0_pkt_data ('0),
        .in0_pkt_start (1'b0), .in0_pkt_end (1'b0), .in0_pkt_empty (5'd0),
        .in1_pkt_valid (1'b0), .in1_pkt_ready (pkt_ready[1]), .in1_pkt_data ('0),
        .in1_pkt_start (1'b0), .in1_pkt_end (1'b0), .in1_pkt_empty (5'd0),
        .in2_pkt_valid (1'b0), .in2_pkt_ready (pkt_ready[2]), .in2_pkt_data ('0),
        .in2_pkt_start (1'b0), .in2_pkt_end (1'b0), .in2_pkt_empty (5'd0),
        .in3_pkt_valid (1'b0), .in3_pkt_ready (pkt_ready[3]), .in3_pkt_data ('0),
        .in3_pkt_start (1'b0), .in3_pkt_end (1'b0), .in3_pkt_empty (5'd0),
        .out0_valid (out_valid[0]), .out0_ready (1'b0), .out0_data (out_data[0]),
        .out0_start (out_start[0]), .out0_end (out_end[0]), .out0_empty (out_empty[0]),
        .out1_valid (out_valid[1]), .out1_ready (1'b0), .out1_data (out_data[1]),
        .out1_start (out_start[1]), .out1_end (out_end[1]), .out1_empty (out_empty[1]),
        .out2_valid (out_valid[2]), .out2_ready (1'b0), .out2_data (out_data[2]),
        .out2_start (out_start[2]), .out2_end (out_end[2]), .out2_empty (out_empty[2]),
        .out3_valid (out_valid[3]), .out3_ready (1'b0), .out3_data (out_data[3]),
        .out3_start (out_start[3]), .out3_end (out_end[3]), .out3_empty (out_empty[3]),
        .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0),
        .apb_paddr (12'h0), .apb_pwdata (32'h0), .apb_pstrb (4'h0),
        .apb_pprot (3'b000), .apb_pready (apb_pready), .apb_prdata (apb_prdata),
        .apb_pslverr (apb_pslverr),
        .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out)
    );

    // Control outputs
    logic [16:0] control;

    assign control = {desc_ready, pkt_ready, out_valid, out_start & out_valid, apb_pready};

    int unknown = 0;
    int checked = 0;

    task automatic sample(input string when);
        checked++;
        if ($isunknown(control) || (out_valid !== 4'h0)) begin
            unknown++;
            $display("%s: control outputs %b", when, control);
        end
    endtask

    initial begin
        // Leaving the resets out is the bad input that this check must catch.
        if ($test$plusargs("skip_reset")) begin
            presetn = 1'b1;
            rst_n = 1'b1;
        end
        repeat (16) @(posedge clk);
        repeat (4) @(posedge pclk);
        sample("end of reset");
        presetn = 1'b1;
        rst_n = 1'b1;
        repeat (200) begin
            @(negedge clk);
            sample("after reset");
        end
        repeat (20) begin
            @(negedge pclk);
            sample("after reset, pclk");
        end
        $display("FIGURE xprop_unknown_samples %0d of %0d", unknown, checked);
        if (unknown != 0)
            $fatal(1, "CHECK FAIL: control outputs unknown or valid after reset");
        $display("CHECK PASS");
        $finish;
    end

endmodule
