// Top level of the GTP-U encapsulation engine: four slices, the session
// table and the register block. Stream ports go straight to the slices,
// whose port registers drive and take them.
module gtpu_encap (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         in0_desc_valid,
    output logic         in0_desc_ready,
    input  logic [63:0]  in0_desc_data,
    input  logic         in0_desc_start,
    input  logic         in0_desc_end,
    input  logic [4:0]   in0_desc_empty,
    input  logic         in0_pkt_valid,
    output logic         in0_pkt_ready,
    input  logic [255:0] in0_pkt_data,
    input  logic         in0_pkt_start,
    input  logic         in0_pkt_end,
    input  logic [4:0]   in0_pkt_empty,
    output logic         out0_valid,
    input  logic         out0_ready,
    output logic [255:0] out0_data,
    output logic         out0_start,
    output logic         out0_end,
    output logic [4:0]   out0_empty,
    input  logic         in1_desc_valid,
    output logic         in1_desc_ready,
    input  logic [63:0]  in1_desc_data,
    input  logic         in1_desc_start,
    input  logic         in1_desc_end,
    input  logic [4:0]   in1_desc_empty,
    input  logic         in1_pkt_valid,
    output logic         in1_pkt_ready,
    input  logic [255:0] in1_pkt_data,
    input  logic         in1_pkt_start,
    input  logic         in1_pkt_end,
    input  logic [4:0]   in1_pkt_empty,
    output logic         out1_valid,
    input  logic         out1_ready,
    output logic [255:0] out1_data,
    output logic         out1_start,
    output logic         out1_end,
    output logic [4:0]   out1_empty,
    input  logic         in2_desc_valid,
    output logic         in2_desc_ready,
    input  logic [63:0]  in2_desc_data,
    input  logic         in2_desc_start,
    input  logic         in2_desc_end,
    input  logic [4:0]   in2_desc_empty,
    input  logic         in2_pkt_valid,
    output logic         in2_pkt_ready,
    input  logic [255:0] in2_pkt_data,
    input  logic         in2_pkt_start,
    input  logic         in2_pkt_end,
    input  logic [4:0]   in2_pkt_empty,
    output logic         out2_valid,
    input  logic         out2_ready,
    output logic [255:0] out2_data,
    output logic         out2_start,
    output logic         out2_end,
    output logic [4:0]   out2_empty,
    input  logic         in3_desc_valid,
    output logic         in3_desc_ready,
    input  logic [63:0]  in3_desc_data,
    input  logic         in3_desc_start,
    input  logic         in3_desc_end,
    input  logic [4:0]   in3_desc_empty,
    input  logic         in3_pkt_valid,
    output logic         in3_pkt_ready,
    input  logic [255:0] in3_pkt_data,
    input  logic         in3_pkt_start,
    input  logic         in3_pkt_end,
    input  logic [4:0]   in3_pkt_empty,
    output logic         out3_valid,
    input  logic         out3_ready,
    output logic [255:0] out3_data,
    output logic         out3_start,
    output logic         out3_end,
    output logic [4:0]   out3_empty,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    input  logic [2:0]   apb_pprot,
    output logic         apb_pready,
    output logic [31:0]  apb_prdata,
    output logic         apb_pslverr,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    logic [3:0]       slice_rst;
    logic             lookup_rst;
    logic             regs_rst;
    logic             counters_rst;
    logic             bridge_rst;
    logic             apb_rst;

    logic [3:0]       slice_enable;

    logic [3:0]       lkup_req_valid;
    logic [3:0][12:0] lkup_req_session;
    logic [3:0]       lkup_credit;
    logic [3:0]       lkup_rsp_valid;
    logic [3:0][38:0] lkup_rsp_context;

    logic [3:0]       cfg_sel;
    logic [3:0]       cfg_write;
    logic [3:0][4:0]  cfg_addr;
    logic [3:0][31:0] cfg_wdata;
    logic [3:0][31:0] cfg_rdata;
    logic [3:0]       cfg_ack;

    logic [3:0]       stat_pkt;
    logic [3:0][16:0] stat_pkt_bytes;
    logic [3:0]       stat_drop;
    logic [3:0]       stat_len_err;
    logic [3:0]       stat_desc_err;

    logic             access_start;
    logic             access_write;
    logic [11:2]      access_address;
    logic [31:0]      access_write_data;
    logic [3:0]       access_strobe;
    logic             access_done;
    logic [31:0]      access_read_data;
    logic             access_error;

    logic             table_start;
    logic             table_write;
    logic [12:0]      table_index;
    logic [38:0]      table_write_data;
    logic             table_done;
    logic [38:0]      table_read_data;
    logic             sweep_done;

    logic             snapshot;
    logic [4:0]       counter_select;
    logic [31:0]      counter_data;

    // The top's own scan chains are stitched after synthesis
    assign scan_out[19:16] = 4'd0;

    gtpu_reset u_reset (
        .clk          (clk),
        .pclk         (pclk),
        .rst_n        (rst_n),
        .presetn      (presetn),
        .slice_rst    (slice_rst),
        .lookup_rst   (lookup_rst),
        .regs_rst     (regs_rst),
        .counters_rst (counters_rst),
        .bridge_rst   (bridge_rst),
        .apb_rst      (apb_rst)
    );

    gtpu_apb u_apb (
        .pclk              (pclk),
        .apb_rst           (apb_rst),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_pready        (apb_pready),
        .apb_prdata        (apb_prdata),
        .apb_pslverr       (apb_pslverr),
        .clk               (clk),
        .rst               (bridge_rst),
        .ready             (sweep_done),
        .access_start      (access_start),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_strobe     (access_strobe),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    gtpu_regs u_regs (
        .clk               (clk),
        .rst               (regs_rst),
        .access_start      (access_start),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_strobe     (access_strobe),
        .access_done       (access_done),
        .access_read_data  (access_read_data),
        .access_error      (access_error),
        .sweep_done        (sweep_done),
        .slice_enable      (slice_enable),
        .desc_error        (stat_desc_err),
        .table_start       (table_start),
        .table_write       (table_write),
        .table_index       (table_index),
        .table_write_data  (table_write_data),
        .table_done        (table_done),
        .table_read_data   (table_read_data),
        .snapshot          (snapshot),
        .counter_select    (counter_select),
        .counter_data      (counter_data),
        .cfg_sel           (cfg_sel),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .cfg_ack           (cfg_ack)
    );

    gtpu_lookup u_lookup (
        .clk              (clk),
        .rst              (lookup_rst),
        .req_valid        (lkup_req_valid),
        .req_session      (lkup_req_session),
        .credit           (lkup_credit),
        .rsp_valid        (lkup_rsp_valid),
        .rsp_context      (lkup_rsp_context),
        .table_start      (table_start),
        .table_write      (table_write),
        .table_index      (table_index),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .sweep_done       (sweep_done)
    );

    gtpu_counters u_counters (
        .clk            (clk),
        .rst            (counters_rst),
        .scan_en        (scan_en),
        .stat_pkt       (stat_pkt),
        .stat_pkt_bytes (stat_pkt_bytes),
        .stat_drop      (stat_drop),
        .stat_len_err   (stat_len_err),
        .snapshot       (snapshot),
        .select         (counter_select),
        .read_data      (counter_data)
    );

    gtpu_slice u_slice0 (
        .clk              (clk),
        .rst              (slice_rst[0]),
        .enable           (slice_enable[0]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .in_desc_valid    (in0_desc_valid),
        .in_desc_ready    (in0_desc_ready),
        .in_desc_data     (in0_desc_data),
        .in_desc_start    (in0_desc_start),
        .in_desc_end      (in0_desc_end),
        .in_desc_empty    (in0_desc_empty),
        .in_pkt_valid     (in0_pkt_valid),
        .in_pkt_ready     (in0_pkt_ready),
        .in_pkt_data      (in0_pkt_data),
        .in_pkt_start     (in0_pkt_start),
        .in_pkt_end       (in0_pkt_end),
        .in_pkt_empty     (in0_pkt_empty),
        .out_valid        (out0_valid),
        .out_ready        (out0_ready),
        .out_data         (out0_data),
        .out_start        (out0_start),
        .out_end          (out0_end),
        .out_empty        (out0_empty),
        .lkup_req_valid   (lkup_req_valid[0]),
        .lkup_req_session (lkup_req_session[0]),
        .lkup_credit      (lkup_credit[0]),
        .lkup_rsp_valid   (lkup_rsp_valid[0]),
        .lkup_rsp_context (lkup_rsp_context[0]),
        .cfg_sel          (cfg_sel[0]),
        .cfg_write        (cfg_write[0]),
        .cfg_addr         (cfg_addr[0]),
        .cfg_wdata        (cfg_wdata[0]),
        .cfg_rdata        (cfg_rdata[0]),
        .cfg_ack          (cfg_ack[0]),
        .stat_pkt         (stat_pkt[0]),
        .stat_pkt_bytes   (stat_pkt_bytes[0]),
        .stat_drop        (stat_drop[0]),
        .stat_len_err     (stat_len_err[0]),
        .stat_desc_err    (stat_desc_err[0])
    );

    gtpu_slice u_slice1 (
        .clk              (clk),
        .rst              (slice_rst[1]),
        .enable           (slice_enable[1]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .in_desc_valid    (in1_desc_valid),
        .in_desc_ready    (in1_desc_ready),
        .in_desc_data     (in1_desc_data),
        .in_desc_start    (in1_desc_start),
        .in_desc_end      (in1_desc_end),
        .in_desc_empty    (in1_desc_empty),
        .in_pkt_valid     (in1_pkt_valid),
        .in_pkt_ready     (in1_pkt_ready),
        .in_pkt_data      (in1_pkt_data),
        .in_pkt_start     (in1_pkt_start),
        .in_pkt_end       (in1_pkt_end),
        .in_pkt_empty     (in1_pkt_empty),
        .out_valid        (out1_valid),
        .out_ready        (out1_ready),
        .out_data         (out1_data),
        .out_start        (out1_start),
        .out_end          (out1_end),
        .out_empty        (out1_empty),
        .lkup_req_valid   (lkup_req_valid[1]),
        .lkup_req_session (lkup_req_session[1]),
        .lkup_credit      (lkup_credit[1]),
        .lkup_rsp_valid   (lkup_rsp_valid[1]),
        .lkup_rsp_context (lkup_rsp_context[1]),
        .cfg_sel          (cfg_sel[1]),
        .cfg_write        (cfg_write[1]),
        .cfg_addr         (cfg_addr[1]),
        .cfg_wdata        (cfg_wdata[1]),
        .cfg_rdata        (cfg_rdata[1]),
        .cfg_ack          (cfg_ack[1]),
        .stat_pkt         (stat_pkt[1]),
        .stat_pkt_bytes   (stat_pkt_bytes[1]),
        .stat_drop        (stat_drop[1]),
        .stat_len_err     (stat_len_err[1]),
        .stat_desc_err    (stat_desc_err[1])
    );

    gtpu_slice u_slice2 (
        .clk              (clk),
        .rst              (slice_rst[2]),
        .enable           (slice_enable[2]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .in_desc_valid    (in2_desc_valid),
        .in_desc_ready    (in2_desc_ready),
        .in_desc_data     (in2_desc_data),
        .in_desc_start    (in2_desc_start),
        .in_desc_end      (in2_desc_end),
        .in_desc_empty    (in2_desc_empty),
        .in_pkt_valid     (in2_pkt_valid),
        .in_pkt_ready     (in2_pkt_ready),
        .in_pkt_data      (in2_pkt_data),
        .in_pkt_start     (in2_pkt_start),
        .in_pkt_end       (in2_pkt_end),
        .in_pkt_empty     (in2_pkt_empty),
        .out_valid        (out2_valid),
        .out_ready        (out2_ready),
        .out_data         (out2_data),
        .out_start        (out2_start),
        .out_end          (out2_end),
        .out_empty        (out2_empty),
        .lkup_req_valid   (lkup_req_valid[2]),
        .lkup_req_session (lkup_req_session[2]),
        .lkup_credit      (lkup_credit[2]),
        .lkup_rsp_valid   (lkup_rsp_valid[2]),
        .lkup_rsp_context (lkup_rsp_context[2]),
        .cfg_sel          (cfg_sel[2]),
        .cfg_write        (cfg_write[2]),
        .cfg_addr         (cfg_addr[2]),
        .cfg_wdata        (cfg_wdata[2]),
        .cfg_rdata        (cfg_rdata[2]),
        .cfg_ack          (cfg_ack[2]),
        .stat_pkt         (stat_pkt[2]),
        .stat_pkt_bytes   (stat_pkt_bytes[2]),
        .stat_drop        (stat_drop[2]),
        .stat_len_err     (stat_len_err[2]),
        .stat_desc_err    (stat_desc_err[2])
    );

    gtpu_slice u_slice3 (
        .clk              (clk),
        .rst              (slice_rst[3]),
        .enable           (slice_enable[3]),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .in_desc_valid    (in3_desc_valid),
        .in_desc_ready    (in3_desc_ready),
        .in_desc_data     (in3_desc_data),
        .in_desc_start    (in3_desc_start),
        .in_desc_end      (in3_desc_end),
        .in_desc_empty    (in3_desc_empty),
        .in_pkt_valid     (in3_pkt_valid),
        .in_pkt_ready     (in3_pkt_ready),
        .in_pkt_data      (in3_pkt_data),
        .in_pkt_start     (in3_pkt_start),
        .in_pkt_end       (in3_pkt_end),
        .in_pkt_empty     (in3_pkt_empty),
        .out_valid        (out3_valid),
        .out_ready        (out3_ready),
        .out_data         (out3_data),
        .out_start        (out3_start),
        .out_end          (out3_end),
        .out_empty        (out3_empty),
        .lkup_req_valid   (lkup_req_valid[3]),
        .lkup_req_session (lkup_req_session[3]),
        .lkup_credit      (lkup_credit[3]),
        .lkup_rsp_valid   (lkup_rsp_valid[3]),
        .lkup_rsp_context (lkup_rsp_context[3]),
        .cfg_sel          (cfg_sel[3]),
        .cfg_write        (cfg_write[3]),
        .cfg_addr         (cfg_addr[3]),
        .cfg_wdata        (cfg_wdata[3]),
        .cfg_rdata        (cfg_rdata[3]),
        .cfg_ack          (cfg_ack[3]),
        .stat_pkt         (stat_pkt[3]),
        .stat_pkt_bytes   (stat_pkt_bytes[3]),
        .stat_drop        (stat_drop[3]),
        .stat_len_err     (stat_len_err[3]),
        .stat_desc_err    (stat_desc_err[3])
    );

endmodule
