// Extension chain builder.
//
// The chain word is captured in the cycle after its read, and the next cycle
// writes the packet's QFI and RQI into the PDU Session Container. We place the
// chain as two segments split in front of the container's next-type octet, so
// that a PPI octet can later be inserted there by moving the second segment.
module gtpu_ext #(
    parameter int CHAIN_BYTES = 12,
    parameter int EXT_BYTES = CHAIN_BYTES + 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   x1_valid,
    input  logic [127:0]           chain_rdata,
    input  logic [5:0]             x1_qfi,
    input  logic                   x1_rqi,
    input  logic                   x1_ppp,
    input  logic [2:0]             x1_ppi,

    output logic [7:0]             x2_first,
    output logic [1:0]             x2_units,
    output logic                   x2_present,
    output logic [15:0]            x2_sum,
    output logic [7:0]             x2_qfi_octet,
    output logic                   x2_paging,
    output logic [8*EXT_BYTES-1:0] x3_chain
);

    logic [127:0] word;
    logic         word_clk;
    logic [5:0]   qfi;
    logic         rqi;
    (* keep *) logic       ppp;
    (* keep *) logic [2:0] ppi;
    (* keep *) logic       paging;
    logic [1:0]   container;
    logic [4:0]   qfi_place;
    logic [4:0]   split;
    logic [4:0]   second_shift;
    logic [7:0]   word_byte [16];
    logic [7:0]   chain_byte [EXT_BYTES];

    // Chain capture
    gtpu_clock_gate u_gate (
        .clk       (clk),
        .rst       (rst),
        .enable    (x1_valid),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= chain_rdata;
    end

    always_ff @(posedge clk) begin
        qfi <= x1_qfi;
        rqi <= x1_rqi;
        ppp <= x1_ppp;
        ppi <= x1_ppi;
    end

    // The base revision never sets paging. The register and the move, gap and
    // sums that it steers are kept, so the first ECO only changes its input.
    always_ff @(posedge clk) begin
        paging <= 1'b0;
    end

    // Chain fields
    assign x2_first = word[103:96];
    assign x2_units = word[105:104];
    assign container = word[107:106];
    assign x2_present = word[108];
    assign x2_sum = word[127:112];
    assign x2_qfi_octet = {paging, rqi, qfi};
    assign x2_paging = paging;

    for (genvar b = 0; b < 16; b++) begin : g_word
        assign word_byte[b] = word[8*b +: 8];
    end

    // Two segments around the container's next-type octet
    assign qfi_place = {1'b0, container, 2'd2};
    assign split = qfi_place + 5'd1;
    assign second_shift = paging ? 5'd4 : 5'd0;

    always_comb begin
        for (int b = 0; b < EXT_BYTES; b++) begin
            if (b < split) begin
                chain_byte[b] = word_byte[b];
            end else if (b < split + second_shift) begin
                chain_byte[b] = 8'd0;
            end else begin
                chain_byte[b] = word_byte[(b - int'(second_shift)) % 16];
            end
            if (x2_present && b == int'(qfi_place)) begin
                chain_byte[b] = x2_qfi_octet;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < EXT_BYTES; b++) begin
            x3_chain[8*b +: 8] <= chain_byte[b];
        end
    end

endmodule
