// Length and checksum arithmetic for the header fields.
//
// The template's T, version and both partial sums are picked out of the read
// data in the cycle it arrives. The next cycle adds the lengths and folds the
// terms that do not depend on them, and the third cycle finishes the UDP
// checksum and the IPv4 header checksum. Ones'-complement sums are kept in
// carry-save form with the carry rotated into bit 0, so a further term is one
// more row of the tree.
module gtpu_fixup (
    input  logic         clk,
    input  logic         rst,

    input  logic         x1_valid,
    input  logic [511:0] tmpl_rdata,
    input  logic [15:0]  x1_length,
    input  logic [15:0]  x1_psum,
    input  logic [31:0]  x1_teid,
    input  logic         x1_ppp,
    input  logic [2:0]   x1_ppi,

    input  logic [7:0]   x2_first,
    input  logic [1:0]   x2_units,
    input  logic         x2_present,
    input  logic [15:0]  x2_sum,
    input  logic [7:0]   x2_qfi_octet,
    input  logic         x2_paging,

    output logic         x3_valid,
    output logic [5:0]   x3_t,
    output logic         x3_ipv6,
    output logic [4:0]   x3_clen,
    output logic [6:0]   x3_h,
    output logic [11:0]  x3_beats,
    output logic [11:0]  x3_pay_beats,
    output logic [4:0]   x3_tail,
    output logic [15:0]  x3_ip4_len,
    output logic [15:0]  x3_ip4_csum,
    output logic [15:0]  x3_udp_len,
    output logic [15:0]  x3_udp_csum,
    output logic [15:0]  x3_gpdu_len,
    output logic [31:0]  x3_teid,
    output logic [7:0]   x3_first,
    (* keep *) output logic x3_ppp,
    (* keep *) output logic [2:0] x3_ppi
);

    typedef logic [15:0] word_t;

    // Ones'-complement carry-save row: three words in, sum and rotated carry out
    function automatic void csa(input word_t a, input word_t b, input word_t c, output word_t s, output word_t k);
        word_t carry;
        s = a ^ b ^ c;
        carry = (a & b) | (a & c) | (b & c);
        k = {carry[14:0], carry[15]};
    endfunction

    // Ones'-complement sum of two words with end-around carry
    function automatic word_t fold(input word_t a, input word_t b);
        logic [16:0] total;
        total = {1'b0, a} + {1'b0, b};
        return total[15:0] + {15'd0, total[16]};
    endfunction

    logic [7:0]  tmpl_byte [64];
    logic [5:0]  read_t;
    word_t       read_s4;
    word_t       read_s6;

    logic        x2_valid;
    logic [5:0]  x2_t;
    logic        x2_ipv6;
    (* keep *) logic x2_spare;
    word_t       x2_s4;
    word_t       x2_s6;
    word_t       x2_length;
    word_t       x2_psum;
    logic [31:0] x2_teid;
    (* keep *) logic       x2_ppp;
    (* keep *) logic [2:0] x2_ppi;

    logic [4:0]  clen;
    word_t       base_len;
    logic [6:0]  h;
    logic [16:0] total;
    word_t       term_qfi;
    word_t       term_first;
    word_t       row1_s;
    word_t       row1_k;
    word_t       row2_s;
    word_t       row2_k;
    word_t       row3_s;
    word_t       row3_k;
    word_t       early_s;
    word_t       early_k;

    word_t       x3_s4;
    word_t       x3_s6;
    word_t       x3_early_s;
    word_t       x3_early_k;
    (* keep *) logic x3_spare;

    word_t       row4_s;
    word_t       row4_k;
    word_t       row5_s;
    word_t       row5_k;
    word_t       row6_s;
    word_t       row6_k;
    word_t       row7_s;
    word_t       row7_k;
    word_t       udp_sum;
    word_t       udp_check;
    word_t       ip4_sum;

    // Template fields, picked from the read data as it arrives
    for (genvar b = 0; b < 64; b++) begin : g_byte
        assign tmpl_byte[b] = tmpl_rdata[8*b +: 8];
    end

    assign read_t = tmpl_byte[60][5:0];

    // Only T from 40 to 60 is defined, which keeps the byte selects at 21 inputs.
    always_comb begin
        read_s4 = '0;
        read_s6 = '0;
        for (int t = 40; t <= 60; t++) begin
            if (read_t == 6'(t)) begin
                read_s4 = {tmpl_byte[t - 30], tmpl_byte[t - 29]};
                read_s6 = {tmpl_byte[t - 14], tmpl_byte[t - 13]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            x2_valid <= 1'b0;
        end else begin
            x2_valid <= x1_valid;
        end
    end

    always_ff @(posedge clk) begin
        x2_t <= read_t;
        x2_ipv6 <= tmpl_byte[61][0];
        x2_spare <= tmpl_byte[61][1];
        x2_s4 <= read_s4;
        x2_s6 <= read_s6;
        x2_length <= x1_length;
        x2_psum <= x1_psum;
        x2_teid <= x1_teid;
        x2_ppp <= x1_ppp;
        x2_ppi <= x1_ppi;
    end

    // Lengths and beat counts
    assign clen = {x2_units, 2'd0} + (x2_paging ? 5'd4 : 5'd0);
    assign base_len = x2_length + {11'd0, clen};
    assign h = {1'b0, x2_t} + {2'd0, clen};
    assign total = {1'b0, x2_length} + {10'd0, h};

    // Terms that need no length. The paging term of the first ECO rides in
    // spare bits: 0x8000 in the QFI/RQI octet, PPI << 5 below it, and the
    // length octet's 0x0100 above the next-type octet.
    assign term_qfi = x2_present ? {x2_qfi_octet, x2_paging ? {x2_ppi, 5'd0} : 8'd0} : 16'd0;
    assign term_first = {7'd0, x2_paging, x2_first};

    always_comb begin
        csa(x2_teid[31:16], x2_teid[15:0], term_first, row1_s, row1_k);
        csa(term_qfi, x2_sum, x2_psum, row2_s, row2_k);
        csa(row1_s, row1_k, row2_s, row3_s, row3_k);
        csa(row3_s, row3_k, row2_k, early_s, early_k);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            x3_valid <= 1'b0;
        end else begin
            x3_valid <= x2_valid;
        end
    end

    always_ff @(posedge clk) begin
        x3_t <= x2_t;
        x3_ipv6 <= x2_ipv6;
        x3_spare <= x2_spare;
        x3_clen <= clen;
        x3_h <= h;
        x3_beats <= total[16:5] + {11'd0, total[4:0] != 5'd0};
        x3_pay_beats <= {1'b0, x2_length[15:5]} + {11'd0, x2_length[4:0] != 5'd0};
        x3_tail <= total[4:0];
        x3_ip4_len <= base_len + 16'd40;
        x3_udp_len <= base_len + 16'd20;
        x3_gpdu_len <= base_len + 16'd4;
        x3_teid <= x2_teid;
        x3_first <= x2_first;
        x3_s4 <= x2_s4;
        x3_s6 <= x2_s6;
        x3_ppp <= x2_ppp;
        x3_ppi <= x2_ppi;
        x3_early_s <= early_s;
        x3_early_k <= early_k;
    end

    // UDP checksum: template sum, UDP length twice, G-PDU length and the early rows
    always_comb begin
        csa(x3_early_s, x3_early_k, x3_s6, row4_s, row4_k);
        csa(x3_udp_len, x3_udp_len, x3_gpdu_len, row5_s, row5_k);
        csa(row4_s, row4_k, row5_s, row6_s, row6_k);
        csa(row6_s, row6_k, row5_k, row7_s, row7_k);
    end

    assign udp_sum = fold(row7_s, row7_k);
    assign udp_check = (udp_sum == 16'hFFFF) ? 16'hFFFF : ~udp_sum;
    assign x3_udp_csum = x3_ipv6 ? udp_check : 16'd0;

    // IPv4 header checksum
    assign ip4_sum = fold(x3_s4, x3_ip4_len);
    assign x3_ip4_csum = ~ip4_sum;

endmodule
