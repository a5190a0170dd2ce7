// APB master tasks shared by the check benches

task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
endtask

task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0)
        $fatal(1, "APB write to %h ended with an error", address);
endtask

task automatic wait_ready();
    logic [31:0] rdata;
    logic error;
    int tries;
    tries = 0;
    do begin
        apb_access(1'b0, 12'h004, 32'h0, rdata, error);
        tries++;
        if (tries > 1000)
            $fatal(1, "STATUS.READY never read 1");
    end while (error !== 1'b0 || rdata[0] !== 1'b1);
endtask
