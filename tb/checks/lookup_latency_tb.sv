`timescale 1ns/1ps
// Session lookup latency without contention, measured at each slice's ports
module lookup_latency_tb;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    always #0.4444 clk = ~clk;
    always #5 pclk = ~pclk;

    // Ingress and egress
    logic [3:0] desc_valid = '0;
    logic [3:0] desc_ready;
    logic [63:0] desc_data [4];
    logic [3:0] pkt_ready;
    logic [3:0] out_valid;
    logic [255:0] out_data [4];
    logic [3:0] out_start;
    logic [3:0] out_end;
    logic [4:0] out_empty [4];

    // APB
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [3:0] apb_pstrb = '0;
    logic apb_pready;
    logic [31:0] apb_prdata;
    logic apb_pslverr;
    logic [19:0] scan_out;

    `include "check_apb.svh"

    gtpu_encap dut (
        .clk (clk),
        .rst_n (rst_n),
        .pclk (pclk),
        .presetn (presetn),
        .in0_desc_valid (desc_valid[0]), .in0_desc_ready (desc_ready[0]), .in0_desc_data (desc_data[0]),
        .in0_desc_start (1'b1), .in0_desc_end (1'b1), .in0_desc_empty (5'd0),
        .in1_desc_valid (desc_valid[1]), .in1_desc_ready (desc_ready[1]), .in1_desc_data (desc_data[1]),
        .in1_desc_start (1'b1), .in1_desc_end (1'b1), .in1_desc_empty (5'd0),
        .in2_desc_valid (desc_valid[2]), .in2_desc_ready (desc_ready[2]), .in2_desc_data (desc_data[2]),
        .in2_desc_start (1'b1), .in2_desc_end (1'b1), .in2_desc_empty (5'd0),
        .in3_desc_valid (desc_valid[3]), .in3_desc_ready (desc_ready[3]), .in3_desc_data (desc_data[3]),
        .in3_desc_start (1'b1), .in3_desc_end (1'b1), .in3_desc_empty (5'd0),
        .in0_pkt_valid (1'b0), .in0_pkt_ready (pkt_ready[0]), .in0_pkt_data ('0),
        .in0_pkt_start (1'b0), .in0_pkt_end (1'b0), .in0_pkt_empty (5'd0),
        .in1_pkt_valid (1'b0), .in1_pkt_ready (pkt_ready[1]), .in1_pkt_data ('0),
        .in1_pkt_start (1'b0), .in1_pkt_end (1'b0), .in1_pkt_empty (5'd0),
        .in2_pkt_valid (1'b0), .in2_pkt_ready (pkt_ready[2]), .in2_pkt_data ('0),
        .in2_pkt_start (1'b0), .in2_pkt_end (1'b0), .in2_pkt_empty (5'd0),
        .in3_pkt_valid (1'b0), .in3_pkt_ready (pkt_ready[3]), .in3_pkt_data ('0),
        .in3_pkt_start (1'b0), .in3_pkt_end (1'b0), .in3_pkt_empty (5'd0),
        .out0_valid (out_valid[0]), .out0_ready (1'b1), .out0_data (out_data[0]),
        .out0_start (out_start[0]), .out0_end (out_end[0]), .out0_empty (out_empty[0]),
        .out1_valid (out_valid[1]), .out1_ready (1'b1), .out1_data (out_data[1]),
        .out1_start (out_start[1]), .out1_end (out_end[1]), .out1_empty (out_empty[1]),
        .out2_valid (out_valid[2]), .out2_ready (1'b1), .out2_data (out_data[2]),
        .out2_start (out_start[2]), .out2_end (out_end[2]), .out2_empty (out_empty[2]),
        .out3_valid (out_valid[3]), .out3_ready (1'b1), .out3_data (out_data[3]),
        .out3_start (out_start[3]), .out3_end (out_end[3]), .out3_empty (out_empty[3]),
        .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
        .apb_paddr (apb_paddr), .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb),
        .apb_pprot (3'b000), .apb_pready (apb_pready), .apb_prdata (apb_prdata),
        .apb_pslverr (apb_pslverr),
        .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out)
    );

    // Request and response at the slice ports
    logic [3:0] request;
    logic [3:0] response;

    assign request = {dut.u_slice3.lkup_req_valid, dut.u_slice2.lkup_req_valid,
                      dut.u_slice1.lkup_req_valid, dut.u_slice0.lkup_req_valid};
    assign response = {dut.u_slice3.lkup_rsp_valid, dut.u_slice2.lkup_rsp_valid,
                       dut.u_slice1.lkup_rsp_valid, dut.u_slice0.lkup_rsp_valid};

    int cycle = 0;
    int issued [4];
    int latency [4];

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int s = 0; s < 4; s++) begin
            if (request[s] === 1'b1)
                issued[s] = cycle;
            if (response[s] === 1'b1)
                latency[s] = cycle - issued[s];
        end
    end

    initial begin
        int limit;
        int worst;

        if (!$value$plusargs("limit=%d", limit))
            limit = 10;
        for (int s = 0; s < 4; s++) begin
            latency[s] = -1;
            desc_data[s] = '0;
        end
        repeat (8) @(posedge pclk);
        presetn = 1'b1;
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        wait_ready();

        // One valid entry for each slice, on four different banks
        for (int s = 0; s < 4; s++) begin
            apb_write(12'h010, 32'(100 + s));
            apb_write(12'h014, 32'h1234_0000 + s);
            apb_write(12'h018, 32'h0000_0100);
            apb_write(12'h01C, 32'h1);
        end
        apb_write(12'h000, 32'h1);

        // One descriptor at a time, so no lookup meets another
        for (int s = 0; s < 4; s++) begin
            @(posedge clk);
            desc_data[s] <= {16'h0, 16'd20, 19'd0, 13'(100 + s)};
            desc_valid[s] <= 1'b1;
            do @(posedge clk); while (desc_ready[s] !== 1'b1);
            desc_valid[s] <= 1'b0;
            repeat (60) @(posedge clk);
        end

        worst = 0;
        for (int s = 0; s < 4; s++) begin
            $display("slice %0d lookup latency %0d cycles", s, latency[s]);
            if (latency[s] < 0)
                $fatal(1, "CHECK FAIL: slice %0d got no lookup response", s);
            if (latency[s] > worst)
                worst = latency[s];
        end
        $display("FIGURE lookup_latency_cycles %0d", worst);
        if (worst > limit)
            $fatal(1, "CHECK FAIL: lookup latency %0d cycles is over the limit of %0d", worst, limit);
        $display("CHECK PASS");
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "CHECK FAIL: watchdog");
    end

endmodule
