// Payload FIFO, payload reader, byte rotator and egress register.
//
// Packet beats enter the 64-beat FIFO with the unused bytes of an end beat
// cleared. Each entry keeps its end flag beside the memory, and a small queue
// keeps the empty count of each end beat. The reader takes one descriptor
// length at a time and hands exactly ceil(P/32) beats to a two-beat prefetch
// queue: zeros once the packet has ended, while beats past the length are read
// and thrown away. The empty count is only compared with the descriptor. The
// egress rotates the queue head and the previous payload beat by H mod 32 and
// merges them with the header lanes from the crossbar.
module gtpu_align (
    input  logic         clk,
    input  logic         rst,
    input  logic         enable,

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

    input  logic         pop,
    input  logic         pop_drop,
    input  logic [15:0]  pop_length,
    output logic         reader_space,

    input  logic         beat_valid,
    input  logic         beat_start,
    input  logic         beat_end,
    input  logic [4:0]   beat_empty,
    input  logic [255:0] beat_header,
    input  logic [31:0]  beat_hdr_mask,
    input  logic [31:0]  beat_pay_mask,
    input  logic [15:0]  beat_coarse,
    input  logic [31:0]  beat_fine,
    input  logic         beat_pop,
    output logic         adv,

    output logic         fifo_read,
    output logic [5:0]   fifo_read_addr,
    input  logic [255:0] fifo_read_data,
    output logic         fifo_write,
    output logic [5:0]   fifo_write_addr,
    output logic [255:0] fifo_write_data,

    output logic         stat_pkt,
    output logic [16:0]  stat_pkt_bytes,
    output logic         stat_len_err
);

    // Packet input
    logic         in_ready_q;
    logic         accept;
    logic         synced;
    logic         in_valid;
    logic [255:0] in_data;
    logic         in_end;
    logic [4:0]   in_empty;
    logic [31:0]  in_keep;
    logic [6:0]   write_ptr;
    logic [6:0]   read_ptr;
    logic [6:0]   used;
    logic [6:0]   used_next;
    logic         side_end [64];
    logic [4:0]   end_empty [16];
    logic [4:0]   ends_wr;
    logic [4:0]   ends_rd;
    logic [4:0]   ends_next;

    // Reader
    logic         length_drop [4];
    logic [11:0]  length_beats [4];
    logic [4:0]   length_empty [4];
    logic [2:0]   length_wr;
    logic [2:0]   length_rd;
    logic         head_valid;
    logic         head_drop;
    logic [11:0]  head_beats;
    logic [4:0]   head_empty;
    logic [11:0]  pushed;
    logic [11:0]  in_beats;
    logic         ended;
    logic         length_ok;
    logic         need_push;
    logic         available;
    logic         room;
    logic         read_beat;
    logic         push_zero;
    logic         read_end;
    logic         ended_next;
    logic [11:0]  pushed_next;
    logic [11:0]  in_beats_next;
    logic         length_ok_next;
    logic         done;

    // Prefetch queue
    logic         landing;
    logic         landing_zero;
    logic [255:0] landing_data;
    logic [1:0]   queue_count;
    logic [255:0] queue_head;
    logic [255:0] queue_next;
    logic [255:0] previous;
    logic         take_payload;

    // Egress
    logic [511:0] window;
    logic [511:0] coarse;
    logic [255:0] rotated;
    logic [255:0] beat;
    logic         produce;
    logic         out_fire;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic         skid_start;
    logic         skid_end;
    logic [4:0]   skid_empty;
    logic [11:0]  out_beats;

    // Input register; beats are dropped after reset until one with start.
    assign in_pkt_ready = in_ready_q;
    assign accept = in_pkt_valid & in_pkt_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            synced <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            synced <= synced | (accept & in_pkt_start);
            in_valid <= accept & (synced | in_pkt_start);
        end
    end

    always_ff @(posedge clk) begin
        in_data <= in_pkt_data;
        in_end <= in_pkt_end;
        in_empty <= in_pkt_end ? in_pkt_empty : 5'd0;
    end

    // FIFO write with the unused bytes cleared
    assign in_keep = (in_empty == 5'd0) ? '1 : ~(~32'd0 << (6'd32 - {1'b0, in_empty}));

    for (genvar j = 0; j < 32; j++) begin : g_keep
        assign fifo_write_data[8*j +: 8] = in_keep[j] ? in_data[8*j +: 8] : 8'd0;
    end

    assign fifo_write = in_valid;
    assign fifo_write_addr = write_ptr[5:0];
    assign used = write_ptr - read_ptr;
    assign used_next = write_ptr + {6'd0, in_valid} - read_ptr;

    // Ready leaves room for the beat that may be in the input register. It
    // ignores the read in the same cycle, which keeps the reader's decision
    // off this path at the cost of one entry.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            in_ready_q <= 1'b0;
        end else begin
            write_ptr <= write_ptr + {6'd0, in_valid};
            in_ready_q <= enable && used_next + {6'd0, accept} < 7'd63 && ends_next + {4'd0, accept} < 5'd15;
        end
    end

    // End flag of every entry, and the empty count of each end beat
    assign ends_next = ends_wr + {4'd0, in_valid & in_end} - ends_rd;

    always_ff @(posedge clk) begin
        if (rst) begin
            ends_wr <= '0;
            ends_rd <= '0;
        end else begin
            ends_wr <= ends_wr + {4'd0, in_valid & in_end};
            ends_rd <= ends_rd + {4'd0, read_beat & read_end};
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            side_end[write_ptr[5:0]] <= in_end;
        end
        if (in_valid && in_end) begin
            end_empty[ends_wr[3:0]] <= in_empty;
        end
    end

    // Lengths of popped descriptors, in packet order
    assign reader_space = (length_wr - length_rd) != 3'd4;
    assign head_valid = length_wr != length_rd;
    assign head_drop = length_drop[length_rd[1:0]];
    assign head_beats = length_beats[length_rd[1:0]];
    assign head_empty = length_empty[length_rd[1:0]];

    always_ff @(posedge clk) begin
        if (pop) begin
            length_drop[length_wr[1:0]] <= pop_drop;
            length_beats[length_wr[1:0]] <= {1'b0, pop_length[15:5]} + {11'd0, pop_length[4:0] != 5'd0};
            length_empty[length_wr[1:0]] <= 5'd0 - pop_length[4:0];
        end
    end

    // Reader: one action a cycle, a FIFO read or a zero beat
    assign need_push = ~head_drop & (pushed != head_beats);
    assign available = used != 7'd0;
    assign room = {1'b0, queue_count} + {2'd0, landing} - {2'd0, take_payload} <= 3'd1;
    assign read_beat = head_valid & ~ended & available & (~need_push | room);
    assign push_zero = head_valid & ended & need_push & room;
    assign read_end = side_end[read_ptr[5:0]];

    assign ended_next = ended | (read_beat & read_end);
    assign pushed_next = pushed + {11'd0, (read_beat & need_push) | push_zero};
    assign in_beats_next = in_beats + {11'd0, read_beat};
    assign length_ok_next = (read_beat & read_end) ? (in_beats_next == head_beats && end_empty[ends_rd[3:0]] == head_empty) : length_ok;
    assign done = head_valid & ended_next & (head_drop | pushed_next == head_beats);

    assign fifo_read = read_beat;
    assign fifo_read_addr = read_ptr[5:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            length_wr <= '0;
            length_rd <= '0;
            read_ptr <= '0;
            pushed <= '0;
            in_beats <= '0;
            ended <= 1'b0;
            length_ok <= 1'b0;
            landing <= 1'b0;
            landing_zero <= 1'b0;
            stat_len_err <= 1'b0;
        end else begin
            length_wr <= length_wr + {2'd0, pop};
            length_rd <= length_rd + {2'd0, done};
            read_ptr <= read_ptr + {6'd0, read_beat};
            landing <= (read_beat & need_push) | push_zero;
            landing_zero <= push_zero;
            stat_len_err <= done & ~head_drop & ~length_ok_next;
            if (done) begin
                pushed <= '0;
                in_beats <= '0;
                ended <= 1'b0;
                length_ok <= 1'b0;
            end else begin
                pushed <= pushed_next;
                in_beats <= in_beats_next;
                ended <= ended_next;
                length_ok <= length_ok_next;
            end
        end
    end

    // Prefetch queue, head in a fixed register
    assign landing_data = landing_zero ? '0 : fifo_read_data;
    assign take_payload = adv & beat_valid & beat_pop;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + {1'b0, landing} - {1'b0, take_payload};
        end
    end

    always_ff @(posedge clk) begin
        if (take_payload) begin
            previous <= queue_head;
        end
        if (landing && (queue_count == 2'd0 || (queue_count == 2'd1 && take_payload))) begin
            queue_head <= landing_data;
        end else if (take_payload) begin
            queue_head <= queue_next;
        end
        if (landing && ((queue_count == 2'd1 && !take_payload) || queue_count == 2'd2)) begin
            queue_next <= landing_data;
        end
    end

    // Egress advances unless the skid register is full or a payload beat is missing.
    assign adv = ~skid_valid & ~(beat_valid & beat_pop & queue_count == 2'd0);
    assign produce = adv & beat_valid;

    // Rotator: lane j takes byte j + 32 - R of previous and head, shifted
    // first by eights and then by ones
    assign window = {queue_head, previous};

    always_comb begin
        coarse = '0;
        for (int m = 25; m < 64; m++) begin
            for (int c = 0; c < 4; c++) begin
                if (beat_coarse[4*(((m - 24) / 8) % 4) + c]) begin
                    coarse[8*m +: 8] = coarse[8*m +: 8] | window[8*(m - 8*c) +: 8];
                end
            end
        end
        for (int j = 0; j < 32; j++) begin
            rotated[8*j +: 8] = '0;
            for (int f = 0; f < 8; f++) begin
                if (beat_fine[8*(j/8) + f]) begin
                    rotated[8*j +: 8] = rotated[8*j +: 8] | coarse[8*(j + 32 - f) +: 8];
                end
            end
            beat[8*j +: 8] = (beat_hdr_mask[j] ? beat_header[8*j +: 8] : 8'd0) | (beat_pay_mask[j] ? rotated[8*j +: 8] : 8'd0);
        end
    end

    // Output register with a skid register behind it
    assign out_fire = out_valid & out_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (skid_valid) begin
                if (out_fire) begin
                    skid_valid <= 1'b0;
                end
            end else if (produce && out_valid && !out_ready) begin
                skid_valid <= 1'b1;
            end
            if (skid_valid || produce) begin
                out_valid <= 1'b1;
            end else if (out_fire) begin
                out_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (skid_valid) begin
            if (out_fire) begin
                out_data <= skid_data;
                out_start <= skid_start;
                out_end <= skid_end;
                out_empty <= skid_empty;
            end
        end else if (produce && (!out_valid || out_ready)) begin
            out_data <= beat;
            out_start <= beat_start;
            out_end <= beat_end;
            out_empty <= beat_empty;
        end
        if (!skid_valid && produce) begin
            skid_data <= beat;
            skid_start <= beat_start;
            skid_end <= beat_end;
            skid_empty <= beat_empty;
        end
    end

    // Packet statistics at the egress
    always_ff @(posedge clk) begin
        if (rst) begin
            out_beats <= '0;
            stat_pkt <= 1'b0;
            stat_pkt_bytes <= '0;
        end else begin
            stat_pkt <= out_fire & out_end;
            stat_pkt_bytes <= {out_beats + 12'd1, 5'd0} - {12'd0, out_empty};
            if (out_fire) begin
                out_beats <= out_end ? 12'd0 : out_beats + 12'd1;
            end
        end
    end

endmodule
