// One slice of the encapsulation engine: intake, chain builder, crossbar,
// field arithmetic, aligner, configuration port and the seven macros.
module gtpu_slice #(
    parameter int CHAIN_BYTES = 12
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         enable,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic         in_desc_valid,
    output logic         in_desc_ready,
    input  logic [63:0]  in_desc_data,
    input  logic         in_desc_start,
    input  logic         in_desc_end,
    input  logic [4:0]   in_desc_empty,

    input  logic         in_pkt_valid,
    output logic         in_pkt_ready,
    input  logic [255:0] in_pkt_data,
    input  logic         in_pkt_start,
    input  logic         in_pkt_end,
    input  logic [4:0]   in_pkt_empty,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [255:0] out_data,
    output logic         out_start,
    output logic         out_end,
    output logic [4:0]   out_empty,

    output logic         lkup_req_valid,
    output logic [12:0]  lkup_req_session,
    input  logic         lkup_credit,
    input  logic         lkup_rsp_valid,
    input  logic [38:0]  lkup_rsp_context,

    input  logic         cfg_sel,
    input  logic         cfg_write,
    input  logic [4:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_ack,

    output logic         stat_pkt,
    output logic [16:0]  stat_pkt_bytes,
    output logic         stat_drop,
    output logic         stat_len_err,
    output logic         stat_desc_err
);

    localparam int EXT_BYTES = CHAIN_BYTES + 4;

    // Intake to the template read
    logic        slot_free;
    logic        reader_space;
    logic        pop;
    logic        pop_read;
    logic        pop_drop;
    logic [15:0] pop_length;
    logic [5:0]  tmpl_index;
    logic [7:0]  chain_index;
    logic [3:0]  outstanding;
    logic        x1_valid;
    logic [31:0] x1_teid;
    logic [5:0]  x1_qfi;
    logic        x1_rqi;
    logic        x1_ppp;
    logic [2:0]  x1_ppi;
    logic [15:0] x1_length;
    logic [15:0] x1_psum;

    // Memories
    logic         tmpl_ce;
    logic         tmpl_we;
    logic [5:0]   tmpl_addr;
    logic [511:0] tmpl_wdata;
    logic [511:0] tmpl_rdata;
    logic         chain_ce;
    logic         chain_we;
    logic [7:0]   chain_addr;
    logic [127:0] chain_wdata;
    logic [127:0] chain_rdata;
    logic         fifo_read;
    logic [5:0]   fifo_read_addr;
    logic [255:0] fifo_read_data;
    logic         fifo_write;
    logic [5:0]   fifo_write_addr;
    logic [255:0] fifo_write_data;

    // Chain and field arithmetic
    logic [7:0]             x2_first;
    logic [1:0]             x2_units;
    logic                   x2_present;
    logic [15:0]            x2_sum;
    logic [7:0]             x2_qfi_octet;
    logic                   x2_paging;
    logic [8*EXT_BYTES-1:0] x3_chain;
    logic                   x3_valid;
    logic [5:0]             x3_t;
    logic                   x3_ipv6;
    logic [4:0]             x3_clen;
    logic [6:0]             x3_h;
    logic [11:0]            x3_beats;
    logic [11:0]            x3_pay_beats;
    logic [4:0]             x3_tail;
    logic [15:0]            x3_ip4_len;
    logic [15:0]            x3_ip4_csum;
    logic [15:0]            x3_udp_len;
    logic [15:0]            x3_udp_csum;
    logic [15:0]            x3_gpdu_len;
    logic [31:0]            x3_teid;
    logic [7:0]             x3_first;
    logic                   x3_ppp;
    logic [2:0]             x3_ppi;

    // Crossbar to aligner
    logic         adv;
    logic         beat_valid;
    logic         beat_start;
    logic         beat_end;
    logic [4:0]   beat_empty;
    logic [255:0] beat_header;
    logic [31:0]  beat_hdr_mask;
    logic [31:0]  beat_pay_mask;
    logic [15:0]  beat_coarse;
    logic [31:0]  beat_fine;
    logic         beat_pop;

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // Local reset
    // The units see the reset one cycle after the port, and the ingress readys
    // fall in that same cycle, so no beat is taken by logic in reset.
    logic reset_local;
    logic ingress_enable;

    always_ff @(posedge clk) begin
        reset_local <= rst;
    end

    assign ingress_enable = enable & ~rst;

    gtpu_intake u_intake (
        .clk              (clk),
        .rst              (reset_local),
        .enable           (ingress_enable),
        .scan_en          (scan_en),
        .in_desc_valid    (in_desc_valid),
        .in_desc_ready    (in_desc_ready),
        .in_desc_data     (in_desc_data),
        .in_desc_start    (in_desc_start),
        .in_desc_end      (in_desc_end),
        .in_desc_empty    (in_desc_empty),
        .lkup_req_valid   (lkup_req_valid),
        .lkup_req_session (lkup_req_session),
        .lkup_credit      (lkup_credit),
        .lkup_rsp_valid   (lkup_rsp_valid),
        .lkup_rsp_context (lkup_rsp_context),
        .slot_free        (slot_free),
        .reader_space     (reader_space),
        .pop              (pop),
        .pop_read         (pop_read),
        .pop_drop         (pop_drop),
        .pop_length       (pop_length),
        .tmpl_index       (tmpl_index),
        .chain_index      (chain_index),
        .outstanding      (outstanding),
        .x1_valid         (x1_valid),
        .x1_teid          (x1_teid),
        .x1_qfi           (x1_qfi),
        .x1_rqi           (x1_rqi),
        .x1_ppp           (x1_ppp),
        .x1_ppi           (x1_ppi),
        .x1_length        (x1_length),
        .x1_psum          (x1_psum),
        .stat_desc_err    (stat_desc_err),
        .stat_drop        (stat_drop)
    );

    gtpu_cfg u_cfg (
        .clk            (clk),
        .rst            (reset_local),
        .scan_en        (scan_en),
        .cfg_sel        (cfg_sel),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .cfg_ack        (cfg_ack),
        .dp_read        (pop_read),
        .dp_tmpl_index  (tmpl_index),
        .dp_chain_index (chain_index),
        .outstanding    (outstanding),
        .pop            (pop),
        .tmpl_ce        (tmpl_ce),
        .tmpl_we        (tmpl_we),
        .tmpl_addr      (tmpl_addr),
        .tmpl_wdata     (tmpl_wdata),
        .tmpl_rdata     (tmpl_rdata),
        .chain_ce       (chain_ce),
        .chain_we       (chain_we),
        .chain_addr     (chain_addr),
        .chain_wdata    (chain_wdata),
        .chain_rdata    (chain_rdata)
    );

    // Template halves: bytes 0-31 and 32-63 at the same address
    gtpu_tmpl_ram u_tmpl_lo (
        .clk   (clk),
        .ce    (tmpl_ce),
        .we    (tmpl_we),
        .addr  (tmpl_addr),
        .wdata (tmpl_wdata[255:0]),
        .rdata (tmpl_rdata[255:0])
    );

    gtpu_tmpl_ram u_tmpl_hi (
        .clk   (clk),
        .ce    (tmpl_ce),
        .we    (tmpl_we),
        .addr  (tmpl_addr),
        .wdata (tmpl_wdata[511:256]),
        .rdata (tmpl_rdata[511:256])
    );

    gtpu_chain_ram u_chain (
        .clk   (clk),
        .ce    (chain_ce),
        .we    (chain_we),
        .addr  (chain_addr),
        .wdata (chain_wdata),
        .rdata (chain_rdata)
    );

    gtpu_ext #(
        .CHAIN_BYTES (CHAIN_BYTES)
    ) u_ext (
        .clk          (clk),
        .rst          (reset_local),
        .scan_en      (scan_en),
        .x1_valid     (x1_valid),
        .chain_rdata  (chain_rdata),
        .x1_qfi       (x1_qfi),
        .x1_rqi       (x1_rqi),
        .x1_ppp       (x1_ppp),
        .x1_ppi       (x1_ppi),
        .x2_first     (x2_first),
        .x2_units     (x2_units),
        .x2_present   (x2_present),
        .x2_sum       (x2_sum),
        .x2_qfi_octet (x2_qfi_octet),
        .x2_paging    (x2_paging),
        .x3_chain     (x3_chain)
    );

    gtpu_fixup u_fixup (
        .clk          (clk),
        .rst          (reset_local),
        .x1_valid     (x1_valid),
        .tmpl_rdata   (tmpl_rdata),
        .x1_length    (x1_length),
        .x1_psum      (x1_psum),
        .x1_teid      (x1_teid),
        .x1_ppp       (x1_ppp),
        .x1_ppi       (x1_ppi),
        .x2_first     (x2_first),
        .x2_units     (x2_units),
        .x2_present   (x2_present),
        .x2_sum       (x2_sum),
        .x2_qfi_octet (x2_qfi_octet),
        .x2_paging    (x2_paging),
        .x3_valid     (x3_valid),
        .x3_t         (x3_t),
        .x3_ipv6      (x3_ipv6),
        .x3_clen      (x3_clen),
        .x3_h         (x3_h),
        .x3_beats     (x3_beats),
        .x3_pay_beats (x3_pay_beats),
        .x3_tail      (x3_tail),
        .x3_ip4_len   (x3_ip4_len),
        .x3_ip4_csum  (x3_ip4_csum),
        .x3_udp_len   (x3_udp_len),
        .x3_udp_csum  (x3_udp_csum),
        .x3_gpdu_len  (x3_gpdu_len),
        .x3_teid      (x3_teid),
        .x3_first     (x3_first),
        .x3_ppp       (x3_ppp),
        .x3_ppi       (x3_ppi)
    );

    gtpu_xbar #(
        .CHAIN_BYTES (CHAIN_BYTES)
    ) u_xbar (
        .clk           (clk),
        .rst           (reset_local),
        .scan_en       (scan_en),
        .alloc         (pop_read),
        .slot_free     (slot_free),
        .tmpl_rdata    (tmpl_rdata),
        .x3_valid      (x3_valid),
        .x3_t          (x3_t),
        .x3_ipv6       (x3_ipv6),
        .x3_clen       (x3_clen),
        .x3_h          (x3_h),
        .x3_beats      (x3_beats),
        .x3_pay_beats  (x3_pay_beats),
        .x3_tail       (x3_tail),
        .x3_ip4_len    (x3_ip4_len),
        .x3_ip4_csum   (x3_ip4_csum),
        .x3_udp_len    (x3_udp_len),
        .x3_udp_csum   (x3_udp_csum),
        .x3_gpdu_len   (x3_gpdu_len),
        .x3_teid       (x3_teid),
        .x3_first      (x3_first),
        .x3_ppp        (x3_ppp),
        .x3_ppi        (x3_ppi),
        .x3_chain      (x3_chain),
        .adv           (adv),
        .beat_valid    (beat_valid),
        .beat_start    (beat_start),
        .beat_end      (beat_end),
        .beat_empty    (beat_empty),
        .beat_header   (beat_header),
        .beat_hdr_mask (beat_hdr_mask),
        .beat_pay_mask (beat_pay_mask),
        .beat_coarse   (beat_coarse),
        .beat_fine     (beat_fine),
        .beat_pop      (beat_pop)
    );

    gtpu_align u_align (
        .clk             (clk),
        .rst             (reset_local),
        .enable          (ingress_enable),
        .in_pkt_valid    (in_pkt_valid),
        .in_pkt_ready    (in_pkt_ready),
        .in_pkt_data     (in_pkt_data),
        .in_pkt_start    (in_pkt_start),
        .in_pkt_end      (in_pkt_end),
        .in_pkt_empty    (in_pkt_empty),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_start       (out_start),
        .out_end         (out_end),
        .out_empty       (out_empty),
        .pop             (pop),
        .pop_drop        (pop_drop),
        .pop_length      (pop_length),
        .reader_space    (reader_space),
        .beat_valid      (beat_valid),
        .beat_start      (beat_start),
        .beat_end        (beat_end),
        .beat_empty      (beat_empty),
        .beat_header     (beat_header),
        .beat_hdr_mask   (beat_hdr_mask),
        .beat_pay_mask   (beat_pay_mask),
        .beat_coarse     (beat_coarse),
        .beat_fine       (beat_fine),
        .beat_pop        (beat_pop),
        .adv             (adv),
        .fifo_read       (fifo_read),
        .fifo_read_addr  (fifo_read_addr),
        .fifo_read_data  (fifo_read_data),
        .fifo_write      (fifo_write),
        .fifo_write_addr (fifo_write_addr),
        .fifo_write_data (fifo_write_data),
        .stat_pkt        (stat_pkt),
        .stat_pkt_bytes  (stat_pkt_bytes),
        .stat_len_err    (stat_len_err)
    );

    // Payload FIFO, four 64-bit quarters side by side
    gtpu_fifo_ram u_fifo0 (
        .clk        (clk),
        .read       (fifo_read),
        .read_addr  (fifo_read_addr),
        .read_data  (fifo_read_data[63:0]),
        .write      (fifo_write),
        .write_addr (fifo_write_addr),
        .write_data (fifo_write_data[63:0])
    );

    gtpu_fifo_ram u_fifo1 (
        .clk        (clk),
        .read       (fifo_read),
        .read_addr  (fifo_read_addr),
        .read_data  (fifo_read_data[127:64]),
        .write      (fifo_write),
        .write_addr (fifo_write_addr),
        .write_data (fifo_write_data[127:64])
    );

    gtpu_fifo_ram u_fifo2 (
        .clk        (clk),
        .read       (fifo_read),
        .read_addr  (fifo_read_addr),
        .read_data  (fifo_read_data[191:128]),
        .write      (fifo_write),
        .write_addr (fifo_write_addr),
        .write_data (fifo_write_data[191:128])
    );

    gtpu_fifo_ram u_fifo3 (
        .clk        (clk),
        .read       (fifo_read),
        .read_addr  (fifo_read_addr),
        .read_data  (fifo_read_data[255:192]),
        .write      (fifo_write),
        .write_addr (fifo_write_addr),
        .write_data (fifo_write_data[255:192])
    );

endmodule
