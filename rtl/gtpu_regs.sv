// Control and status registers on clk.
// One access at a time comes from the APB crossing. Local registers answer
// in the next cycle, TBL_CMD waits for the session table, the slice windows
// are forwarded over each slice's configuration port, and counter reads go
// through the registered snapshot multiplexer.
module gtpu_regs (
    input  logic             clk,
    input  logic             rst,

    input  logic             access_start,
    input  logic             access_write,
    input  logic [11:2]      access_address,
    input  logic [31:0]      access_write_data,
    input  logic [3:0]       access_strobe,
    output logic             access_done,
    output logic [31:0]      access_read_data,
    output logic             access_error,

    input  logic             sweep_done,
    output logic [3:0]       slice_enable,
    input  logic [3:0]       desc_error,

    output logic             table_start,
    output logic             table_write,
    output logic [12:0]      table_index,
    output logic [38:0]      table_write_data,
    input  logic             table_done,
    input  logic [38:0]      table_read_data,

    output logic             snapshot,
    output logic [4:0]       counter_select,
    input  logic [31:0]      counter_data,

    output logic [3:0]       cfg_sel,
    output logic [3:0]       cfg_write,
    output logic [3:0][4:0]  cfg_addr,
    output logic [3:0][31:0] cfg_wdata,
    input  logic [3:0][31:0] cfg_rdata,
    input  logic [3:0]       cfg_ack
);

    typedef enum logic [1:0] {
        REG_IDLE,
        REG_TABLE,
        REG_CFG,
        REG_COUNTER
    } reg_state_t;

    reg_state_t  state;

    logic        ctrl_enable;
    logic [3:0]  error;
    logic [3:0]  desc_error_q;
    logic [12:0] tbl_index;
    logic [31:0] tbl_teid;
    logic [5:0]  tbl_template;
    logic        tbl_valid;
    logic        table_read;
    logic [3:0]  cfg_ack_q;
    logic [3:0][31:0] cfg_rdata_q;

    logic [1:0]  window_slice;
    logic [4:0]  window_word;
    logic        top_hit;
    logic        slice_hit;
    logic        counter_hit;
    logic        refused;
    logic [2:0]  top_register;
    logic [31:0] top_read_data;
    logic        table_command;

    // Address decode
    always_comb begin
        window_slice = {access_address[9], access_address[7]};
        window_word = access_address[6:2];
        top_register = access_address[4:2];
        top_hit = access_address[11:5] == 7'd0;
        slice_hit = (access_address[11:8] == 4'h1 || access_address[11:8] == 4'h2) && window_word <= 5'd17;
        counter_hit = access_address[11:7] == 5'b00110 && access_address[4:2] <= 3'd5;
        refused = !sweep_done || !(top_hit || slice_hit || counter_hit) || (access_write && access_strobe != 4'hF);
        table_command = access_write_data[1:0] == 2'b01 || access_write_data[1:0] == 2'b10;
    end

    assign counter_select = {access_address[6:5], access_address[4:2]};

    // Top register read
    always_comb begin
        case (top_register)
            3'd0: top_read_data = {31'd0, ctrl_enable};
            3'd1: top_read_data = {31'd0, sweep_done};
            3'd2: top_read_data = {28'd0, error};
            3'd4: top_read_data = {19'd0, tbl_index};
            3'd5: top_read_data = tbl_teid;
            3'd6: top_read_data = {23'd0, tbl_valid, 2'd0, tbl_template};
            default: top_read_data = '0;
        endcase
    end

    // Access sequencing
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= REG_IDLE;
            access_done <= 1'b0;
            access_error <= 1'b0;
            access_read_data <= '0;
            table_start <= 1'b0;
            table_read <= 1'b0;
            snapshot <= 1'b0;
            cfg_sel <= '0;
        end else begin
            access_done <= 1'b0;
            table_start <= 1'b0;
            snapshot <= 1'b0;
            for (int n = 0; n < 4; n++) begin
                if (cfg_ack[n]) begin
                    cfg_sel[n] <= 1'b0;
                end
            end
            case (state)
                REG_IDLE: begin
                    if (access_start) begin
                        access_error <= refused;
                        access_read_data <= '0;
                        if (refused) begin
                            access_done <= 1'b1;
                        end else if (top_hit) begin
                            if (!access_write) begin
                                access_read_data <= top_read_data;
                            end
                            if (access_write && top_register == 3'd3) begin
                                snapshot <= 1'b1;
                            end
                            if (access_write && top_register == 3'd7 && table_command) begin
                                table_start <= 1'b1;
                                table_read <= access_write_data[1];
                                state <= REG_TABLE;
                            end else begin
                                access_done <= 1'b1;
                            end
                        end else if (slice_hit) begin
                            cfg_sel[window_slice] <= 1'b1;
                            state <= REG_CFG;
                        end else begin
                            state <= REG_COUNTER;
                        end
                    end
                end
                REG_TABLE: begin
                    if (table_done) begin
                        access_done <= 1'b1;
                        state <= REG_IDLE;
                    end
                end
                REG_CFG: begin
                    if (cfg_ack_q[window_slice]) begin
                        access_done <= 1'b1;
                        access_read_data <= cfg_rdata_q[window_slice];
                        state <= REG_IDLE;
                    end
                end
                default: begin
                    access_done <= 1'b1;
                    access_read_data <= counter_data;
                    state <= REG_IDLE;
                end
            endcase
        end
    end

    // Configuration ports
    // cfg_sel falls in the cycle after cfg_ack straight from the port, as
    // the slice expects. The answer is taken a cycle later from registers.
    always_ff @(posedge clk) begin
        for (int n = 0; n < 4; n++) begin
            if (state == REG_IDLE && access_start && !refused && slice_hit && window_slice == 2'(n)) begin
                cfg_write[n] <= access_write;
                cfg_addr[n] <= window_word;
                cfg_wdata[n] <= access_write_data;
            end
        end
        cfg_rdata_q <= cfg_rdata;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_ack_q <= '0;
        end else begin
            cfg_ack_q <= cfg_ack;
        end
    end

    // Control, status and errors
    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_enable <= 1'b0;
            error <= '0;
            desc_error_q <= '0;
            slice_enable <= '0;
        end else begin
            desc_error_q <= desc_error;
            slice_enable <= {4{ctrl_enable && sweep_done}};
            if (state == REG_IDLE && access_start && !refused && access_write && top_register == 3'd0 && top_hit) begin
                ctrl_enable <= access_write_data[0];
            end
            if (state == REG_IDLE && access_start && !refused && access_write && top_register == 3'd2 && top_hit) begin
                error <= (error & ~access_write_data[3:0]) | desc_error_q;
            end else begin
                error <= error | desc_error_q;
            end
        end
    end

    // Session table access registers
    always_ff @(posedge clk) begin
        if (rst) begin
            tbl_index <= '0;
            tbl_teid <= '0;
            tbl_template <= '0;
            tbl_valid <= 1'b0;
        end else if (state == REG_IDLE && access_start && !refused && access_write && top_hit) begin
            if (top_register == 3'd4) begin
                tbl_index <= access_write_data[12:0];
            end
            if (top_register == 3'd5) begin
                tbl_teid <= access_write_data;
            end
            if (top_register == 3'd6) begin
                tbl_template <= access_write_data[5:0];
                tbl_valid <= access_write_data[8];
            end
        end else if (state == REG_TABLE && table_done && table_read) begin
            tbl_teid <= table_read_data[31:0];
            tbl_template <= table_read_data[37:32];
            tbl_valid <= table_read_data[38];
        end
    end

    assign table_write = !table_read;
    assign table_index = tbl_index;
    assign table_write_data = {tbl_valid, tbl_template, tbl_teid};

endmodule
