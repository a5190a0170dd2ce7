// Descriptor intake, session lookup requests and context queue.
//
// Descriptors wait in an eight-entry queue with three pointers: write, issue
// and pop. A descriptor stays in its entry from intake until its packet leaves
// for the template read, and its lookup response lands in the context entry of
// the same index, since responses return in request order. We issue a request
// whenever a credit is left; the queue depth bounds the lookups in flight, so
// the context queue never overflows.
module gtpu_intake (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,
    input  logic        scan_en,

    input  logic        in_desc_valid,
    output logic        in_desc_ready,
    input  logic [63:0] in_desc_data,
    input  logic        in_desc_start,
    input  logic        in_desc_end,
    input  logic [4:0]  in_desc_empty,

    output logic        lkup_req_valid,
    output logic [12:0] lkup_req_session,
    input  logic        lkup_credit,
    input  logic        lkup_rsp_valid,
    input  logic [38:0] lkup_rsp_context,

    input  logic        slot_free,
    input  logic        reader_space,
    output logic        pop,
    output logic        pop_read,
    output logic        pop_drop,
    output logic [15:0] pop_length,
    output logic [5:0]  tmpl_index,
    output logic [7:0]  chain_index,
    output logic [3:0]  outstanding,

    output logic        x1_valid,
    output logic [31:0] x1_teid,
    output logic [5:0]  x1_qfi,
    output logic        x1_rqi,
    output logic        x1_ppp,
    output logic [2:0]  x1_ppi,
    output logic [15:0] x1_length,
    output logic [15:0] x1_psum,

    output logic        stat_desc_err,
    output logic        stat_drop
);

    logic [63:0] desc_queue [8];
    logic [38:0] context_queue [8];
    logic [3:0]  write_ptr;
    logic [3:0]  issue_ptr;
    logic [3:0]  response_ptr;
    logic [3:0]  pop_ptr;
    logic [2:0]  credits;
    logic        ready_q;
    logic        accept;
    logic        issue;
    logic        head_valid;
    logic [63:0] head_desc;
    logic [38:0] head_context;
    logic [3:0]  count_next;

    // Descriptor port
    assign in_desc_ready = ready_q;
    assign accept = in_desc_valid & in_desc_ready;
    assign count_next = write_ptr + {3'd0, accept} - pop_ptr - {3'd0, pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
            write_ptr <= '0;
            stat_desc_err <= 1'b0;
        end else begin
            ready_q <= enable && count_next != 4'd8;
            write_ptr <= write_ptr + {3'd0, accept};
            stat_desc_err <= accept & ~(in_desc_start & in_desc_end & (in_desc_empty == 5'd0));
        end
    end

    // Queue entries
    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        desc_clk;
        logic        context_clk;
        logic [63:0] desc_entry;
        logic [38:0] context_entry;

        gtpu_clock_gate u_desc_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (accept && write_ptr[2:0] == i),
            .scan_en   (scan_en),
            .gated_clk (desc_clk)
        );

        gtpu_clock_gate u_context_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (lkup_rsp_valid && response_ptr[2:0] == i),
            .scan_en   (scan_en),
            .gated_clk (context_clk)
        );

        always_ff @(posedge desc_clk) begin
            desc_entry <= in_desc_data;
        end

        always_ff @(posedge context_clk) begin
            context_entry <= lkup_rsp_context;
        end

        assign desc_queue[i] = desc_entry;
        assign context_queue[i] = context_entry;
    end

    // Lookup requests under credits
    assign issue = (issue_ptr != write_ptr) && (credits != 3'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            issue_ptr <= '0;
            credits <= 3'd4;
            lkup_req_valid <= 1'b0;
            response_ptr <= '0;
        end else begin
            issue_ptr <= issue_ptr + {3'd0, issue};
            credits <= credits - {2'd0, issue} + {2'd0, lkup_credit};
            lkup_req_valid <= issue;
            response_ptr <= response_ptr + {3'd0, lkup_rsp_valid};
        end
    end

    always_ff @(posedge clk) begin
        lkup_req_session <= desc_queue[issue_ptr[2:0]][12:0];
    end

    // Queue head
    assign head_valid = response_ptr != pop_ptr;
    assign head_desc = desc_queue[pop_ptr[2:0]];
    assign head_context = context_queue[pop_ptr[2:0]];
    assign pop_drop = ~head_context[38];
    assign pop = head_valid & reader_space & (pop_drop | slot_free);
    assign pop_read = pop & ~pop_drop;
    assign pop_length = head_desc[47:32];
    assign tmpl_index = head_context[37:32];
    assign chain_index = head_desc[20:13];
    assign outstanding = issue_ptr - pop_ptr;

    always_ff @(posedge clk) begin
        if (rst) begin
            pop_ptr <= '0;
            x1_valid <= 1'b0;
            stat_drop <= 1'b0;
        end else begin
            pop_ptr <= pop_ptr + {3'd0, pop};
            x1_valid <= pop_read;
            stat_drop <= pop & pop_drop;
        end
    end

    // Fields for the template read stage
    always_ff @(posedge clk) begin
        x1_teid <= head_context[31:0];
        x1_qfi <= head_desc[26:21];
        x1_rqi <= head_desc[27];
        x1_ppp <= head_desc[28];
        x1_ppi <= head_desc[31:29];
        x1_length <= head_desc[47:32];
        x1_psum <= head_desc[63:48];
    end

endmodule
