// Configuration port: staging register, template and chain access, drain.
//
// Software fills the 512-bit staging register word by word, then a MEM_CMD
// write moves it into both template halves, or the chain memory, in one
// cycle. The access waits for a cycle in which the datapath does not read the
// memories, so a packet always sees a whole old or a whole new template.
// A drain counts down the lookups that were outstanding when it was written.
module gtpu_cfg (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         cfg_sel,
    input  logic         cfg_write,
    input  logic [4:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_ack,

    input  logic         dp_read,
    input  logic [5:0]   dp_tmpl_index,
    input  logic [7:0]   dp_chain_index,
    input  logic [3:0]   outstanding,
    input  logic         pop,

    output logic         tmpl_ce,
    output logic         tmpl_we,
    output logic [5:0]   tmpl_addr,
    output logic [511:0] tmpl_wdata,
    input  logic [511:0] tmpl_rdata,
    output logic         chain_ce,
    output logic         chain_we,
    output logic [7:0]   chain_addr,
    output logic [127:0] chain_wdata,
    input  logic [127:0] chain_rdata
);

    localparam logic [4:0] MEM_CMD = 5'd16;
    localparam logic [4:0] DRAIN = 5'd17;

    logic [31:0] staging [16];
    logic [15:0] mem_cmd;
    logic        busy;
    logic        mem_pending;
    logic        capture_tmpl;
    logic        capture_chain;
    logic [3:0]  drain_pending;
    logic        take;
    logic        mem_op;
    logic        go;
    logic        cmd_write;
    logic        cmd_read;
    logic        cmd_chain;

    // Access decode
    assign take = cfg_sel & ~busy;
    assign mem_op = cfg_wdata[0] ^ cfg_wdata[1];
    assign cmd_write = mem_cmd[0];
    assign cmd_read = mem_cmd[1];
    assign cmd_chain = mem_cmd[2];

    // The memory access goes ahead only in a cycle without a datapath read.
    assign go = mem_pending & ~dp_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            cfg_ack <= 1'b0;
            mem_pending <= 1'b0;
            capture_tmpl <= 1'b0;
            capture_chain <= 1'b0;
            mem_cmd <= '0;
            drain_pending <= '0;
        end else begin
            cfg_ack <= 1'b0;
            capture_tmpl <= go & ~cmd_chain & cmd_read;
            capture_chain <= go & cmd_chain & cmd_read;

            if (take) begin
                busy <= 1'b1;
            end else if (~cfg_sel) begin
                busy <= 1'b0;
            end

            if (take && cfg_write && cfg_addr == MEM_CMD) begin
                mem_cmd <= cfg_wdata[15:0] & 16'hFF07;
            end

            if (take && cfg_write && cfg_addr == MEM_CMD && mem_op) begin
                mem_pending <= 1'b1;
            end else if (go) begin
                mem_pending <= 1'b0;
            end

            if (take && !(cfg_write && cfg_addr == MEM_CMD && mem_op)) begin
                cfg_ack <= 1'b1;
            end
            if (go && cmd_write) begin
                cfg_ack <= 1'b1;
            end
            if (capture_tmpl || capture_chain) begin
                cfg_ack <= 1'b1;
            end

            if (take && cfg_write && cfg_addr == DRAIN) begin
                drain_pending <= outstanding - {3'd0, pop};
            end else if (pop && drain_pending != 4'd0) begin
                drain_pending <= drain_pending - 4'd1;
            end
        end
    end

    // Read data
    always_ff @(posedge clk) begin
        if (take && !cfg_write) begin
            if (!cfg_addr[4]) begin
                cfg_rdata <= staging[cfg_addr[3:0]];
            end else if (cfg_addr == MEM_CMD) begin
                cfg_rdata <= {16'd0, mem_cmd};
            end else if (cfg_addr == DRAIN) begin
                cfg_rdata <= {31'd0, drain_pending == 4'd0};
            end else begin
                cfg_rdata <= '0;
            end
        end
    end

    // Staging words
    for (genvar w = 0; w < 16; w++) begin : g_stage
        logic        stage_clk;
        logic        load_memory;
        logic [31:0] word;

        assign load_memory = capture_tmpl | (capture_chain && w < 4);

        gtpu_clock_gate u_gate (
            .clk       (clk),
            .rst       (rst),
            .enable    (load_memory || (take && cfg_write && cfg_addr == w)),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (capture_tmpl) begin
                word <= tmpl_rdata[32*w +: 32];
            end else if (capture_chain) begin
                word <= chain_rdata[(32*w) % 128 +: 32];
            end else begin
                word <= cfg_wdata;
            end
        end

        assign staging[w] = word;
        assign tmpl_wdata[32*w +: 32] = word;
    end

    assign chain_wdata = {staging[3], staging[2], staging[1], staging[0]};

    // Memory pins
    assign tmpl_ce = dp_read | (go & ~cmd_chain);
    assign tmpl_we = go & ~cmd_chain & cmd_write;
    assign tmpl_addr = dp_read ? dp_tmpl_index : mem_cmd[13:8];
    assign chain_ce = dp_read | (go & cmd_chain);
    assign chain_we = go & cmd_chain & cmd_write;
    assign chain_addr = dp_read ? dp_chain_index : mem_cmd[15:8];

endmodule
