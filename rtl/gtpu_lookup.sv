// Session table with its request queues, bank arbiters and response path.
// Each slice's requests cross to the banks through a corner register into a
// four-entry queue, and only the queue head competes, so a slice is served in
// order. Each bank has a round-robin arbiter over the four heads and the APB
// table port, and a slice head that asks for the winner's entry is served by
// the same read. After reset every entry is written with zero, all four
// banks at once, before any request is taken.
module gtpu_lookup (
    input  logic             clk,
    input  logic             rst,

    input  logic [3:0]       req_valid,
    input  logic [3:0][12:0] req_session,
    output logic [3:0]       credit,
    output logic [3:0]       rsp_valid,
    output logic [3:0][38:0] rsp_context,

    input  logic             table_start,
    input  logic             table_write,
    input  logic [12:0]      table_index,
    input  logic [38:0]      table_write_data,
    output logic             table_done,
    output logic [38:0]      table_read_data,

    output logic             sweep_done
);

    logic [3:0]             corner_valid;
    logic [3:0][12:0]       corner_session;

    logic [3:0][3:0]        queue_valid;
    logic [3:0][3:0][12:0]  queue_session;
    logic [3:0][3:0]        shifted_valid;
    logic [3:0][3:0][12:0]  shifted_session;
    logic [3:0][3:0]        hold_slot;
    logic [3:0][3:0]        pop_slot;
    logic [3:0][3:0]        hold_valid;
    logic [3:0][3:0][12:0]  hold_session;
    logic [3:0][3:0]        pop_valid;
    logic [3:0][3:0][12:0]  pop_session;
    logic [3:0][3:0]        next_valid;
    logic [3:0][3:0][12:0]  next_session;
    logic [3:0]             head_valid;
    logic [3:0][12:0]       head_session;
    logic [3:0][3:0]        same_session;

    logic                   table_pending;
    logic                   table_granted;
    logic [3:0][4:0]        request;
    logic [3:0][4:0]        last_grant;
    logic [3:0][5:0]        above_last;
    logic [3:0][4:0]        masked;
    logic [3:0][4:0]        pick;
    logic [3:0][4:0]        winner;
    logic [3:0][3:0]        grant;
    logic [3:0]             dequeue;

    logic                   sweeping;
    logic [10:0]            sweep_address;
    logic [3:0]             bank_enable;
    logic [3:0]             bank_write;
    logic [3:0]             bank_read;
    logic [3:0][10:0]       bank_address;
    logic [38:0]            bank_write_data;
    logic [3:0][38:0]       bank_read_data;

    logic [3:0]             served_valid;
    logic [3:0][1:0]        served_bank;
    logic [3:0]             served_valid_d;
    logic [3:0][1:0]        served_bank_d;
    logic [3:0]             bank_read_d;
    logic [3:0][38:0]       bank_data;
    logic                   table_granted_d;
    logic                   table_granted_dd;
    logic [1:0]             table_bank_d;
    logic [1:0]             table_bank_dd;
    logic [3:0]             response_valid;
    logic [3:0][38:0]       response_context;

    // Corner registers
    always_ff @(posedge clk) begin
        if (rst) begin
            corner_valid <= '0;
        end else begin
            corner_valid <= req_valid;
        end
        corner_session <= req_session;
    end

    // Request queues
    // The head is always entry 0, so arbitration starts from a register.
    // The next state is built for both outcomes of the arbiter and chosen
    // by the dequeue at the end, which arrives late in the cycle.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            head_valid[s] = queue_valid[s][0];
            head_session[s] = queue_session[s][0];
            shifted_valid[s] = {1'b0, queue_valid[s][3:1]};
            shifted_session[s] = {13'd0, queue_session[s][3:1]};
            hold_slot[s] = ~queue_valid[s] & {queue_valid[s][2:0], 1'b1};
            pop_slot[s] = ~shifted_valid[s] & {shifted_valid[s][2:0], 1'b1};
            for (int e = 0; e < 4; e++) begin
                if (corner_valid[s] && hold_slot[s][e]) begin
                    hold_valid[s][e] = 1'b1;
                    hold_session[s][e] = corner_session[s];
                end else begin
                    hold_valid[s][e] = queue_valid[s][e];
                    hold_session[s][e] = queue_session[s][e];
                end
                if (corner_valid[s] && pop_slot[s][e]) begin
                    pop_valid[s][e] = 1'b1;
                    pop_session[s][e] = corner_session[s];
                end else begin
                    pop_valid[s][e] = shifted_valid[s][e];
                    pop_session[s][e] = shifted_session[s][e];
                end
            end
            if (dequeue[s]) begin
                next_valid[s] = pop_valid[s];
                next_session[s] = pop_session[s];
            end else begin
                next_valid[s] = hold_valid[s];
                next_session[s] = hold_session[s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= '0;
        end else begin
            queue_valid <= next_valid;
        end
        queue_session <= next_session;
    end

    // Heads that ask for one entry
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                same_session[i][j] = head_session[i] == head_session[j];
            end
        end
    end

    // Bank arbiters
    // The round-robin winner takes the bank, and every other slice head on
    // the same session is granted with it. The table port never shares a read.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 4; s++) begin
                request[b][s] = head_valid[s] && head_session[s][1:0] == 2'(b) && !sweeping;
            end
            request[b][4] = table_pending && table_index[1:0] == 2'(b) && !sweeping;
            above_last[b] = ~(({1'b0, last_grant[b]} << 1) - 6'd1);
            masked[b] = request[b] & above_last[b][4:0];
            if (masked[b] != 5'd0) begin
                pick[b] = masked[b];
            end else begin
                pick[b] = request[b];
            end
            winner[b] = pick[b] & (~pick[b] + 5'd1);
        end
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            for (int j = 0; j < 4; j++) begin
                grant[b][j] = winner[b][j];
                for (int i = 0; i < 4; i++) begin
                    if (i != j && winner[b][i] && same_session[i][j] && head_valid[j]) begin
                        grant[b][j] = 1'b1;
                    end
                end
            end
        end
        dequeue = grant[0] | grant[1] | grant[2] | grant[3];
        table_granted = winner[0][4] | winner[1][4] | winner[2][4] | winner[3][4];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_grant <= {4{5'b10000}};
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (request[b] != 5'd0) begin
                    last_grant[b] <= winner[b];
                end
            end
        end
    end

    // Table port
    always_ff @(posedge clk) begin
        if (rst) begin
            table_pending <= 1'b0;
        end else if (table_start) begin
            table_pending <= 1'b1;
        end else if (table_granted) begin
            table_pending <= 1'b0;
        end
    end

    // Sweep after reset
    always_ff @(posedge clk) begin
        if (rst) begin
            sweeping <= 1'b1;
            sweep_address <= '0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 11'd1;
            if (sweep_address == 11'h7FF) begin
                sweeping <= 1'b0;
            end
        end
    end

    assign sweep_done = !sweeping;

    // Bank pins
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_enable[b] = sweeping || request[b] != 5'd0;
            bank_write[b] = sweeping || (winner[b][4] && table_write);
            bank_read[b] = request[b] != 5'd0 && !(winner[b][4] && table_write);
            if (sweeping) begin
                bank_address[b] = sweep_address;
            end else begin
                bank_address[b] = '0;
                for (int r = 0; r < 4; r++) begin
                    if (winner[b][r]) begin
                        bank_address[b] = bank_address[b] | head_session[r][12:2];
                    end
                end
                if (winner[b][4]) begin
                    bank_address[b] = bank_address[b] | table_index[12:2];
                end
            end
        end
        if (sweeping) begin
            bank_write_data = '0;
        end else begin
            bank_write_data = table_write_data;
        end
    end

    gtpu_bank_ram u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[0])
    );

    gtpu_bank_ram u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1])
    );

    gtpu_bank_ram u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[2])
    );

    gtpu_bank_ram u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[3])
    );

    // Grant and bank data registers
    always_ff @(posedge clk) begin
        if (rst) begin
            served_valid <= '0;
            served_valid_d <= '0;
            bank_read_d <= '0;
            table_granted_d <= 1'b0;
            table_granted_dd <= 1'b0;
        end else begin
            served_valid <= dequeue;
            served_valid_d <= served_valid;
            bank_read_d <= bank_read;
            table_granted_d <= table_granted;
            table_granted_dd <= table_granted_d;
        end
        for (int s = 0; s < 4; s++) begin
            served_bank[s] <= head_session[s][1:0];
        end
        served_bank_d <= served_bank;
        table_bank_d <= table_index[1:0];
        table_bank_dd <= table_bank_d;
        for (int b = 0; b < 4; b++) begin
            if (bank_read_d[b]) begin
                bank_data[b] <= bank_read_data[b];
            end
        end
    end

    // Response crossbar and registers
    always_ff @(posedge clk) begin
        if (rst) begin
            response_valid <= '0;
            table_done <= 1'b0;
        end else begin
            response_valid <= served_valid_d;
            table_done <= table_granted_dd;
        end
        for (int s = 0; s < 4; s++) begin
            response_context[s] <= bank_data[served_bank_d[s]];
        end
        table_read_data <= bank_data[table_bank_dd];
    end

    // Corner registers back to the slices
    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= '0;
            credit <= '0;
        end else begin
            rsp_valid <= response_valid;
            credit <= served_valid;
        end
        rsp_context <= response_context;
    end

endmodule
