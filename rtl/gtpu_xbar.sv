// Header crossbar and egress beat sequencer.
//
// Each packet owns one of three template slots from its template read until
// its last header beat has been decoded. A slot holds the template bytes and,
// two cycles later, the computed fields and the chain. The sequencer walks the
// packets' beats in order and decodes every beat's lane selects one cycle
// ahead, registered one-hot. The crossbar then places the 32 field and chain
// bytes by the rotation T mod 32, since every written field sits at a fixed
// distance from the end of the template. The beat leaves with its header lanes,
// payload lanes and rotation for the aligner.
module gtpu_xbar #(
    parameter int CHAIN_BYTES = 12,
    parameter int EXT_BYTES = CHAIN_BYTES + 4
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,

    input  logic                   alloc,
    output logic                   slot_free,
    input  logic [511:0]           tmpl_rdata,

    input  logic                   x3_valid,
    input  logic [5:0]             x3_t,
    input  logic                   x3_ipv6,
    input  logic [4:0]             x3_clen,
    input  logic [6:0]             x3_h,
    input  logic [11:0]            x3_beats,
    input  logic [11:0]            x3_pay_beats,
    input  logic [4:0]             x3_tail,
    input  logic [15:0]            x3_ip4_len,
    input  logic [15:0]            x3_ip4_csum,
    input  logic [15:0]            x3_udp_len,
    input  logic [15:0]            x3_udp_csum,
    input  logic [15:0]            x3_gpdu_len,
    input  logic [31:0]            x3_teid,
    input  logic [7:0]             x3_first,
    input  logic                   x3_ppp,
    input  logic [2:0]             x3_ppi,
    input  logic [8*EXT_BYTES-1:0] x3_chain,

    input  logic                   adv,
    output logic                   beat_valid,
    output logic                   beat_start,
    output logic                   beat_end,
    output logic [4:0]             beat_empty,
    output logic [255:0]           beat_header,
    output logic [31:0]            beat_hdr_mask,
    output logic [31:0]            beat_pay_mask,
    output logic [15:0]            beat_coarse,
    output logic [31:0]            beat_fine,
    output logic                   beat_pop
);

    localparam int SLOTS = 3;

    // Slot storage
    logic [479:0]           slot_tmpl [SLOTS];
    logic [5:0]             slot_t [SLOTS];
    logic                   slot_ipv6 [SLOTS];
    logic [4:0]             slot_clen [SLOTS];
    logic [6:0]             slot_h [SLOTS];
    logic [11:0]            slot_beats [SLOTS];
    logic [11:0]            slot_pay_beats [SLOTS];
    logic [4:0]             slot_tail [SLOTS];
    logic [15:0]            slot_ip4_len [SLOTS];
    logic [15:0]            slot_ip4_csum [SLOTS];
    logic [15:0]            slot_udp_len [SLOTS];
    logic [15:0]            slot_udp_csum [SLOTS];
    logic [15:0]            slot_gpdu_len [SLOTS];
    logic [31:0]            slot_teid [SLOTS];
    logic [7:0]             slot_first [SLOTS];
    logic [8*EXT_BYTES-1:0] slot_chain [SLOTS];
    logic                   slot_ppp [SLOTS];
    logic [2:0]             slot_ppi [SLOTS];

    logic [SLOTS-1:0] busy;
    logic [SLOTS-1:0] ready;
    logic [1:0]       alloc_ptr;
    logic [1:0]       load_ptr;
    logic             x1_alloc;
    logic [1:0]       x1_slot;
    logic [1:0]       x2_slot;
    logic [1:0]       x3_slot;

    // Sequencer state
    logic        e0_active;
    logic [1:0]  e0_slot;
    logic [2:0]  e0_pick;
    logic [1:0]  e0_beat;
    logic [11:0] e0_left;
    logic [11:0] e0_pops;
    logic        e0_first;
    logic [4:0]  e0_rot;
    logic [1:0]  e0_hb;
    logic [4:0]  e0_tail;
    logic [4:0]  e0_t;
    logic [6:0]  e0_window;
    logic        e0_ipv6;
    logic [4:0]  e0_clen;

    logic        emit;
    logic        load;
    logic        last;
    logic        is_header;
    logic        release_slot;
    logic [1:0]  header_beats;

    // Beat decode
    logic [31:0]  hdr_mask;
    logic [31:0]  tail_mask;
    logic [31:0]  pay_mask;
    logic [127:0] pattern;
    logic [6:0]   window;
    logic [127:0] shifted;
    logic [479:0] pick_tmpl;
    logic [255:0] src;
    logic [255:0] tmpl_half;

    // Crossbar stage
    logic         e1_valid;
    logic [255:0] e1_tmpl;
    logic [255:0] e1_src;
    logic [31:0]  e1_use_src;
    logic [15:0]  e1_xcoarse;
    logic [31:0]  e1_xfine;
    logic         e1_clk;
    logic [255:0] coarse;
    logic [255:0] xbar;

    function automatic logic [31:0] thermometer(input logic [4:0] count);
        logic [31:0] mask;
        for (int j = 0; j < 32; j++) begin
            mask[j] = j < count;
        end
        return mask;
    endfunction

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    // Slot allocation, in ring order
    assign slot_free = ~busy[alloc_ptr] | (release_slot && e0_slot == alloc_ptr);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= '0;
            ready <= '0;
            alloc_ptr <= '0;
            load_ptr <= '0;
            x1_alloc <= 1'b0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (alloc && alloc_ptr == 2'(s)) begin
                    busy[s] <= 1'b1;
                end else if (release_slot && e0_slot == 2'(s)) begin
                    busy[s] <= 1'b0;
                end
                if (x3_valid && x3_slot == 2'(s)) begin
                    ready[s] <= 1'b1;
                end else if (load && load_ptr == 2'(s)) begin
                    ready[s] <= 1'b0;
                end
            end
            if (alloc) begin
                alloc_ptr <= next_slot(alloc_ptr);
            end
            if (load) begin
                load_ptr <= next_slot(load_ptr);
            end
            x1_alloc <= alloc;
        end
    end

    always_ff @(posedge clk) begin
        x1_slot <= alloc_ptr;
        x2_slot <= x1_slot;
        x3_slot <= x2_slot;
    end

    // Slot writes: template in the cycle after its read, fields two cycles later
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic tmpl_clk;
        logic field_clk;
        logic [479:0] tmpl;
        logic [5:0] t;
        logic ipv6;
        logic [4:0] clen;
        logic [6:0] h;
        logic [11:0] beats;
        logic [11:0] pay_beats;
        logic [4:0] tail;
        logic [15:0] ip4_len;
        logic [15:0] ip4_csum;
        logic [15:0] udp_len;
        logic [15:0] udp_csum;
        logic [15:0] gpdu_len;
        logic [31:0] teid;
        logic [7:0] first;
        logic [8*EXT_BYTES-1:0] chain;
        (* keep *) logic ppp;
        (* keep *) logic [2:0] ppi;

        gtpu_clock_gate u_tmpl_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (x1_alloc && x1_slot == s),
            .scan_en   (scan_en),
            .gated_clk (tmpl_clk)
        );

        gtpu_clock_gate u_field_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (x3_valid && x3_slot == 2'(s)),
            .scan_en   (scan_en),
            .gated_clk (field_clk)
        );

        always_ff @(posedge tmpl_clk) begin
            tmpl <= tmpl_rdata[479:0];
        end

        always_ff @(posedge field_clk) begin
            t <= x3_t;
            ipv6 <= x3_ipv6;
            clen <= x3_clen;
            h <= x3_h;
            beats <= x3_beats;
            pay_beats <= x3_pay_beats;
            tail <= x3_tail;
            ip4_len <= x3_ip4_len;
            ip4_csum <= x3_ip4_csum;
            udp_len <= x3_udp_len;
            udp_csum <= x3_udp_csum;
            gpdu_len <= x3_gpdu_len;
            teid <= x3_teid;
            first <= x3_first;
            chain <= x3_chain;
            ppp <= x3_ppp;
            ppi <= x3_ppi;
        end

        assign slot_tmpl[s] = tmpl;
        assign slot_t[s] = t;
        assign slot_ipv6[s] = ipv6;
        assign slot_clen[s] = clen;
        assign slot_h[s] = h;
        assign slot_beats[s] = beats;
        assign slot_pay_beats[s] = pay_beats;
        assign slot_tail[s] = tail;
        assign slot_ip4_len[s] = ip4_len;
        assign slot_ip4_csum[s] = ip4_csum;
        assign slot_udp_len[s] = udp_len;
        assign slot_udp_csum[s] = udp_csum;
        assign slot_gpdu_len[s] = gpdu_len;
        assign slot_teid[s] = teid;
        assign slot_first[s] = first;
        assign slot_chain[s] = chain;
        assign slot_ppp[s] = ppp;
        assign slot_ppi[s] = ppi;
    end

    // Sequencer
    assign emit = adv & e0_active;
    assign last = e0_left == 12'd0;
    assign header_beats = e0_hb + {1'b0, e0_rot != 5'd0};
    assign is_header = e0_beat < header_beats;
    assign release_slot = emit && (e0_beat == header_beats - 2'd1);
    assign load = ready[load_ptr] & (~e0_active | (emit & last));

    always_ff @(posedge clk) begin
        if (rst) begin
            e0_active <= 1'b0;
            e0_slot <= '0;
            e0_pick <= '0;
            e0_beat <= '0;
            e0_left <= '0;
            e0_pops <= '0;
            e0_first <= 1'b0;
            e0_rot <= '0;
            e0_hb <= '0;
            e0_tail <= '0;
        end else if (load) begin
            e0_active <= 1'b1;
            e0_slot <= load_ptr;
            e0_pick <= 3'b001 << load_ptr;
            e0_beat <= '0;
            e0_left <= slot_beats[load_ptr] - 12'd1;
            e0_pops <= slot_pay_beats[load_ptr];
            e0_first <= 1'b1;
            e0_rot <= slot_h[load_ptr][4:0];
            e0_hb <= slot_h[load_ptr][6:5];
            e0_tail <= slot_tail[load_ptr];
        end else if (emit) begin
            e0_active <= ~last;
            e0_beat <= (e0_beat == 2'd3) ? 2'd3 : e0_beat + 2'd1;
            e0_left <= e0_left - 12'd1;
            e0_pops <= e0_pops - {11'd0, e0_pops != 12'd0 && e0_beat >= e0_hb};
            e0_first <= 1'b0;
        end
    end

    // Header geometry of the packet, copied at load to keep the slot selects
    // off the decode paths
    always_ff @(posedge clk) begin
        if (load) begin
            e0_t <= slot_t[load_ptr][4:0];
            e0_window <= 7'd64 - {1'b0, slot_t[load_ptr]};
            e0_ipv6 <= slot_ipv6[load_ptr];
            e0_clen <= slot_clen[load_ptr];
        end
    end

    // Lane classes of the beat
    assign tail_mask = (e0_tail == 5'd0) ? '1 : thermometer(e0_tail);

    always_comb begin
        if (e0_beat < e0_hb) begin
            hdr_mask = '1;
        end else if (e0_beat == e0_hb) begin
            hdr_mask = thermometer(e0_rot);
        end else begin
            hdr_mask = '0;
        end
        pay_mask = ~hdr_mask & (last ? tail_mask : '1);
    end

    // Lanes that take a field or chain byte: d = 32 * beat + lane - T, held
    // in the pattern at bit d + 64.
    always_comb begin
        pattern = '0;
        if (e0_ipv6) begin
            pattern[9:8] = 2'b11;
        end else begin
            pattern[27:26] = 2'b11;
            pattern[35:34] = 2'b11;
        end
        pattern[51:48] = 4'hF;
        pattern[59:54] = 6'h3F;
        pattern[63] = 1'b1;
        for (int c = 0; c < EXT_BYTES; c++) begin
            pattern[64 + c] = c < e0_clen;
        end
    end

    assign window = e0_window + {e0_beat, 5'd0};
    assign shifted = pattern >> window;

    // Slot data by a one-hot pick
    always_comb begin
        pick_tmpl = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (e0_pick[s]) begin
                pick_tmpl = pick_tmpl | slot_tmpl[s];
            end
        end
    end

    assign tmpl_half = (e0_beat == 2'd0) ? pick_tmpl[255:0] : {32'd0, pick_tmpl[479:256]};

    // Source bytes by residue d mod 32; the first beat carries the IP fields.
    always_comb begin
        src = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (e0_pick[s]) begin
                for (int r = 0; r < EXT_BYTES; r++) begin
                    src[8*r +: 8] = src[8*r +: 8] | slot_chain[s][8*r +: 8];
                end
                src[8*16 +: 16] = src[8*16 +: 16] | {slot_udp_len[s][7:0], slot_udp_len[s][15:8]};
                src[8*18 +: 16] = src[8*18 +: 16] | {slot_udp_csum[s][7:0], slot_udp_csum[s][15:8]};
                src[8*22 +: 16] = src[8*22 +: 16] | {slot_gpdu_len[s][7:0], slot_gpdu_len[s][15:8]};
                src[8*31 +: 8] = src[8*31 +: 8] | slot_first[s];
                if (e0_beat == 2'd0) begin
                    src[8*2 +: 16] = {slot_ip4_csum[s][7:0], slot_ip4_csum[s][15:8]};
                    src[8*8 +: 16] = {slot_udp_len[s][7:0], slot_udp_len[s][15:8]};
                    src[8*26 +: 16] = {slot_ip4_len[s][7:0], slot_ip4_len[s][15:8]};
                end else begin
                    src[8*24 +: 32] = src[8*24 +: 32] | {slot_teid[s][7:0], slot_teid[s][15:8], slot_teid[s][23:16], slot_teid[s][31:24]};
                end
            end
        end
    end

    // Decoded beat, registered one cycle ahead of the crossbar
    always_ff @(posedge clk) begin
        if (rst) begin
            e1_valid <= 1'b0;
        end else if (adv) begin
            e1_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        if (adv) begin
            beat_start <= e0_first;
            beat_end <= last;
            beat_empty <= last ? 5'd0 - e0_tail : 5'd0;
            beat_hdr_mask <= hdr_mask;
            beat_pay_mask <= pay_mask;
            beat_coarse <= {4{4'b0001 << e0_rot[4:3]}};
            beat_fine <= {4{8'b00000001 << e0_rot[2:0]}};
            beat_pop <= e0_pops != 12'd0 && e0_beat >= e0_hb;
        end
    end

    assign beat_valid = e1_valid;

    gtpu_clock_gate u_e1_gate (
        .clk       (clk),
        .rst       (rst),
        .enable    (emit & is_header),
        .scan_en   (scan_en),
        .gated_clk (e1_clk)
    );

    always_ff @(posedge e1_clk) begin
        e1_tmpl <= tmpl_half;
        e1_src <= src;
        e1_use_src <= shifted[31:0];
        e1_xcoarse <= {4{4'b0001 << e0_t[4:3]}};
        e1_xfine <= {4{8'b00000001 << e0_t[2:0]}};
    end

    // Crossbar: lane j takes source residue (j - T) mod 32, by eights and
    // then by ones, each with one-hot selects kept for every group of eight lanes
    always_comb begin
        for (int j = 0; j < 32; j++) begin
            coarse[8*j +: 8] = '0;
            for (int c = 0; c < 4; c++) begin
                if (e1_xcoarse[4*(j/8) + c]) begin
                    coarse[8*j +: 8] = coarse[8*j +: 8] | e1_src[8*((j - 8*c) & 31) +: 8];
                end
            end
        end
        for (int j = 0; j < 32; j++) begin
            xbar[8*j +: 8] = '0;
            for (int f = 0; f < 8; f++) begin
                if (e1_xfine[8*(j/8) + f]) begin
                    xbar[8*j +: 8] = xbar[8*j +: 8] | coarse[8*((j - f) & 31) +: 8];
                end
            end
            beat_header[8*j +: 8] = e1_use_src[j] ? xbar[8*j +: 8] : e1_tmpl[8*j +: 8];
        end
    end

endmodule
