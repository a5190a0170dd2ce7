// Self-checking top-level testbench of gtpu_encap
module gtpu_encap_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import gtpu_tb_pkg::*;

    localparam int SLICES = 4;
    localparam int NEVER = 32'h7FFF_FFFF;

    // Register map
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] ERROR = 12'h008;
    localparam logic [11:0] SNAPSHOT = 12'h00C;
    localparam logic [11:0] TBL_INDEX = 12'h010;
    localparam logic [11:0] TBL_TEID = 12'h014;
    localparam logic [11:0] TBL_ENTRY = 12'h018;
    localparam logic [11:0] TBL_CMD = 12'h01C;

    function automatic logic [11:0] stage_address(int slice, int word);
        return 12'(12'h100 + 12'h80 * slice + 4 * word);
    endfunction

    function automatic logic [11:0] mem_cmd_address(int slice);
        return 12'(12'h140 + 12'h80 * slice);
    endfunction

    function automatic logic [11:0] drain_address(int slice);
        return 12'(12'h144 + 12'h80 * slice);
    endfunction

    function automatic logic [11:0] counter_address(int slice, int register);
        return 12'(12'h300 + 12'h20 * slice + 4 * register);
    endfunction

    // Clocks and resets

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    real clk_period = 0.8888;
    real pclk_period = 10.0;
    longint cycle = 0;

    // Ports of the design

    logic         desc_valid [SLICES];
    logic         desc_ready [SLICES];
    logic [63:0]  desc_data  [SLICES];
    logic         desc_start [SLICES];
    logic         desc_end   [SLICES];
    logic [4:0]   desc_empty [SLICES];
    logic         pkt_valid  [SLICES];
    logic         pkt_ready  [SLICES];
    logic [255:0] pkt_data   [SLICES];
    logic         pkt_start  [SLICES];
    logic         pkt_end    [SLICES];
    logic [4:0]   pkt_empty  [SLICES];
    logic         out_valid  [SLICES];
    logic         out_ready  [SLICES];
    logic [255:0] out_data   [SLICES];
    logic         out_start  [SLICES];
    logic         out_end    [SLICES];
    logic [4:0]   out_empty  [SLICES];

    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = 12'd0;
    logic [31:0]  apb_pwdata = 32'd0;
    logic [3:0]   apb_pstrb = 4'd0;
    logic [2:0]   apb_pprot = 3'd0;
    logic         apb_pready;
    logic [31:0]  apb_prdata;
    logic         apb_pslverr;
    logic [19:0]  scan_out;

    // Results

    int errors = 0;
    int checked = 0;
    string test_name = "directed";

    function automatic void fail(string message);
        errors++;
        if (errors <= 40)
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // Configuration history
    // Every template, chain and session entry keeps the versions that were
    // written, with the cycle the write began and the cycle it ended, so a
    // packet can be checked against each version that it may have seen.

    typedef struct {
        logic [511:0] value;
        longint       issued;
        longint       committed;
        int           epoch;
        int           limit;
    } version_t;

    version_t template_history [SLICES][64][$];
    version_t chain_history [SLICES][256][$];
    version_t session_history [8192][$];
    longint   table_cleared = 0;
    int       newer_matches = 0;
    int       older_matches = 0;
    int       template_epoch = 0;

    // APB master
    // The class tasks set the next pin values and trigger apb_drive, and only
    // the apb_pins process writes the pins. Verilator never re-evaluates a
    // netlist gate whose inputs are written from a class alone, so with the
    // pins driven from the class the first access hangs on a netlist.

    bit          apb_busy = 1'b0;
    realtime     apb_last_end = -1.0;
    event        apb_drive;
    logic        apb_next_psel = 1'b0;
    logic        apb_next_penable = 1'b0;
    logic        apb_next_pwrite = 1'b0;
    logic [11:0] apb_next_paddr = 12'd0;
    logic [31:0] apb_next_pwdata = 32'd0;
    logic [3:0]  apb_next_pstrb = 4'd0;
    logic [2:0]  apb_next_pprot = 3'd0;

    // Ingress enable and the reset windows

    bit ready_allowed = 1'b0;
    bit quiet_after_reset = 1'b1;
    int reset_edges = 0;
    // The power-on reset starts from an unknown state, so its outputs are
    // judged only after a margin. A later rst_n is judged from the fifth
    // clock edge that follows its fall, and an edge at the very time of the
    // fall is not counted.
    int reset_grace = 8;
    realtime reset_fell = -1.0;
    bit valid_at_reset [SLICES];
    bit ready_at_reset [SLICES];
    int valids_at_fall = 0;
    int readys_at_fall = 0;
    int preset_edges = 0;

    // Traffic sources
    // Descriptors and packets of each slice come from two queues of the same
    // jobs. A packet's first beat waits until its descriptor has been taken.

    job_c desc_queue [SLICES][$];
    job_c packet_queue [SLICES][$];
    job_c expect_queue [SLICES][$];
    job_c tail_job [SLICES];
    int   tail_beat [SLICES];
    int   beat_next [SLICES];
    int   beats_planned [SLICES];
    int   beats_sent [SLICES];
    int   desc_count [SLICES];
    int   start_count [SLICES];
    int   serial_next [SLICES];
    bit   sources_on = 1'b0;
    int   in_gap_percent = 0;
    bit   late_descriptors = 1'b0;

    // Egress monitor

    bit           monitor_on = 1'b0;
    int           out_ready_percent = 100;
    bit           out_hold_low [SLICES];
    bit           in_packet [SLICES];
    byte unsigned got_bytes [SLICES][$];
    bit           held [SLICES];
    logic [262:0] held_beat [SLICES];
    longint       last_egress = 0;
    bit           measure_on = 1'b0;
    longint       measure_first [SLICES];
    longint       measure_last [SLICES];
    longint       measure_beats [SLICES];

    longint sent_packets [SLICES];
    longint sent_bytes [SLICES];
    longint dropped [SLICES];
    longint length_errors [SLICES];
    longint bytes_after [SLICES][$];

    // Configuration writes

    logic [31:0] shadow_teid = 32'd0;
    logic [31:0] shadow_entry = 32'd0;
    bit          shadow_valid = 1'b0;

    // Setup helpers

    int           pool_session [$];
    int           pool_template [$];
    logic [31:0]  pool_teid [$];

    // Background feed that keeps every slice's queue topped up

    bit feeding = 1'b0;
    int feed_mode = 0;
    int drain_session = -1;

    // Directed cases from the reference model

    localparam int CASE_WORDS = 1 << 20;
    logic [31:0] case_words [CASE_WORDS];
    longint case_packets [SLICES];
    longint case_bytes [SLICES];
    longint case_drops [SLICES];
    longint case_lenerrs [SLICES];

    // Sequences and checks
    // Everything that waits or is called from many places is a method, so
    // the simulator compiles it once instead of at every call.

    class bench_tasks;

        task finish_run();
            if (checked == 0)
                fail("no packet was checked");
            $display("packets checked %0d, errors %0d", checked, errors);
            $display("FIGURE cycles %0d", cycle);
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors", errors);
                $error("bench failed");
            end
            $finish;
        endtask

        function void window(input version_t history[$], input longint from, input longint upto,
                                       output int low, output int high, output bit before_all);
            low = 0;
            high = -1;
            before_all = 1'b1;
            foreach (history[i]) begin
                if (history[i].committed >= 0 && history[i].committed <= from) begin
                    low = i;
                    before_all = 1'b0;
                end
                if (history[i].issued <= upto)
                    high = i;
            end
        endfunction

        task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                  input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                                  output bit aborted, input bit now = 1'b0);
            int waited;
            aborted = 1'b0;
            error = 1'b0;
            rdata = 32'd0;
            while (apb_busy)
                @(posedge pclk);
            apb_busy = 1'b1;
            // half the accesses that follow another at once go back to back,
            // with no idle cycle between them
            if (!now && !($realtime == apb_last_end && rng_chance(50)))
                @(posedge pclk);
            apb_next_pprot = 3'(rng());
            apb_next_psel = 1'b1;
            apb_next_penable = 1'b0;
            apb_next_pwrite = write;
            apb_next_paddr = address;
            apb_next_pwdata = write ? wdata : 32'd0;
            apb_next_pstrb = write ? strobe : 4'd0;
            -> apb_drive;
            @(posedge pclk);
            if (presetn !== 1'b1) begin
                aborted = 1'b1;
            end else begin
                apb_next_penable = 1'b1;
                -> apb_drive;
                waited = 0;
                forever begin
                    @(posedge pclk);
                    if (presetn !== 1'b1) begin
                        aborted = 1'b1;
                        break;
                    end
                    if (apb_pready === 1'b1) begin
                        rdata = apb_prdata;
                        error = apb_pslverr;
                        if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
                            fail($sformatf("APB access to 0x%03h ended with unknown error or data", address));
                        break;
                    end
                    if ($isunknown(apb_pready))
                        fail("apb_pready unknown during an access");
                    waited++;
                    if (waited > 3000) begin
                        fail($sformatf("APB access to 0x%03h never ended", address));
                        aborted = 1'b1;
                        break;
                    end
                end
            end
            apb_next_psel = 1'b0;
            apb_next_penable = 1'b0;
            -> apb_drive;
            apb_last_end = $realtime;
            apb_busy = 1'b0;
        endtask

        task apb_write(logic [11:0] address, logic [31:0] data);
            logic [31:0] unused;
            bit error;
            bit aborted;
            apb_access(1'b1, address, data, 4'hF, unused, error, aborted);
            if (error || aborted)
                fail($sformatf("APB write of 0x%08h to 0x%03h ended with an error", data, address));
        endtask

        task apb_read(logic [11:0] address, output logic [31:0] data);
            bit error;
            bit aborted;
            apb_access(1'b0, address, 32'd0, 4'h0, data, error, aborted);
            if (error || aborted)
                fail($sformatf("APB read of 0x%03h ended with an error", address));
        endtask

        task apb_expect(logic [11:0] address, logic [31:0] expected, string what);
            logic [31:0] data;
            apb_read(address, data);
            if (data !== expected)
                fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
        endtask

        task set_enable(bit on);
            if (on) begin
                ready_allowed = 1'b1;
                quiet_after_reset = 1'b0;
            end
            apb_write(CTRL, {31'd0, on});
            if (!on)
                ready_allowed = 1'b0;
        endtask

        task wait_ready();
            logic [31:0] data;
            bit error;
            bit aborted;
            int polls;
            bit reported;
            polls = 0;
            reported = 1'b0;
            forever begin
                apb_access(1'b0, STATUS, 32'd0, 4'h0, data, error, aborted);
                if (!error && !aborted && data[0] === 1'b1)
                    break;
                if (!error && !aborted && !reported) begin
                    fail($sformatf("STATUS read 0x%08h without pslverr during the sweep", data));
                    reported = 1'b1;
                end
                polls++;
                if (polls > 2000) begin
                    fail("STATUS.READY never rose");
                    break;
                end
            end
        endtask

        function void add_job(job_c job);
            int s;
            s = job.slice;
            job.serial = serial_next[s];
            serial_next[s]++;
            job.first_beat = beats_planned[s];
            beats_planned[s] += job.beats();
            desc_queue[s].push_back(job);
            packet_queue[s].push_back(job);
        endfunction

        function bit jobs_pending();
            for (int s = 0; s < SLICES; s++)
                if (desc_queue[s].size() > 0 || packet_queue[s].size() > 0 || tail_job[s] != null)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Scoreboard

        function bit same_bytes(input byte unsigned expected[], int s, output string why);
            int size;
            size = got_bytes[s].size();
            if (size != expected.size()) begin
                why = $sformatf("%0d bytes, expected %0d", size, expected.size());
                return 1'b0;
            end
            for (int i = 0; i < size; i++) begin
                if (got_bytes[s][i] != expected[i]) begin
                    why = $sformatf("byte %0d (beat %0d lane %0d) is 0x%02h, expected 0x%02h", i, i / 32, i % 32,
                                    got_bytes[s][i], expected[i]);
                    return 1'b0;
                end
            end
            why = "";
            return 1'b1;
        endfunction

        // Tries every version of session entry, template and chain that the
        // packet may have seen. A version of the session entry that is not
        // valid means the packet may have been dropped.
        function bit match_job(job_c job, int s, bit compare, output bit drop_ok, output string why);
            version_t sessions[$];
            version_t templates[$];
            version_t chains[$];
            int session_low;
            int session_high;
            int template_low;
            int template_high;
            int chain_low;
            int chain_high;
            bit before_all;
            bit unused;
            int template_index;
            int session;
            int chain;
            byte unsigned packet[];
            logic [38:0] entry;
            string first_why;
            bit tried;

            drop_ok = 1'b0;
            why = "";
            if (job.from_file) begin
                if (job.expected.size() == 0) begin
                    drop_ok = 1'b1;
                    why = "the case file expects a drop";
                    return 1'b0;
                end
                if (!compare)
                    return 1'b0;
                if (same_bytes(job.expected, s, why))
                    return 1'b1;
                why = $sformatf("case packet %0d: %s", job.serial, why);
                return 1'b0;
            end

            session = int'(job.desc[12:0]);
            chain = int'(job.desc[20:13]);
            sessions = session_history[session];
            window(sessions, job.t_desc, cycle, session_low, session_high, before_all);
            if (before_all || session_high < 0) begin
                version_t zero;
                zero.value = '0;
                zero.issued = table_cleared;
                zero.committed = table_cleared;
                zero.epoch = 0;
                zero.limit = NEVER;
                sessions.push_front(zero);
                session_high++;
                session_low = 0;
            end
            chains = chain_history[s][chain];
            window(chains, job.t_desc, cycle, chain_low, chain_high, unused);
            first_why = "";
            tried = 1'b0;

            for (int i = session_low; i <= session_high; i++) begin
                entry = sessions[i].value[38:0];
                if (!entry[38]) begin
                    drop_ok = 1'b1;
                    continue;
                end
                if (!compare)
                    continue;
                template_index = int'(entry[37:32]);
                templates = template_history[s][template_index];
                window(templates, job.t_desc, cycle, template_low, template_high, unused);
                for (int t = template_low; t <= template_high; t++) begin
                    bit stale;
                    bit drained;
                    stale = 1'b0;
                    for (int later = t + 1; later < templates.size(); later++)
                        if (templates[later].committed >= 0 && templates[later].committed < sessions[i].issued)
                            stale = 1'b1;
                    drained = templates[t].epoch > sessions[i].limit;
                    for (int c = chain_low; c <= chain_high; c++) begin
                        string this_why;
                        encode(templates[t].value, chains[c].value[127:0], entry[31:0], job, packet);
                        if (same_bytes(packet, s, this_why)) begin
                            if (drained) begin
                                why = $sformatf("job %0d carries TEID 0x%08h of a retired entry with the template written after the drain",
                                                job.serial, entry[31:0]);
                                return 1'b0;
                            end
                            if (stale)
                                continue;
                            if (t > template_low || c > chain_low || i > session_low)
                                newer_matches++;
                            if (t < template_high || c < chain_high || i < session_high)
                                older_matches++;
                            if (!receiver_sums_ok(packet, int'(templates[t].value[60*8 +: 8]), templates[t].value[61*8]))
                                fail($sformatf("slice %0d job %0d: reference packet fails the receiver-side sums", s, job.serial));
                            return 1'b1;
                        end
                        if (!tried) begin
                            first_why = this_why;
                            tried = 1'b1;
                        end
                    end
                end
            end
            if (!tried && !drop_ok)
                first_why = "no version of its template or chain was written";
            why = $sformatf("job %0d (session %0d, chain %0d, LENGTH %0d, %0d bytes offered): %s",
                            job.serial, session, chain, job.length(), job.data.size(), first_why);
            return 1'b0;
        endfunction

        function void count_sent(job_c job, int s);
            int size;
            size = got_bytes[s].size();
            sent_packets[s]++;
            sent_bytes[s] += size;
            bytes_after[s].push_back(sent_bytes[s]);
            if (job.data.size() != job.length())
                length_errors[s]++;
            checked++;
        endfunction

        function void check_packet(int s);
            job_c job;
            bit drop_ok;
            string why;
            forever begin
                if (expect_queue[s].size() == 0) begin
                    fail($sformatf("slice %0d: egress packet of %0d bytes with no descriptor left", s, got_bytes[s].size()));
                    return;
                end
                job = expect_queue[s].pop_front();
                if (match_job(job, s, 1'b1, drop_ok, why)) begin
                    count_sent(job, s);
                    return;
                end
                if (drop_ok) begin
                    dropped[s]++;
                    checked++;
                    continue;
                end
                fail($sformatf("slice %0d: %s", s, why));
                return;
            end
        endfunction

        // Waits for the sources to empty and the egress to fall quiet; jobs still
        // expected then must be ones that may be dropped.
        task wait_idle(int quiet = 400, int limit = 2000000);
            longint start;
            start = cycle;
            forever begin
                @(posedge clk);
                if (!jobs_pending() && cycle - last_egress > quiet && !in_packet[0] && !in_packet[1]
                    && !in_packet[2] && !in_packet[3])
                    break;
                if (cycle - start > limit) begin
                    fail("traffic did not finish");
                    for (int s = 0; s < SLICES; s++)
                        note($sformatf("slice %0d: %0d descriptors and %0d packets unsent, %0d expected", s,
                                       desc_queue[s].size(), packet_queue[s].size(), expect_queue[s].size()));
                    break;
                end
            end
            for (int s = 0; s < SLICES; s++) begin
                while (expect_queue[s].size() > 0) begin
                    job_c job;
                    bit drop_ok;
                    string why;
                    job = expect_queue[s].pop_front();
                    void'(match_job(job, s, 1'b0, drop_ok, why));
                    if (drop_ok) begin
                        dropped[s]++;
                        checked++;
                    end else begin
                        fail($sformatf("slice %0d: job %0d never came out", s, job.serial));
                    end
                end
            end
        endtask

        // Waits until every job offered so far has left, then for a short
        // quiet spell
        task wait_egress(int limit = 20000);
            longint start;
            bit waiting;
            start = cycle;
            do begin
                @(posedge clk);
                waiting = jobs_pending();
                for (int s = 0; s < SLICES; s++)
                    if (expect_queue[s].size() > 0)
                        waiting = 1'b1;
            end while (waiting && cycle - start <= limit);
            wait_idle(40);
        endtask

        task template_write(int s, int index, logic [511:0] value, int index_high = 0);
            version_t version;
            int position;
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(s, w), value[32*w +: 32]);
            template_epoch++;
            version.value = value;
            version.issued = cycle;
            version.committed = -1;
            version.epoch = template_epoch;
            version.limit = NEVER;
            template_history[s][index].push_back(version);
            position = template_history[s][index].size() - 1;
            apb_write(mem_cmd_address(s), {16'd0, 2'(index_high), 6'(index), 8'h01});
            template_history[s][index][position].committed = cycle;
        endtask

        task chain_write(int s, int index, logic [127:0] value);
            version_t version;
            int position;
            for (int w = 0; w < 4; w++)
                apb_write(stage_address(s, w), value[32*w +: 32]);
            version.value = {384'd0, value};
            version.issued = cycle;
            version.committed = -1;
            version.epoch = 0;
            version.limit = NEVER;
            chain_history[s][index].push_back(version);
            position = chain_history[s][index].size() - 1;
            apb_write(mem_cmd_address(s), {16'd0, 8'(index), 8'h05});
            chain_history[s][index][position].committed = cycle;
        endtask

        task session_write(int index, logic [31:0] teid, int template_index, bit valid);
            version_t version;
            int position;
            logic [31:0] entry;
            entry = {23'd0, valid, 2'd0, 6'(template_index)};
            apb_write(TBL_INDEX, 32'(index));
            if (!shadow_valid || teid != shadow_teid)
                apb_write(TBL_TEID, teid);
            if (!shadow_valid || entry != shadow_entry)
                apb_write(TBL_ENTRY, entry);
            shadow_teid = teid;
            shadow_entry = entry;
            shadow_valid = 1'b1;
            version.value = {473'd0, valid, 6'(template_index), teid};
            version.issued = cycle;
            version.committed = -1;
            version.epoch = 0;
            version.limit = NEVER;
            session_history[index].push_back(version);
            position = session_history[index].size() - 1;
            apb_write(TBL_CMD, 32'd1);
            session_history[index][position].committed = cycle;
        endtask

        // Counters

        task read_counter_set(int s, output longint packets, output longint bytes, output longint drops,
                                        output longint lenerrs);
            logic [31:0] low;
            logic [31:0] high;
            apb_read(counter_address(s, 0), low);
            apb_read(counter_address(s, 1), high);
            if (high[31:16] != 16'd0)
                fail($sformatf("slice %0d: PKTS_HI bits 31:16 read 0x%04h", s, high[31:16]));
            packets = {high[15:0], low};
            apb_read(counter_address(s, 2), low);
            apb_read(counter_address(s, 3), high);
            bytes = {high, low};
            apb_read(counter_address(s, 4), low);
            drops = low;
            apb_read(counter_address(s, 5), low);
            lenerrs = low;
        endtask

        task check_counters(string label);
            longint packets;
            longint bytes;
            longint drops;
            longint lenerrs;
            apb_write(SNAPSHOT, 32'd1);
            for (int s = 0; s < SLICES; s++) begin
                read_counter_set(s, packets, bytes, drops, lenerrs);
                if (packets != sent_packets[s] || bytes != sent_bytes[s] || drops != dropped[s]
                    || lenerrs != length_errors[s])
                    fail($sformatf("%s: slice %0d counters read %0d packets, %0d bytes, %0d drops, %0d length errors; expected %0d, %0d, %0d, %0d",
                                   label, s, packets, bytes, drops, lenerrs, sent_packets[s], sent_bytes[s],
                                   dropped[s], length_errors[s]));
            end
            note($sformatf("%s: counters of all slices compared", label));
        endtask

        // Reset handling

        function void clear_traffic_state();
            for (int s = 0; s < SLICES; s++) begin
                if (tail_job[s] == null && packet_queue[s].size() > 0 && beat_next[s] > 0) begin
                    tail_job[s] = packet_queue[s][0];
                    tail_beat[s] = beat_next[s];
                end
                desc_queue[s].delete();
                packet_queue[s].delete();
                expect_queue[s].delete();
                beat_next[s] = 0;
                beats_planned[s] = 0;
                beats_sent[s] = 0;
                desc_count[s] = 0;
                start_count[s] = 0;
                sent_packets[s] = 0;
                sent_bytes[s] = 0;
                dropped[s] = 0;
                length_errors[s] = 0;
                bytes_after[s].delete();
            end
            for (int i = 0; i < 8192; i++)
                session_history[i].delete();
            table_cleared = cycle;
            shadow_valid = 1'b0;
            ready_allowed = 1'b0;
            quiet_after_reset = 1'b1;
        endfunction

        // rst_n falls between clock edges, as from an outside source
        task assert_rst_n();
            #0.3;
            reset_fell = $realtime;
            rst_n = 1'b0;
            reset_grace = 5;
            clear_traffic_state();
        endtask

        task release_rst_n();
            #0.2;
            rst_n = 1'b1;
        endtask

        // template shapes by index: version and T
        function void template_shape(int index, output bit ipv6, output int header_bytes);
            case (index % 8)
                0: begin ipv6 = 1'b0; header_bytes = 40; end
                1: begin ipv6 = 1'b1; header_bytes = 60; end
                2: begin ipv6 = 1'b0; header_bytes = 54; end
                3: begin ipv6 = 1'b0; header_bytes = 41; end
                4: begin ipv6 = 1'b1; header_bytes = 60; end
                5: begin ipv6 = 1'b0; header_bytes = 47; end
                6: begin ipv6 = 1'b0; header_bytes = 60; end
                default: begin ipv6 = 1'b0; header_bytes = 40; end
            endcase
        endfunction

        task setup_templates(int count);
            bit ipv6;
            int header_bytes;
            for (int s = 0; s < SLICES; s++)
                for (int index = 0; index < count; index++) begin
                    template_shape(index, ipv6, header_bytes);
                    template_write(s, index, make_template(ipv6, header_bytes, rng_chance(30)));
                end
        endtask

        // chain 0 is empty, chain 1 is the 4-byte container of a minimum packet
        task setup_chains(int count);
            for (int s = 0; s < SLICES; s++)
                for (int index = 0; index < count; index++) begin
                    case (index)
                        0: chain_write(s, index, make_chain(0, 1'b0));
                        1: chain_write(s, index, make_chain(1, 1'b1));
                        2: chain_write(s, index, make_chain(2, 1'b1));
                        3: chain_write(s, index, make_chain(3, 1'b1));
                        4: chain_write(s, index, make_chain(2, 1'b0));
                        default: chain_write(s, index, make_chain(rng_range(0, 3), rng_chance(70)));
                    endcase
                end
        endtask

        // Sessions spread over the whole table; half of them on template 0.
        task setup_sessions(int count, int templates);
            int chosen [int];
            int index;
            int template_index;
            pool_session.delete();
            pool_template.delete();
            pool_teid.delete();
            for (int k = 0; k < count; k++) begin
                do
                    index = rng_range(0, 8191);
                while (chosen.exists(index));
                chosen[index] = 1;
                pool_session.push_back(index);
                template_index = (k < count / 2) ? 0 : rng_range(0, templates - 1);
                pool_template.push_back(template_index);
                pool_teid.push_back(rng());
            end
            for (int k = 0; k < count; k++)
                session_write(pool_session[k], pool_teid[k], pool_template[k], 1'b1);
        endtask

        function bit in_pool(int session);
            foreach (pool_session[k])
                if (pool_session[k] == session)
                    return 1'b1;
            return 1'b0;
        endfunction

        function int session_outside_pool();
            int session;
            do
                session = rng_range(0, 8191);
            while (in_pool(session));
            return session;
        endfunction

        task write_sessions_again();
            for (int k = 0; k < pool_session.size(); k++)
                session_write(pool_session[k], pool_teid[k], pool_template[k], 1'b1);
        endtask

        // Packets

        function job_c new_job(int s, int session, int chain, int length, int offered);
            job_c job;
            job = new;
            job.slice = s;
            job.data = new[offered];
            foreach (job.data[i])
                job.data[i] = 8'(rng());
            job.desc = make_desc(session, chain, rng_range(0, 63), rng() & 1, rng() & 1, rng() & 7, length,
                                 payload_sum(job, length));
            job.late = rng_range(0, 60);
            return job;
        endfunction

        function int pick_length(int profile);
            int draw;
            draw = rng_range(0, 99);
            case (profile)
                0: begin
                    if (draw < 45) return 20;
                    if (draw < 65) return rng_range(1, 127);
                    if (draw < 90) return rng_range(128, 600);
                    return rng_range(601, 1500);
                end
                1: begin
                    if (draw < 20) return rng_range(1, 64);
                    if (draw < 70) return rng_range(65, 1500);
                    return rng_range(1501, 3000);
                end
                default: return rng_range(1, 400);
            endcase
        endfunction

        // a packet of the uniform mix; a session of template 0 often sends the
        // minimum packet (H = 44, P = 20)
        function job_c mix_job(int s, int profile, int chains);
            int k;
            int chain;
            int length;
            k = rng_range(0, pool_session.size() - 1);
            length = pick_length(profile);
            chain = rng_range(0, chains - 1);
            if (pool_template[k] == 0 && length == 20)
                chain = 1;
            return new_job(s, pool_session[k], chain, length, length);
        endfunction

        function job_c feed_job(int s);
            int length;
            if (feed_mode == 2) begin
                length = rng_range(300, 700);
                return new_job(s, pool_session[rng_range(0, pool_session.size() - 1)], rng_range(0, 4), length,
                               length);
            end
            if (feed_mode == 1) begin
                length = rng_range(1, 200);
                case (rng_range(0, 4))
                    0: return new_job(s, drain_session, rng_range(0, 4), length, length);
                    1: return new_job(s, pool_session[pool_session.size() - 1], 2, length, length);
                    default: return mix_job(s, 2, 5);
                endcase
            end
            return mix_job(s, 2, 5);
        endfunction

        task feed();
            while (feeding) begin
                @(posedge clk);
                if (rst_n !== 1'b1)
                    continue;
                for (int s = 0; s < SLICES; s++)
                    while (packet_queue[s].size() < 12)
                        add_job(feed_job(s));
            end
        endtask

        task feed_start(int mode);
            feed_mode = mode;
            feeding = 1'b1;
            fork
                feed();
            join_none
        endtask

        task measure_start();
            for (int s = 0; s < SLICES; s++) begin
                measure_beats[s] = 0;
                measure_first[s] = 0;
                measure_last[s] = 0;
            end
            measure_on = 1'b1;
        endtask

        function real measured_efficiency();
            real lowest;
            real value;
            lowest = 1000.0;
            for (int s = 0; s < SLICES; s++) begin
                if (measure_beats[s] == 0)
                    value = 0.0;
                else
                    value = 100.0 * real'(measure_beats[s]) / real'(measure_last[s] - measure_first[s] + 1);
                note($sformatf("slice %0d: %0d beats in %0d cycles, %.2f%%", s, measure_beats[s],
                               measure_last[s] - measure_first[s] + 1, value));
                if (value < lowest)
                    lowest = value;
            end
            return lowest;
        endfunction

        // Start and common setup

        task power_on_reset();
            rst_n = 1'b0;
            presetn = 1'b0;
            repeat (6) @(posedge pclk);
            presetn = 1'b1;
            repeat (2) @(posedge clk);
            release_rst_n();
            repeat (4) @(posedge clk);
            monitor_on = 1'b1;
            wait_ready();
        endtask

        task standard_setup(int templates, int chains, int sessions);
            setup_templates(templates);
            setup_chains(chains);
            setup_sessions(sessions, templates);
        endtask

        task run_case_file(string path);
            int fd;
            int position;
            int writes;
            int packets;
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail($sformatf("cannot read the case file %s", path));
                return;
            end
            $fclose(fd);
            for (int i = 0; i < CASE_WORDS; i++)
                case_words[i] = 32'hFFFF_FFFF;
            $readmemh(path, case_words);

            writes = int'(case_words[0]);
            if (writes < 0 || writes > 100000) begin
                fail($sformatf("%s: setup count %0d is out of range", path, writes));
                return;
            end
            for (int i = 0; i < writes; i++)
                apb_write(12'(case_words[1 + 2*i]), case_words[2 + 2*i]);
            position = 1 + 2 * writes;

            packets = 0;
            while (case_words[position] != 32'hFFFF_FFFF) begin
                job_c job;
                int s;
                int offered;
                int expected;
                s = int'(case_words[position]);
                offered = int'(case_words[position + 3]);
                if (s > 3 || offered < 1 || offered > 70000 || position + 4 + (offered + 3) / 4 >= CASE_WORDS) begin
                    fail($sformatf("%s: packet %0d at word %0d is malformed", path, packets, position));
                    return;
                end
                job = new;
                job.slice = s;
                job.from_file = 1'b1;
                job.desc = {case_words[position + 2], case_words[position + 1]};
                job.data = new[offered];
                for (int i = 0; i < offered; i++)
                    job.data[i] = case_words[position + 4 + i / 4][8*(i % 4) +: 8];
                position += 4 + (offered + 3) / 4;
                expected = int'(case_words[position]);
                if (expected < 0 || expected > 70000) begin
                    fail($sformatf("%s: packet %0d expects %0d bytes", path, packets, expected));
                    return;
                end
                job.expected = new[expected];
                for (int i = 0; i < expected; i++)
                    job.expected[i] = case_words[position + 1 + i / 4][8*(i % 4) +: 8];
                position += 1 + (expected + 3) / 4;
                job.late = 0;
                if (expected == 0) begin
                    case_drops[s]++;
                end else begin
                    case_packets[s]++;
                    case_bytes[s] += expected;
                    if (offered != job.length())
                        case_lenerrs[s]++;
                end
                add_job(job);
                packets++;
            end
            note($sformatf("%s: %0d setup writes, %0d packets", path, writes, packets));
            if (packets == 0)
                fail($sformatf("%s holds no packet", path));
        endtask

        task test_directed();
            string directed_path;
            string errors_path;
            longint packets;
            longint bytes;
            longint drops;
            longint lenerrs;
            if (!$value$plusargs("directed=%s", directed_path))
                directed_path = "tests/cases/directed.memh";
            if (!$value$plusargs("errors=%s", errors_path))
                errors_path = "tests/cases/errors.memh";
            sources_on = 1'b1;
            run_case_file(directed_path);
            set_enable(1'b1);
            wait_idle();
            run_case_file(errors_path);
            wait_idle();
            apb_write(SNAPSHOT, 32'd1);
            for (int s = 0; s < SLICES; s++) begin
                read_counter_set(s, packets, bytes, drops, lenerrs);
                if (packets != case_packets[s] || bytes != case_bytes[s] || drops != case_drops[s]
                    || lenerrs != case_lenerrs[s])
                    fail($sformatf("case files: slice %0d counters read %0d packets, %0d bytes, %0d drops, %0d length errors; the files give %0d, %0d, %0d, %0d",
                                   s, packets, bytes, drops, lenerrs, case_packets[s], case_bytes[s], case_drops[s],
                                   case_lenerrs[s]));
            end
            apb_expect(ERROR, 32'd0, "case files");
        endtask

        // Sustained workload, the power run

        task test_workload();
            int packets;
            real lowest;
            if (!$value$plusargs("packets=%d", packets))
                packets = 1200;
            standard_setup(4, 5, 96);
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++)
                    add_job(mix_job(s, 0, 5));
            sources_on = 1'b1;
            measure_start();
            set_enable(1'b1);
            wait_idle();
            measure_on = 1'b0;
            lowest = measured_efficiency();
            $display("FIGURE egress_efficiency_pct %.2f", lowest);
            if (lowest < 99.0)
                note("egress efficiency is below the goal of 99%");
            check_counters("workload");
        endtask

        // Four slices on one bank

        task hotbank_phase(int sessions[SLICES], int packets, output real lowest);
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++) begin
                    job_c job;
                    job = new_job(s, sessions[s], 1, 20, 20);
                    add_job(job);
                end
            measure_start();
            wait_idle();
            measure_on = 1'b0;
            lowest = measured_efficiency();
        endtask

        // Bursts that start on every slice in the same cycle, after a single
        // packet on one slice has left that slice last in the bank's round
        // robin. The last slice waits for the other three, so its lookups pile
        // up behind its head, and each slice turns over four sessions of its
        // own so that no two neighbours in that pile share an entry.
        task hotbank_bursts();
            for (int last = 0; last < SLICES; last++) begin
                add_job(new_job(last, 4 * last, 1, 20, 20));
                wait_egress();
                for (int n = 0; n < 8; n++)
                    for (int s = 0; s < SLICES; s++)
                        add_job(new_job(s, 4 * s + 16 * (n % 4), 1, 20, 20));
                wait_egress();
            end
            note("hotbank: bursts after a single packet on each slice checked");
        endtask

        task test_hotbank();
            int packets;
            int shared_sessions[SLICES];
            int distinct_sessions[SLICES];
            real shared;
            real distinct;
            if (!$value$plusargs("packets=%d", packets))
                packets = 500;
            setup_templates(1);
            setup_chains(2);
            for (int s = 0; s < SLICES; s++) begin
                for (int k = 0; k < 4; k++)
                    session_write(4 * s + 16 * k, rng(), 0, 1'b1);
                shared_sessions[s] = 0;
                distinct_sessions[s] = 4 * s;
            end
            sources_on = 1'b1;
            set_enable(1'b1);
            hotbank_phase(shared_sessions, packets, shared);
            $display("FIGURE hotbank_shared_efficiency_pct %.2f", shared);

            // One bank read serves all four slices here, and every descriptor and
            // payload beat is offered ahead, so no slice may leave an idle cycle
            // between two of its packets.
            for (int s = 0; s < SLICES; s++)
                if (measure_beats[s] != measure_last[s] - measure_first[s] + 1)
                    fail($sformatf("slice %0d: %0d idle cycles between minimum packets on a shared session", s,
                                   measure_last[s] - measure_first[s] + 1 - measure_beats[s]));
            hotbank_phase(distinct_sessions, packets, distinct);
            $display("FIGURE hotbank_distinct_efficiency_pct %.2f", distinct);
            hotbank_bursts();
            check_counters("hotbank");
        endtask

        // Back-pressure and late descriptors

        task test_backpressure();
            int packets;
            if (!$value$plusargs("packets=%d", packets))
                packets = 150;
            standard_setup(8, 6, 32);
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++)
                    add_job(mix_job(s, 1, 6));
            in_gap_percent = 30;
            out_ready_percent = 60;
            late_descriptors = 1'b1;
            sources_on = 1'b1;
            set_enable(1'b1);
            repeat (3000) @(posedge clk);
            out_ready_percent = 15;
            repeat (2000) @(posedge clk);
            out_ready_percent = 90;
            in_gap_percent = 5;
            wait_idle();
            check_counters("backpressure");
        endtask

        // Drops, length errors and descriptor framing

        task test_errors();
            int packets;
            logic [31:0] data;
            int invalid_session;
            int cleared_session;
            if (!$value$plusargs("packets=%d", packets))
                packets = 60;
            standard_setup(4, 5, 16);
            invalid_session = session_outside_pool();
            cleared_session = pool_session[1];
            session_write(cleared_session, rng(), 0, 1'b0);
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++) begin
                    job_c job;
                    int length;
                    int draw;
                    draw = rng_range(0, 9);
                    length = rng_range(1, 300);
                    case (draw)
                        0: job = new_job(s, invalid_session, rng_range(0, 4), length, length);
                        1: job = new_job(s, cleared_session, rng_range(0, 4), length, length);
                        2: job = new_job(s, pool_session[rng_range(2, 15)], rng_range(0, 4), length,
                                         rng_range(1, length));
                        3: begin
                            length = rng_chance(20) ? 0 : length;
                            job = new_job(s, pool_session[rng_range(2, 15)], rng_range(0, 4), length,
                                          length + rng_range(1, 100));
                        end
                        4: job = new_job(s, invalid_session, 1, length, length + rng_range(1, 40));
                        default: job = mix_job(s, 2, 5);
                    endcase
                    // descriptor framing errors only on slices 1 and 3
                    if ((s == 1 || s == 3) && n % 13 == 5) begin
                        case ((n / 13) % 3)
                            0: job.desc_start = 1'b0;
                            1: job.desc_end = 1'b0;
                            default: job.desc_empty = 5'(rng_range(1, 31));
                        endcase
                    end
                    add_job(job);
                end
            sources_on = 1'b1;
            set_enable(1'b1);
            wait_idle();
            check_counters("errors");
            apb_expect(ERROR, 32'h0000_000A, "framing errors of slices 1 and 3");
            apb_write(ERROR, 32'h0000_0000);
            apb_expect(ERROR, 32'h0000_000A, "ERROR after writing 0");
            apb_write(ERROR, 32'h0000_0002);
            apb_expect(ERROR, 32'h0000_0008, "ERROR after clearing bit 1");
            apb_write(ERROR, 32'hFFFF_FFFF);
            apb_expect(ERROR, 32'h0000_0000, "ERROR after clearing all");

            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++)
                    add_job(mix_job(s, 2, 5));
            wait_idle();
            apb_expect(ERROR, 32'h0000_0000, "ERROR after good traffic");
            check_counters("errors, after clearing");
        endtask

        // Configuration during traffic

        task test_config();
            logic [31:0] old_teid;
            logic [31:0] data;
            int polls;
            setup_templates(6);
            setup_chains(5);
            setup_sessions(20, 5);
            for (int k = 0; k < pool_session.size(); k += 3) begin
                pool_template[k] = 2;
                session_write(pool_session[k], pool_teid[k], 2, 1'b1);
            end
            drain_session = session_outside_pool();
            old_teid = rng();
            session_write(drain_session, old_teid, 5, 1'b1);

            in_gap_percent = 10;
            out_ready_percent = 85;
            sources_on = 1'b1;
            feed_start(1);
            set_enable(1'b1);

            // rewrites in use
            repeat (200) @(posedge clk);
            for (int s = 0; s < SLICES; s++)
                template_write(s, 2, make_template(1'b0, 44, 1'b0));
            for (int s = 0; s < SLICES; s++)
                chain_write(s, 2, make_chain(3, 1'b1));
            for (int s = 0; s < SLICES; s++)
                template_write(s, 2, make_template(1'b1, 60, 1'b0));
            for (int s = 0; s < SLICES; s++)
                chain_write(s, 2, make_chain(1, 1'b1));
            for (int k = 1; k < 4; k++) begin
                pool_teid[k] = rng();
                session_write(pool_session[k], pool_teid[k], pool_template[k], 1'b1);
            end
            note("templates, chains and session entries rewritten in use");

            // retire a session and reuse its template
            session_write(drain_session, old_teid, 5, 1'b0);
            for (int s = 0; s < SLICES; s++)
                apb_write(drain_address(s), 32'd1);
            for (int s = 0; s < SLICES; s++) begin
                polls = 0;
                do begin
                    apb_read(drain_address(s), data);
                    polls++;
                end while (data[0] !== 1'b1 && polls < 500);
                if (data[0] !== 1'b1)
                    fail($sformatf("slice %0d: DRAIN never read 1", s));
            end
            foreach (session_history[drain_session][i])
                if (session_history[drain_session][i].value[38])
                    session_history[drain_session][i].limit = template_epoch;
            for (int s = 0; s < SLICES; s++)
                template_write(s, 5, make_template(1'b1, 60, 1'b0));
            session_write(drain_session, old_teid ^ 32'h8000_0001, 5, 1'b1);
            note("session retired after a drain and its template reused");

            repeat (1500) @(posedge clk);
            feeding = 1'b0;
            wait_idle();
            note($sformatf("packets that matched a version newer than at their descriptor %0d, older than the last issued %0d",
                           newer_matches, older_matches));
            check_counters("config");
        endtask

        // rst_n alone

        task read_during_rst_n(int delay_ps);
            logic [31:0] data;
            logic [31:0] pattern;
            bit error;
            bit aborted;
            pattern = 32'hC0DE_0000 | 32'(delay_ps);
            apb_write(stage_address(0, 5), pattern);
            fork
                apb_access(1'b0, stage_address(0, 5), 32'd0, 4'h0, data, error, aborted);
                begin
                    #(delay_ps / 1000.0);
                    assert_rst_n();
                    repeat (8) @(posedge clk);
                    release_rst_n();
                end
            join
            if (aborted)
                fail("APB read across rst_n did not end");
            else if (!error && data !== pattern)
                fail($sformatf("APB read across rst_n returned 0x%08h without an error, expected 0x%08h", data, pattern));
            else
                note($sformatf("APB read across rst_n at %0d ps: %s", delay_ps, error ? string'("error") : string'("right data")));
            wait_ready();
        endtask

        task test_rstn();
            int packets;
            logic [31:0] data;
            bit error;
            bit aborted;
            int waited;
            bit ready_to_reset;

            // reads under way when rst_n falls
            for (int k = 0; k < 8; k++)
                read_during_rst_n(4000 + 7000 * k + rng_range(0, 2000));

            if (!$value$plusargs("packets=%d", packets))
                packets = 40;
            standard_setup(4, 5, 24);
            begin
                job_c job;
                job = new_job(2, pool_session[0], 1, 100, 100);
                job.desc_empty = 5'd3;
                add_job(job);
            end
            sources_on = 1'b1;
            feed_start(2);
            set_enable(1'b1);
            repeat (600) @(posedge clk);

            // Egress held low so descriptors queue up and every source stops
            // inside a packet.
            for (int s = 0; s < SLICES; s++)
                out_hold_low[s] = 1'b1;
            waited = 0;
            do begin
                @(posedge clk);
                waited++;
                ready_to_reset = 1'b1;
                for (int s = 0; s < SLICES; s++) begin
                    if (beat_next[s] == 0 || desc_count[s] - start_count[s] < 2) begin
                        ready_to_reset = 1'b0;
                        out_hold_low[s] = (waited % 8) != 0;
                    end else begin
                        out_hold_low[s] = 1'b1;
                    end
                end
            end while (!ready_to_reset && waited < 4000);
            feeding = 1'b0;
            if (!ready_to_reset)
                fail("could not stop every source inside a packet with descriptors queued");
            repeat (20) @(posedge clk);
            for (int s = 0; s < SLICES; s++)
                note($sformatf("slice %0d: %0d descriptors ahead, source at beat %0d", s,
                               desc_count[s] - start_count[s], beat_next[s]));

            apb_expect(ERROR, 32'h0000_0004, "ERROR before rst_n");
            apb_write(TBL_INDEX, 32'd77);

            // rst_n with an APB read under way and every egress ready low
            apb_write(stage_address(1, 2), 32'h5A5A_1234);
            fork
                begin
                    apb_access(1'b0, stage_address(1, 2), 32'd0, 4'h0, data, error, aborted);
                    if (!error && data !== 32'h5A5A_1234)
                        fail($sformatf("read across rst_n in traffic returned 0x%08h without an error", data));
                end
                begin
                    #23.1;
                    assert_rst_n();
                end
            join
            repeat (10) @(posedge clk);
            if (valids_at_fall == 0)
                fail("no egress beat was waiting when rst_n fell, so out_valid was not seen to fall");
            for (int s = 0; s < SLICES; s++)
                out_hold_low[s] = 1'b0;
            release_rst_n();

            // accesses during the sweep, the first in the first APB cycle
            apb_access(1'b1, CTRL, 32'd1, 4'hF, data, error, aborted, 1'b1);
            if (!error)
                fail("a CTRL write during the table sweep ended without pslverr");
            apb_access(1'b1, TBL_INDEX, 32'h0000_0123, 4'hF, data, error, aborted);
            if (!error)
                fail("a TBL_INDEX write during the table sweep ended without pslverr");
            apb_access(1'b0, CTRL, 32'd0, 4'h0, data, error, aborted);
            if (!error)
                fail($sformatf("a CTRL read during the table sweep gave 0x%08h without pslverr", data));
            wait_ready();
            apb_expect(CTRL, 32'd0, "CTRL written during the sweep");
            apb_expect(ERROR, 32'd0, "ERROR after rst_n");
            apb_expect(TBL_INDEX, 32'd0, "TBL_INDEX after rst_n");
            apb_expect(TBL_TEID, 32'd0, "TBL_TEID after rst_n");
            apb_expect(TBL_ENTRY, 32'd0, "TBL_ENTRY after rst_n");
            check_counters("after rst_n");

            // new traffic, queued before ENABLE so it starts in the first cycle allowed
            write_sessions_again();
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++)
                    add_job(mix_job(s, 2, 5));
            out_ready_percent = 80;
            set_enable(1'b1);
            wait_idle();
            for (int s = 0; s < SLICES; s++)
                if (tail_job[s] != null)
                    fail($sformatf("slice %0d: the tail of the packet cut by the reset was not taken", s));
            check_counters("rst_n");

            // rst_n again with the ingress taking traffic, so its readys are seen to fall
            out_ready_percent = 90;
            feed_start(2);
            repeat (400) @(posedge clk);
            feeding = 1'b0;
            assert_rst_n();
            repeat (10) @(posedge clk);
            if (readys_at_fall == 0)
                fail("no ingress ready was high when rst_n fell in traffic, so none was seen to fall");
            release_rst_n();
            wait_ready();
            write_sessions_again();
            for (int n = 0; n < packets; n++)
                for (int s = 0; s < SLICES; s++)
                    add_job(mix_job(s, 2, 5));
            set_enable(1'b1);
            wait_idle();
            for (int s = 0; s < SLICES; s++)
                if (tail_job[s] != null)
                    fail($sformatf("slice %0d: the tail of the packet cut by the second reset was not taken", s));
            check_counters("second rst_n");
        endtask

        // presetn alone

        task pulse_presetn(real delay_ns);
            #(delay_ns);
            presetn = 1'b0;
            repeat (6) @(posedge pclk);
        endtask

        task test_presetn();
            logic [31:0] data;
            logic [511:0] old_template;
            logic [511:0] new_template;
            logic [511:0] read_back;
            bit error;
            bit aborted;
            standard_setup(4, 5, 24);
            out_ready_percent = 90;
            sources_on = 1'b1;
            feed_start(0);
            set_enable(1'b1);
            repeat (300) @(posedge clk);

            for (int k = 0; k < 3; k++) begin
                // write under way
                apb_write(TBL_TEID, 32'h1111_0000 + k);
                fork
                    apb_access(1'b1, TBL_TEID, 32'h2222_0000 + k, 4'hF, data, error, aborted);
                    pulse_presetn(15.0 + 10.0 * k);
                join
                presetn <= 1'b1;
                apb_access(1'b0, TBL_TEID, 32'd0, 4'h0, data, error, aborted, 1'b1);
                if (error || aborted)
                    fail("the first read after presetn ended with an error");
                else if (data !== 32'h1111_0000 + k && data !== 32'h2222_0000 + k)
                    fail($sformatf("TBL_TEID reads 0x%08h after a write cut by presetn", data));

                // read under way, then a read of another register
                apb_write(stage_address(2, 3), 32'hAAAA_0000 + k);
                apb_write(stage_address(2, 7), 32'h7777_0000 + k);
                fork
                    apb_access(1'b0, stage_address(2, 3), 32'd0, 4'h0, data, error, aborted);
                    pulse_presetn(12.0 + 10.0 * k);
                join
                presetn <= 1'b1;
                apb_access(1'b0, stage_address(2, 7), 32'd0, 4'h0, data, error, aborted, 1'b1);
                if (error || aborted || data !== 32'h7777_0000 + k)
                    fail($sformatf("read after presetn returned 0x%08h (error %0b), expected 0x%08h", data, error,
                                   32'h7777_0000 + k));
            end

            // template write cut by presetn: whole old or whole new
            old_template = make_template(1'b0, 48, 1'b0);
            new_template = make_template(1'b1, 60, 1'b0);
            template_write(3, 40, old_template);
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(3, w), new_template[32*w +: 32]);
            fork
                apb_access(1'b1, mem_cmd_address(3), {16'd0, 8'd40, 8'h01}, 4'hF, data, error, aborted);
                pulse_presetn(16.0);
            join
            presetn <= 1'b1;
            @(posedge pclk);
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(3, w), 32'd0);
            apb_write(mem_cmd_address(3), {16'd0, 8'd40, 8'h02});
            for (int w = 0; w < 16; w++)
                apb_read(stage_address(3, w), read_back[32*w +: 32]);
            if (read_back !== old_template && read_back !== new_template)
                fail("template write cut by presetn left a mix of old and new");
            else
                note($sformatf("template write cut by presetn: %s", read_back === new_template ? "done" : "not done"));

            feeding = 1'b0;
            wait_idle();
            check_counters("presetn");
        endtask

        // Registers and the rest

        task test_registers();
            logic [31:0] data;
            logic [511:0] value;
            logic [511:0] read_back;
            logic [127:0] chain;
            bit error;
            bit aborted;
            logic [11:0] unmapped [10];
            int indices [4];
            logic [31:0] teids [4];
            longint packets;
            longint bytes;
            longint drops;
            longint lenerrs;
            longint sent_before;
            longint sent_after;
            logic [511:0] zero_templates [2];
            job_c zero_jobs [2];
            byte unsigned packet[];

            apb_expect(CTRL, 32'd0, "CTRL after reset");
            apb_expect(ERROR, 32'd0, "ERROR after reset");
            apb_expect(STATUS, 32'd1, "STATUS after the sweep");
            for (int s = 0; s < SLICES; s++)
                apb_expect(drain_address(s), 32'd1, "DRAIN with no drain pending");

            // writes to read-only and reads of write-only registers, no error
            apb_write(STATUS, 32'd0);
            apb_expect(STATUS, 32'd1, "STATUS after a write of 0");
            apb_write(SNAPSHOT, 32'd1);
            apb_expect(SNAPSHOT, 32'd0, "SNAPSHOT after a write of 1");

            // field widths
            apb_write(TBL_INDEX, 32'hFFFF_FFFF);
            apb_expect(TBL_INDEX, 32'h0000_1FFF, "TBL_INDEX");
            apb_write(TBL_ENTRY, 32'hFFFF_FFFF);
            apb_expect(TBL_ENTRY, 32'h0000_013F, "TBL_ENTRY");
            apb_write(TBL_TEID, 32'h89AB_CDEF);
            apb_expect(TBL_TEID, 32'h89AB_CDEF, "TBL_TEID");
            apb_expect(12'h016, 32'h89AB_CDEF, "TBL_TEID at a byte address");

            // unmapped addresses and partial strobes
            unmapped = '{12'h020, 12'h0FC, 12'h148, 12'h17C, 12'h1C8, 12'h318, 12'h31C, 12'h378, 12'h380, 12'hFFC};
            foreach (unmapped[i]) begin
                apb_access(1'b1, unmapped[i], 32'h0000_0001, 4'hF, data, error, aborted);
                if (!error)
                    fail($sformatf("write to unmapped 0x%03h ended without pslverr", unmapped[i]));
                apb_access(1'b0, unmapped[i], 32'd0, 4'h0, data, error, aborted);
                if (!error)
                    fail($sformatf("read of unmapped 0x%03h ended without pslverr", unmapped[i]));
            end
            apb_access(1'b1, TBL_TEID, 32'h1234_5678, 4'h3, data, error, aborted);
            if (!error)
                fail("TBL_TEID write with pstrb 0x3 ended without pslverr");
            apb_access(1'b1, CTRL, 32'h0000_0001, 4'h1, data, error, aborted);
            if (!error)
                fail("CTRL write with pstrb 0x1 ended without pslverr");
            apb_access(1'b1, stage_address(1, 4), 32'hDEAD_BEEF, 4'h0, data, error, aborted);
            if (!error)
                fail("STAGE write with pstrb 0 ended without pslverr");
            apb_expect(TBL_TEID, 32'h89AB_CDEF, "TBL_TEID after a partial write");
            apb_expect(CTRL, 32'd0, "CTRL after a partial write");

            // MEM_CMD holds the last value written
            apb_write(mem_cmd_address(2), 32'hFFFF_FFFC);
            apb_expect(mem_cmd_address(2), 32'h0000_FF04, "MEM_CMD with neither bit");

            // template and chain read-back, index bits 15:14 ignored for a template
            value = make_template(1'b1, 60, 1'b1);
            template_write(1, 7, value, 3);
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(1, w), 32'h0F0F_0000 + w);
            apb_write(mem_cmd_address(1), {16'd0, 8'd7, 8'h02});
            for (int w = 0; w < 16; w++)
                apb_read(stage_address(1, w), read_back[32*w +: 32]);
            if (read_back !== value)
                fail("template 7 of slice 1 read back wrong");
            chain = make_chain(3, 1'b1);
            chain_write(2, 200, chain);
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(2, w), 32'h5500_0000 + w);
            apb_write(mem_cmd_address(2), {16'd0, 8'd200, 8'h06});
            for (int w = 0; w < 4; w++)
                apb_expect(stage_address(2, w), chain[32*w +: 32], "chain 200 read back");
            for (int w = 4; w < 16; w++)
                apb_expect(stage_address(2, w), 32'h5500_0000 + w, "staging words beyond a chain read");
            apb_write(mem_cmd_address(2), 32'h0000_C807);
            apb_expect(mem_cmd_address(2), 32'h0000_C807, "MEM_CMD with both bits");
            apb_expect(stage_address(2, 0), chain[31:0], "staging word after MEM_CMD with both bits");

            // a MEM_CMD write leaves the staging register as it was, so one image
            // can go to a second template without being written again
            value = make_template(1'b0, 47, 1'b0);
            template_write(0, 11, value);
            for (int w = 0; w < 16; w++)
                apb_expect(stage_address(0, w), value[32*w +: 32], "staging word after a template write");
            apb_write(mem_cmd_address(0), {16'd0, 8'd12, 8'h01});
            for (int w = 0; w < 16; w++)
                apb_write(stage_address(0, w), ~value[32*w +: 32]);
            apb_write(mem_cmd_address(0), {16'd0, 8'd12, 8'h02});
            for (int w = 0; w < 16; w++)
                apb_read(stage_address(0, w), read_back[32*w +: 32]);
            if (read_back !== value)
                fail("template 12 of slice 0, written from the staging register that template 11 left, read back wrong");
            chain = make_chain(2, 1'b1);
            chain_write(0, 33, chain);
            for (int w = 0; w < 4; w++)
                apb_expect(stage_address(0, w), chain[32*w +: 32], "staging word after a chain write");
            for (int w = 4; w < 16; w++)
                apb_expect(stage_address(0, w), value[32*w +: 32], "staging word beyond a chain write");

            // session table read-back
            indices = '{0, 1, 8191, 4098};
            foreach (indices[i]) begin
                teids[i] = rng();
                session_write(indices[i], teids[i], i + 3, i != 2);
            end
            foreach (indices[i]) begin
                apb_write(TBL_TEID, 32'h0BAD_0BAD);
                apb_write(TBL_ENTRY, 32'd0);
                apb_write(TBL_INDEX, 32'(indices[i]));
                apb_write(TBL_CMD, 32'd2);
                apb_expect(TBL_TEID, teids[i], "TBL_TEID read back");
                apb_expect(TBL_ENTRY, {23'd0, i != 2, 2'd0, 6'(i + 3)}, "TBL_ENTRY read back");
            end
            apb_expect(TBL_CMD, 32'd0, "TBL_CMD after a read command");
            apb_write(TBL_TEID, 32'h0BAD_0BAD);
            apb_write(TBL_CMD, 32'd3);
            apb_write(TBL_CMD, 32'd0);
            apb_expect(TBL_TEID, 32'h0BAD_0BAD, "TBL_TEID after TBL_CMD with both bits");
            shadow_valid = 1'b0;

            // drain with nothing in flight
            apb_write(drain_address(3), 32'd1);
            repeat (20) @(posedge pclk);
            apb_expect(drain_address(3), 32'd1, "DRAIN of an idle slice");

            // traffic with snapshots taken while packets flow
            standard_setup(4, 5, 24);
            sources_on = 1'b1;
            out_ready_percent = 95;
            feed_start(0);
            set_enable(1'b1);
            for (int k = 0; k < 4; k++) begin
                repeat (400 + 300 * k) @(posedge clk);
                sent_before = sent_packets[k];
                apb_write(SNAPSHOT, 32'd1);
                sent_after = sent_packets[k];
                read_counter_set(k, packets, bytes, drops, lenerrs);
                if (packets < sent_before || packets > sent_after)
                    fail($sformatf("slice %0d: snapshot of %0d packets outside %0d to %0d", k, packets, sent_before,
                                   sent_after));
                else if (packets > 0 && packets <= bytes_after[k].size() && bytes != bytes_after[k][packets - 1])
                    fail($sformatf("slice %0d: snapshot of %0d packets holds %0d bytes, expected %0d", k, packets, bytes,
                                   bytes_after[k][packets - 1]));
                else
                    note($sformatf("slice %0d: snapshot in traffic at %0d packets", k, packets));
            end

            // ingress stopped and started again in mid-traffic
            set_enable(1'b0);
            repeat (300) @(posedge clk);
            set_enable(1'b1);
            repeat (500) @(posedge clk);
            feeding = 1'b0;
            wait_idle();
            check_counters("registers");

            // counter registers ignore writes
            for (int s = 0; s < SLICES; s++)
                for (int r = 0; r < 6; r++)
                    apb_write(counter_address(s, r), 32'hFFFF_FFFF);
            for (int s = 0; s < SLICES; s++) begin
                read_counter_set(s, packets, bytes, drops, lenerrs);
                if (packets != sent_packets[s] || bytes != sent_bytes[s] || drops != dropped[s]
                    || lenerrs != length_errors[s])
                    fail($sformatf("slice %0d: counters read %0d, %0d, %0d, %0d after writes of all ones", s,
                                   packets, bytes, drops, lenerrs));
            end

            // IPv4 header checksums of 0x0000, sent as they are
            zero_templates[0] = with_zero_checksum(make_template(1'b0, 40, 1'b0), 40 + 300);
            zero_templates[1] = with_zero_checksum(make_template(1'b0, 47, 1'b0), 44 + 77);
            template_write(2, 9, zero_templates[0]);
            template_write(3, 9, zero_templates[1]);
            session_write(778, 32'h0C0F_FEE0, 9, 1'b1);
            zero_jobs[0] = new_job(2, 778, 0, 300, 300);
            zero_jobs[1] = new_job(3, 778, 1, 77, 77);
            for (int k = 0; k < 2; k++) begin
                int base;
                base = int'(zero_templates[k][60*8 +: 8]) - 40;
                encode(zero_templates[k], chain_history[k + 2][k][$].value[127:0], 32'h0C0F_FEE0, zero_jobs[k], packet);
                if ({packet[base + 10], packet[base + 11]} != 16'h0000)
                    fail($sformatf("slice %0d: the zero checksum case was built with 0x%02h%02h", k + 2,
                                   packet[base + 10], packet[base + 11]));
                add_job(zero_jobs[k]);
            end

            // largest packets: IPv6 and IPv4 lengths at 65535
            template_write(0, 8, make_template(1'b1, 60, 1'b0));
            template_write(1, 8, make_template(1'b0, 40, 1'b0));
            session_write(777, 32'hFEED_F00D, 8, 1'b1);
            add_job(new_job(0, 777, 3, 65503, 65503));
            add_job(new_job(1, 777, 3, 65483, 65483));
            wait_idle();
            check_counters("largest packets");
        endtask

    endclass

    bench_tasks seq = new;

    // Clocks

    initial begin : main_clock
        string text;
        if ($value$plusargs("period_ns=%s", text))
            clk_period = text.atoreal();
        forever
            #(clk_period / 2.0) clk = ~clk;
    end

    initial begin : apb_clock
        string text;
        string name;
        // APB at 100 MHz where accesses meet resets, faster elsewhere to
        // shorten the setup
        if (!$value$plusargs("test=%s", name))
            name = "directed";
        if (name != "directed" && name != "rstn" && name != "presetn")
            pclk_period = 4.0;
        if ($value$plusargs("pclk_ns=%s", text))
            pclk_period = text.atoreal();
        #1.37;
        forever
            #(pclk_period / 2.0) pclk = ~pclk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Inputs idle at time zero

    initial begin
        for (int s = 0; s < SLICES; s++) begin
            desc_valid[s] = 1'b0;
            desc_data[s] = '0;
            desc_start[s] = 1'b0;
            desc_end[s] = 1'b0;
            desc_empty[s] = '0;
            pkt_valid[s] = 1'b0;
            pkt_data[s] = '0;
            pkt_start[s] = 1'b0;
            pkt_end[s] = 1'b0;
            pkt_empty[s] = '0;
            out_ready[s] = 1'b0;
        end
    end

    // APB pins

    always @(apb_drive) begin : apb_pins
        apb_psel <= apb_next_psel;
        apb_penable <= apb_next_penable;
        apb_pwrite <= apb_next_pwrite;
        apb_paddr <= apb_next_paddr;
        apb_pwdata <= apb_next_pwdata;
        apb_pstrb <= apb_next_pstrb;
        apb_pprot <= apb_next_pprot;
    end

    // Design under test

    gtpu_encap dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .pclk                    (pclk),
        .presetn                 (presetn),
        .in0_desc_valid          (desc_valid[0]),
        .in0_desc_ready          (desc_ready[0]),
        .in0_desc_data           (desc_data[0]),
        .in0_desc_start          (desc_start[0]),
        .in0_desc_end            (desc_end[0]),
        .in0_desc_empty          (desc_empty[0]),
        .in0_pkt_valid           (pkt_valid[0]),
        .in0_pkt_ready           (pkt_ready[0]),
        .in0_pkt_data            (pkt_data[0]),
        .in0_pkt_start           (pkt_start[0]),
        .in0_pkt_end             (pkt_end[0]),
        .in0_pkt_empty           (pkt_empty[0]),
        .out0_valid              (out_valid[0]),
        .out0_ready              (out_ready[0]),
        .out0_data               (out_data[0]),
        .out0_start              (out_start[0]),
        .out0_end                (out_end[0]),
        .out0_empty              (out_empty[0]),
        .in1_desc_valid          (desc_valid[1]),
        .in1_desc_ready          (desc_ready[1]),
        .in1_desc_data           (desc_data[1]),
        .in1_desc_start          (desc_start[1]),
        .in1_desc_end            (desc_end[1]),
        .in1_desc_empty          (desc_empty[1]),
        .in1_pkt_valid           (pkt_valid[1]),
        .in1_pkt_ready           (pkt_ready[1]),
        .in1_pkt_data            (pkt_data[1]),
        .in1_pkt_start           (pkt_start[1]),
        .in1_pkt_end             (pkt_end[1]),
        .in1_pkt_empty           (pkt_empty[1]),
        .out1_valid              (out_valid[1]),
        .out1_ready              (out_ready[1]),
        .out1_data               (out_data[1]),
        .out1_start              (out_start[1]),
        .out1_end                (out_end[1]),
        .out1_empty              (out_empty[1]),
        .in2_desc_valid          (desc_valid[2]),
        .in2_desc_ready          (desc_ready[2]),
        .in2_desc_data           (desc_data[2]),
        .in2_desc_start          (desc_start[2]),
        .in2_desc_end            (desc_end[2]),
        .in2_desc_empty          (desc_empty[2]),
        .in2_pkt_valid           (pkt_valid[2]),
        .in2_pkt_ready           (pkt_ready[2]),
        .in2_pkt_data            (pkt_data[2]),
        .in2_pkt_start           (pkt_start[2]),
        .in2_pkt_end             (pkt_end[2]),
        .in2_pkt_empty           (pkt_empty[2]),
        .out2_valid              (out_valid[2]),
        .out2_ready              (out_ready[2]),
        .out2_data               (out_data[2]),
        .out2_start              (out_start[2]),
        .out2_end                (out_end[2]),
        .out2_empty              (out_empty[2]),
        .in3_desc_valid          (desc_valid[3]),
        .in3_desc_ready          (desc_ready[3]),
        .in3_desc_data           (desc_data[3]),
        .in3_desc_start          (desc_start[3]),
        .in3_desc_end            (desc_end[3]),
        .in3_desc_empty          (desc_empty[3]),
        .in3_pkt_valid           (pkt_valid[3]),
        .in3_pkt_ready           (pkt_ready[3]),
        .in3_pkt_data            (pkt_data[3]),
        .in3_pkt_start           (pkt_start[3]),
        .in3_pkt_end             (pkt_end[3]),
        .in3_pkt_empty           (pkt_empty[3]),
        .out3_valid              (out_valid[3]),
        .out3_ready              (out_ready[3]),
        .out3_data               (out_data[3]),
        .out3_start              (out_start[3]),
        .out3_end                (out_end[3]),
        .out3_empty              (out_empty[3]),
        .apb_psel                (apb_psel),
        .apb_penable             (apb_penable),
        .apb_pwrite              (apb_pwrite),
        .apb_paddr               (apb_paddr),
        .apb_pwdata              (apb_pwdata),
        .apb_pstrb               (apb_pstrb),
        .apb_pprot               (apb_pprot),
        .apb_pready              (apb_pready),
        .apb_prdata              (apb_prdata),
        .apb_pslverr             (apb_pslverr),
        .scan_en                 (1'b0),
        .scan_in                 (20'd0),
        .scan_out                (scan_out)
    );

    // rst_n and presetn checks
    // From the fifth clock edge after rst_n falls, the ingress readys and the
    // egress valids must be low, and they stay low until ENABLE is written.
    // At an edge the outputs still hold what the previous edge gave them.

    always @(posedge clk) begin : reset_checks
        if (rst_n !== 1'b1 && $realtime > reset_fell)
            reset_edges <= reset_edges + 1;
        else
            reset_edges <= 0;
        if (rst_n !== 1'b1 && monitor_on) begin
            if (reset_edges == 0) begin
                valids_at_fall = 0;
                readys_at_fall = 0;
            end
            for (int s = 0; s < SLICES; s++) begin
                if (reset_edges == 0) begin
                    valid_at_reset[s] = out_valid[s] === 1'b1;
                    ready_at_reset[s] = desc_ready[s] === 1'b1 || pkt_ready[s] === 1'b1;
                    valids_at_fall += int'(valid_at_reset[s]);
                    readys_at_fall += int'(ready_at_reset[s]);
                end else begin
                    if (valid_at_reset[s] && out_valid[s] === 1'b0) begin
                        note($sformatf("slice %0d: out_valid fell %0d clock edges after rst_n", s, reset_edges));
                        valid_at_reset[s] = 1'b0;
                    end
                    if (ready_at_reset[s] && desc_ready[s] === 1'b0 && pkt_ready[s] === 1'b0) begin
                        note($sformatf("slice %0d: ingress ready fell %0d clock edges after rst_n", s, reset_edges));
                        ready_at_reset[s] = 1'b0;
                    end
                end
            end
        end
        if ((rst_n !== 1'b1 && reset_edges >= reset_grace) || (rst_n === 1'b1 && quiet_after_reset)) begin
            for (int s = 0; s < SLICES; s++) begin
                if (out_valid[s] !== 1'b0)
                    fail(rst_n === 1'b1 ? $sformatf("slice %0d: out_valid is %b after rst_n and before ENABLE", s, out_valid[s])
                                         : $sformatf("slice %0d: out_valid is still %b %0d clock edges after rst_n fell", s,
                                                     out_valid[s], reset_edges));
            end
        end
        if ((rst_n !== 1'b1 && reset_edges >= reset_grace) || (rst_n === 1'b1 && !ready_allowed)) begin
            for (int s = 0; s < SLICES; s++) begin
                if (desc_ready[s] !== 1'b0 || pkt_ready[s] !== 1'b0)
                    fail($sformatf("slice %0d: ingress ready (descriptor %b, packet %b) while the ingress is off",
                                   s, desc_ready[s], pkt_ready[s]));
            end
        end
    end

    always @(posedge pclk) begin : preset_checks
        if (presetn !== 1'b1)
            preset_edges <= preset_edges + 1;
        else
            preset_edges <= 0;
        if (presetn !== 1'b1 && preset_edges >= 3 && apb_pready !== 1'b0)
            fail($sformatf("apb_pready is %b during presetn", apb_pready));
    end

    // Sources of every slice

    always @(posedge clk) begin : sources
        for (int s = 0; s < SLICES; s++) begin
            job_c job;
            logic next_desc_valid;
            logic next_pkt_valid;

            if (rst_n !== 1'b1) begin
                desc_valid[s] <= 1'b0;
                pkt_valid[s] <= 1'b0;
                continue;
            end

            // descriptor
            next_desc_valid = desc_valid[s];
            if (desc_valid[s] === 1'b1 && desc_ready[s] === 1'b1) begin
                job = desc_queue[s].pop_front();
                job.t_desc = cycle;
                expect_queue[s].push_back(job);
                desc_count[s]++;
                next_desc_valid = 1'b0;
            end
            if (!next_desc_valid && sources_on && desc_queue[s].size() > 0 && !rng_chance(in_gap_percent)) begin
                job = desc_queue[s][0];
                if (!late_descriptors || beats_sent[s] + job.late >= job.first_beat) begin
                    desc_data[s] <= job.desc;
                    desc_start[s] <= job.desc_start;
                    desc_end[s] <= job.desc_end;
                    desc_empty[s] <= job.desc_empty;
                    next_desc_valid = 1'b1;
                end
            end
            desc_valid[s] <= next_desc_valid;

            // packet
            next_pkt_valid = pkt_valid[s];
            if (pkt_valid[s] === 1'b1 && pkt_ready[s] === 1'b1) begin
                if (tail_job[s] != null) begin
                    tail_beat[s]++;
                    if (tail_beat[s] == tail_job[s].beats())
                        tail_job[s] = null;
                end else begin
                    job = packet_queue[s][0];
                    if (beat_next[s] == 0) begin
                        if (job.t_desc < 0)
                            fail($sformatf("slice %0d job %0d: first beat went ahead of its descriptor", s, job.serial));
                        start_count[s]++;
                    end
                    beat_next[s]++;
                    beats_sent[s]++;
                    if (beat_next[s] == job.beats()) begin
                        void'(packet_queue[s].pop_front());
                        beat_next[s] = 0;
                    end
                end
                next_pkt_valid = 1'b0;
            end
            if (!next_pkt_valid && sources_on && !rng_chance(in_gap_percent)) begin
                if (tail_job[s] != null) begin
                    pkt_data[s] <= tail_job[s].beat(tail_beat[s]);
                    pkt_start[s] <= 1'b0;
                    pkt_end[s] <= tail_beat[s] == tail_job[s].beats() - 1;
                    pkt_empty[s] <= tail_job[s].beat_empty(tail_beat[s]);
                    next_pkt_valid = 1'b1;
                end else if (packet_queue[s].size() > 0) begin
                    job = packet_queue[s][0];
                    if (beat_next[s] > 0 || job.t_desc >= 0) begin
                        pkt_data[s] <= job.beat(beat_next[s]);
                        pkt_start[s] <= beat_next[s] == 0;
                        pkt_end[s] <= beat_next[s] == job.beats() - 1;
                        pkt_empty[s] <= job.beat_empty(beat_next[s]);
                        next_pkt_valid = 1'b1;
                    end
                end
            end
            pkt_valid[s] <= next_pkt_valid;
        end
    end

    // descriptor no later than the first beat of its packet
    for (genvar s = 0; s < SLICES; s++) begin : source_rule
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                         (pkt_valid[s] && pkt_ready[s] && pkt_start[s])
                         |-> (desc_count[s] + int'(desc_valid[s] && desc_ready[s]) > start_count[s]))
        else $error("slice %0d: a packet began before its descriptor", s);
    end

    // Egress monitor of every slice

    always @(posedge clk) begin : egress
        for (int s = 0; s < SLICES; s++) begin
            logic [262:0] beat;
            int used;

            out_ready[s] <= !out_hold_low[s] && rng_chance(out_ready_percent);

            if (rst_n !== 1'b1 || !monitor_on) begin
                in_packet[s] = 1'b0;
                held[s] = 1'b0;
                got_bytes[s].delete();
                continue;
            end

            beat = {out_start[s], out_end[s], out_empty[s], out_data[s]};
            if ($isunknown(out_valid[s]))
                fail($sformatf("slice %0d: out_valid unknown", s));
            if (held[s] && (out_valid[s] !== 1'b1 || beat !== held_beat[s]))
                fail($sformatf("slice %0d: a stalled egress beat was withdrawn or changed", s));
            held[s] = out_valid[s] === 1'b1 && out_ready[s] !== 1'b1;
            held_beat[s] = beat;

            if (out_valid[s] === 1'b1 && out_ready[s] === 1'b1) begin
                last_egress = cycle;
                if (measure_on) begin
                    if (measure_beats[s] == 0)
                        measure_first[s] = cycle;
                    measure_last[s] = cycle;
                    measure_beats[s]++;
                end
                if ($isunknown(beat)) begin
                    fail($sformatf("slice %0d: egress beat with unknown bits", s));
                end else begin
                    if (out_start[s]) begin
                        if (in_packet[s])
                            fail($sformatf("slice %0d: start inside a packet after %0d bytes", s, got_bytes[s].size()));
                        in_packet[s] = 1'b1;
                        got_bytes[s].delete();
                    end
                    if (!in_packet[s]) begin
                        fail($sformatf("slice %0d: egress beat outside a packet", s));
                    end else begin
                        if (!out_end[s] && out_empty[s] != 5'd0)
                            fail($sformatf("slice %0d: empty %0d on a beat without end", s, out_empty[s]));
                        used = out_end[s] ? 32 - int'(out_empty[s]) : 32;
                        for (int i = 0; i < 32; i++) begin
                            if (i < used)
                                got_bytes[s].push_back(out_data[s][8*i +: 8]);
                            else if (out_data[s][8*i +: 8] != 8'd0)
                                fail($sformatf("slice %0d: unused byte %0d of the last beat is 0x%02h", s, i,
                                               out_data[s][8*i +: 8]));
                        end
                        if (out_end[s]) begin
                            in_packet[s] = 1'b0;
                            seq.check_packet(s);
                        end
                    end
                end
            end
        end
    end

    // Run selection and watchdog

    initial begin : watchdog
        int limit_us;
        if (!$value$plusargs("watchdog_us=%d", limit_us))
            limit_us = 600;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
        seq.finish_run();
    end

    initial begin : run
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($value$plusargs("test=%s", test_name));
        rng_seed(longint'(seed));
        note($sformatf("test %s, seed %0d", test_name, seed));
        seq.power_on_reset();
        case (test_name)
            "directed": seq.test_directed();
            "workload": seq.test_workload();
            "hotbank": seq.test_hotbank();
            "backpressure": seq.test_backpressure();
            "errors": seq.test_errors();
            "config": seq.test_config();
            "rstn": seq.test_rstn();
            "presetn": seq.test_presetn();
            "registers": seq.test_registers();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        seq.finish_run();
    end

endmodule
