// APB4 slave on pclk and its crossing to the clk domain.
// An access is latched on the pclk side and handed over by a four-phase
// request and acknowledge, with the command held while the request is high
// and the answer held while the acknowledge is high. Neither side starts a
// new handshake until it has seen the other's signal fall. While the clk side
// is not ready (in reset or sweeping the table) the pclk side answers every
// access with an error and raises no request.
module gtpu_apb (
    input  logic        pclk,
    input  logic        apb_rst,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    output logic        apb_pready,
    output logic [31:0] apb_prdata,
    output logic        apb_pslverr,

    input  logic        clk,
    input  logic        rst,
    input  logic        ready,
    output logic        access_start,
    output logic        access_write,
    output logic [11:2] access_address,
    output logic [31:0] access_write_data,
    output logic [3:0]  access_strobe,
    input  logic        access_done,
    input  logic [31:0] access_read_data,
    input  logic        access_error
);

    typedef enum logic [1:0] {
        CLK_IDLE,
        CLK_BUSY,
        CLK_ACK
    } clk_state_t;

    logic        loaded;
    logic        request;
    logic        held_write;
    logic [11:2] held_address;
    logic [31:0] held_write_data;
    logic [3:0]  held_strobe;
    logic        ack_sync;
    logic        ready_sync;

    clk_state_t  clk_state;
    logic        request_sync;
    logic        orphan;
    logic        ack;
    logic        ready_flag;
    logic [31:0] answer_data;
    logic        answer_error;

    // APB side
    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            loaded <= 1'b0;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;
            if (apb_pready) begin
                loaded <= 1'b0;
            end else if (request) begin
                if (ack_sync) begin
                    request <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_pslverr <= answer_error;
                    apb_prdata <= answer_data;
                end else if (!ready_sync) begin
                    request <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata <= '0;
                end
            end else if (apb_psel && apb_penable && !ready_sync) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata <= '0;
            end else if (apb_psel && apb_penable && loaded && !ack_sync) begin
                request <= 1'b1;
            end else if (apb_psel && !loaded) begin
                loaded <= 1'b1;
            end
        end
    end

    // Command held for the clk side
    always_ff @(posedge pclk) begin
        if (!request && !apb_pready && apb_psel && !loaded) begin
            held_write <= apb_pwrite;
            held_address <= apb_paddr[11:2];
            held_write_data <= apb_pwdata;
            held_strobe <= apb_pstrb;
        end
    end

    // Both reset to 1, so the first access after presetn waits for the real
    // acknowledge level, and a clk side that is not ready turns it into an error.
    gtpu_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk (pclk),
        .rst (apb_rst),
        .d   (ack),
        .q   (ack_sync)
    );

    gtpu_sync #(
        .RESET_VALUE (1'b1)
    ) u_ready_sync (
        .clk (pclk),
        .rst (apb_rst),
        .d   (ready_flag),
        .q   (ready_sync)
    );

    // clk side
    gtpu_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request),
        .q   (request_sync)
    );

    // A request that falls while its access runs was dropped by a pclk side
    // reset. The access still ends whole, but is not acknowledged, and the
    // next request is taken only after the clk side is idle again.
    always_ff @(posedge clk) begin
        if (rst) begin
            clk_state <= CLK_IDLE;
            access_start <= 1'b0;
            orphan <= 1'b0;
            ack <= 1'b0;
            ready_flag <= 1'b0;
        end else begin
            access_start <= 1'b0;
            ack <= clk_state == CLK_ACK;
            ready_flag <= ready;
            case (clk_state)
                CLK_IDLE: begin
                    if (request_sync) begin
                        access_start <= 1'b1;
                        orphan <= 1'b0;
                        clk_state <= CLK_BUSY;
                    end
                end
                CLK_BUSY: begin
                    if (!request_sync) begin
                        orphan <= 1'b1;
                    end
                    if (access_done) begin
                        if (orphan || !request_sync) begin
                            clk_state <= CLK_IDLE;
                        end else begin
                            clk_state <= CLK_ACK;
                        end
                    end
                end
                default: begin
                    if (!request_sync) begin
                        clk_state <= CLK_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (clk_state == CLK_IDLE && request_sync) begin
            access_write <= held_write;
            access_address <= held_address;
            access_write_data <= held_write_data;
            access_strobe <= held_strobe;
        end
    end

    // Answer held for the APB side, kept through rst_n so that a reset
    // during a read never turns it into a read of zero
    always_ff @(posedge clk) begin
        if (clk_state == CLK_BUSY && access_done) begin
            answer_data <= access_read_data;
            answer_error <= access_error;
        end
    end

endmodule
