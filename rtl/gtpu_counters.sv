// Per-slice traffic counters with snapshot registers
module gtpu_counters (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,

    input  logic [3:0]       stat_pkt,
    input  logic [3:0][16:0] stat_pkt_bytes,
    input  logic [3:0]       stat_drop,
    input  logic [3:0]       stat_len_err,

    input  logic             snapshot,
    input  logic [4:0]       select,
    output logic [31:0]      read_data
);

    logic [3:0]       pkt_q;
    logic [3:0][16:0] pkt_bytes_q;
    logic [3:0]       drop_q;
    logic [3:0]       len_err_q;

    logic [3:0][47:0] packets;
    logic [3:0][63:0] bytes;
    logic [3:0][31:0] drops;
    logic [3:0][31:0] length_errors;

    logic [3:0]       snapshot_clk;
    logic [3:0][47:0] packets_snap;
    logic [3:0][63:0] bytes_snap;
    logic [3:0][31:0] drops_snap;
    logic [3:0][31:0] length_errors_snap;

    // Port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            pkt_q <= '0;
            drop_q <= '0;
            len_err_q <= '0;
        end else begin
            pkt_q <= stat_pkt;
            drop_q <= stat_drop;
            len_err_q <= stat_len_err;
        end
        pkt_bytes_q <= stat_pkt_bytes;
    end

    // Counters
    always_ff @(posedge clk) begin
        if (rst) begin
            packets <= '0;
            bytes <= '0;
            drops <= '0;
            length_errors <= '0;
        end else begin
            for (int n = 0; n < 4; n++) begin
                if (pkt_q[n]) begin
                    packets[n] <= packets[n] + 48'd1;
                    bytes[n] <= bytes[n] + 64'(pkt_bytes_q[n]);
                end
                if (drop_q[n]) begin
                    drops[n] <= drops[n] + 32'd1;
                end
                if (len_err_q[n]) begin
                    length_errors[n] <= length_errors[n] + 32'd1;
                end
            end
        end
    end

    // Snapshot registers
    // They load on a gated clock in the same edge as the counters, so a
    // snapshot takes the count before an increment of that cycle.
    for (genvar n = 0; n < 4; n++) begin : g_snapshot
        gtpu_clock_gate u_snapshot_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (snapshot),
            .scan_en   (scan_en),
            .gated_clk (snapshot_clk[n])
        );

        logic [175:0] held;

        always_ff @(posedge snapshot_clk[n]) begin
            if (rst) begin
                held <= '0;
            end else begin
                held <= {length_errors[n], drops[n], bytes[n], packets[n]};
            end
        end

        assign packets_snap[n] = held[47:0];
        assign bytes_snap[n] = held[111:48];
        assign drops_snap[n] = held[143:112];
        assign length_errors_snap[n] = held[175:144];
    end

    // Snapshot read
    always_ff @(posedge clk) begin
        case (select[2:0])
            3'd0: read_data <= packets_snap[select[4:3]][31:0];
            3'd1: read_data <= {16'd0, packets_snap[select[4:3]][47:32]};
            3'd2: read_data <= bytes_snap[select[4:3]][31:0];
            3'd3: read_data <= bytes_snap[select[4:3]][63:32];
            3'd4: read_data <= drops_snap[select[4:3]];
            default: read_data <= length_errors_snap[select[4:3]];
        endcase
    end

endmodule
