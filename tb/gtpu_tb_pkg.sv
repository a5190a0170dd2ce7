// Reference encoder, packet records and random numbers of the top-level testbench
package gtpu_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // Random numbers
    // The bench keeps its own generator, so a seed gives the same traffic in
    // every simulator and whatever the simulator does to $urandom.

    longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

    function automatic void rng_seed(longint unsigned seed);
        rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
        if (rng_state == 0)
            rng_state = 1;
    endfunction

    function automatic int unsigned rng();
        longint unsigned product;
        rng_state = rng_state ^ (rng_state >> 12);
        rng_state = rng_state ^ (rng_state << 25);
        rng_state = rng_state ^ (rng_state >> 27);
        product = rng_state * 64'h2545_F491_4F6C_DD1D;
        return product[63:32];
    endfunction

    function automatic int rng_range(int low, int high);
        return low + int'(rng() % (high - low + 1));
    endfunction

    function automatic bit rng_chance(int percent);
        return int'(rng() % 100) < percent;
    endfunction

    // Ones' complement arithmetic

    function automatic logic [15:0] oc_add(logic [15:0] a, logic [15:0] b);
        logic [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[15:0] + {15'd0, sum[16]};
    endfunction

    // Packet record
    // One packet as the bench offers it, and its expected egress where a
    // case file gives it.

    class job_c;
        int           slice;
        int           serial;
        logic [63:0]  desc;
        logic         desc_start = 1'b1;
        logic         desc_end = 1'b1;
        logic [4:0]   desc_empty = 5'd0;
        byte unsigned data[];
        int           first_beat;
        int           late;
        longint       t_desc = -1;
        bit           from_file;
        byte unsigned expected[];

        function int beats();
            return (data.size() + 31) / 32;
        endfunction

        function logic [255:0] beat(int index);
            logic [255:0] word;
            word = '0;
            for (int i = 0; i < 32; i++)
                if (32 * index + i < data.size())
                    word[8*i +: 8] = data[32 * index + i];
            return word;
        endfunction

        function logic [4:0] beat_empty(int index);
            if (index != beats() - 1)
                return 5'd0;
            return 5'(32 * beats() - data.size());
        endfunction

        function int length();
            return int'(desc[47:32]);
        endfunction
    endclass

    // Descriptor fields

    function automatic logic [63:0] make_desc(int session, int chain, int qfi, int rqi, int ppp, int ppi,
                                              int length, logic [15:0] psum);
        logic [63:0] d;
        d[12:0]  = 13'(session);
        d[20:13] = 8'(chain);
        d[26:21] = 6'(qfi);
        d[27]    = 1'(rqi);
        d[28]    = 1'(ppp);
        d[31:29] = 3'(ppi);
        d[47:32] = 16'(length);
        d[63:48] = psum;
        return d;
    endfunction

    // payload sum of the first length bytes, zeros past the data
    function automatic logic [15:0] payload_sum(job_c job, int length);
        logic [15:0] sum;
        logic [7:0]  high;
        logic [7:0]  low;
        sum = 16'd0;
        for (int i = 0; i < length; i += 2) begin
            high = (i < job.data.size()) ? job.data[i] : 8'd0;
            low = (i + 1 < length && i + 1 < job.data.size()) ? job.data[i + 1] : 8'd0;
            sum = oc_add(sum, {high, low});
        end
        return sum;
    endfunction

    // Template builder
    // Bytes ahead of the IP header are random, addresses and ports are
    // random, and both partial sums are computed here.

    function automatic logic [511:0] make_template(bit ipv6, int header_bytes, bit spare);
        byte unsigned b[64];
        logic [511:0] packed_bytes;
        logic [15:0] s4;
        logic [15:0] s6;
        int base;
        int udp;
        int gpdu;
        int address_first;
        int address_last;

        foreach (b[i])
            b[i] = 8'd0;
        base = ipv6 ? header_bytes - 60 : header_bytes - 40;
        udp = header_bytes - 20;
        gpdu = header_bytes - 12;
        for (int i = 0; i < base; i++)
            b[i] = 8'(rng());

        if (ipv6) begin
            b[base] = 8'h60 | 8'(rng() & 15);
            b[base + 1] = 8'(rng());
            b[base + 2] = 8'(rng());
            b[base + 3] = 8'(rng());
            b[base + 6] = 8'd17;
            b[base + 7] = 8'(rng_range(1, 255));
            address_first = base + 8;
            address_last = base + 39;
        end else begin
            b[base] = 8'h45;
            b[base + 1] = 8'(rng());
            b[base + 4] = 8'(rng());
            b[base + 5] = 8'(rng());
            b[base + 6] = 8'h40;
            b[base + 8] = 8'(rng_range(1, 255));
            b[base + 9] = 8'd17;
            address_first = base + 12;
            address_last = base + 19;
        end
        for (int i = address_first; i <= address_last; i++)
            b[i] = 8'(rng());

        // UDP ports and the G-PDU header with E set
        b[udp] = 8'(rng());
        b[udp + 1] = 8'(rng());
        b[udp + 2] = 8'h08;
        b[udp + 3] = 8'h68;
        b[gpdu] = 8'h34;
        b[gpdu + 1] = 8'hFF;
        b[gpdu + 8] = 8'(rng());
        b[gpdu + 9] = 8'(rng());
        b[gpdu + 10] = 8'(rng());

        // partial sums
        if (!ipv6) begin
            s4 = 16'd0;
            for (int i = 0; i < 20; i += 2)
                s4 = oc_add(s4, {b[base + i], b[base + i + 1]});
            b[base + 10] = s4[15:8];
            b[base + 11] = s4[7:0];
        end
        s6 = 16'd17;
        for (int i = address_first; i <= address_last; i += 2)
            s6 = oc_add(s6, {b[i], b[i + 1]});
        s6 = oc_add(s6, {b[udp], b[udp + 1]});
        s6 = oc_add(s6, {b[udp + 2], b[udp + 3]});
        s6 = oc_add(s6, {b[gpdu], b[gpdu + 1]});
        s6 = oc_add(s6, {b[gpdu + 8], b[gpdu + 9]});
        s6 = oc_add(s6, {b[gpdu + 10], 8'd0});
        b[udp + 6] = s6[15:8];
        b[udp + 7] = s6[7:0];

        b[60] = 8'(header_bytes);
        b[61] = {6'd0, spare, ipv6};
        foreach (b[i])
            packed_bytes[8*i +: 8] = b[i];
        return packed_bytes;
    endfunction

    // Sets the Identification of an IPv4 template so that a packet of the
    // given IPv4 total length gets a header checksum of 0x0000.
    function automatic logic [511:0] with_zero_checksum(logic [511:0] template_bytes, int total_length);
        int base;
        logic [15:0] rest;
        logic [15:0] target;
        logic [15:0] identification;
        base = int'(template_bytes[60*8 +: 8]) - 40;
        rest = 16'd0;
        for (int i = 0; i < 20; i += 2)
            if (i != 2 && i != 4 && i != 10)
                rest = oc_add(rest, {template_bytes[8*(base + i) +: 8], template_bytes[8*(base + i + 1) +: 8]});
        target = ~16'(total_length);
        identification = oc_add(target, ~rest);
        template_bytes[8*(base + 4) +: 8] = identification[15:8];
        template_bytes[8*(base + 5) +: 8] = identification[7:0];
        template_bytes[8*(base + 10) +: 8] = target[15:8];
        template_bytes[8*(base + 11) +: 8] = target[7:0];
        return template_bytes;
    endfunction

    // Extension chain builder
    // Each extension header here is one 4-byte unit, the container among
    // them where present.

    function automatic logic [127:0] make_chain(int units, bit present);
        byte unsigned b[12];
        byte unsigned types[4];
        logic [127:0] word;
        logic [15:0] sum;
        int container;

        word = '0;
        if (units == 0)
            return word;
        foreach (b[i])
            b[i] = 8'd0;
        container = present ? rng_range(0, units - 1) : 0;
        for (int u = 0; u < units; u++) begin
            case (rng() % 3)
                0: types[u] = 8'h40;
                1: types[u] = 8'h81;
                default: types[u] = 8'hC0;
            endcase
            if (present && u == container)
                types[u] = 8'h85;
        end
        for (int u = 0; u < units; u++) begin
            b[4*u] = 8'd1;
            b[4*u + 1] = 8'(rng());
            b[4*u + 2] = 8'(rng());
            b[4*u + 3] = (u == units - 1) ? 8'd0 : types[u + 1];
        end
        if (present) begin
            b[4*container + 1] = 8'h00;
            b[4*container + 2] = 8'h00;
        end
        sum = 16'd0;
        for (int i = 0; i < 4 * units; i += 2)
            sum = oc_add(sum, {b[i], b[i + 1]});
        foreach (b[i])
            word[8*i +: 8] = b[i];
        word[103:96] = types[0];
        word[105:104] = 2'(units);
        word[107:106] = 2'(container);
        word[108] = present;
        word[127:112] = sum;
        return word;
    endfunction

    // Reference encoder
    // Template, chain, TEID and descriptor to the egress bytes, with the
    // offered data cut or padded to LENGTH.

    function automatic void encode(input logic [511:0] template_bytes, input logic [127:0] chain,
                                   input logic [31:0] teid, input job_c job, output byte unsigned packet[]);
        int header_template;
        bit ipv6;
        int chain_bytes;
        int header;
        int payload;
        int base;
        int udp;
        int gpdu;
        logic [15:0] udp_length;
        logic [15:0] gpdu_length;
        logic [15:0] ip_length;
        logic [15:0] sum;
        logic [7:0] qos;
        logic [7:0] first;
        bit present;
        int container;

        header_template = int'(template_bytes[60*8 +: 8]);
        ipv6 = template_bytes[61*8];
        chain_bytes = 4 * int'(chain[105:104]);
        header = header_template + chain_bytes;
        payload = job.length();
        base = ipv6 ? header_template - 60 : header_template - 40;
        udp = header_template - 20;
        gpdu = header_template - 12;
        qos = {1'b0, job.desc[27], job.desc[26:21]};
        first = chain[103:96];
        present = chain[108];
        container = int'(chain[107:106]);

        packet = new[header + payload];
        for (int i = 0; i < header_template; i++)
            packet[i] = template_bytes[8*i +: 8];
        for (int i = 0; i < chain_bytes; i++)
            packet[header_template + i] = chain[8*i +: 8];
        if (present)
            packet[header_template + 4*container + 2] = qos;

        udp_length = 16'(20 + chain_bytes + payload);
        gpdu_length = 16'(4 + chain_bytes + payload);
        if (ipv6) begin
            packet[base + 4] = udp_length[15:8];
            packet[base + 5] = udp_length[7:0];
        end else begin
            ip_length = 16'(40 + chain_bytes + payload);
            packet[base + 2] = ip_length[15:8];
            packet[base + 3] = ip_length[7:0];
            sum = ~oc_add({packet[base + 10], packet[base + 11]}, ip_length);
            packet[base + 10] = sum[15:8];
            packet[base + 11] = sum[7:0];
        end
        packet[udp + 4] = udp_length[15:8];
        packet[udp + 5] = udp_length[7:0];
        packet[gpdu + 2] = gpdu_length[15:8];
        packet[gpdu + 3] = gpdu_length[7:0];
        packet[gpdu + 4] = teid[31:24];
        packet[gpdu + 5] = teid[23:16];
        packet[gpdu + 6] = teid[15:8];
        packet[gpdu + 7] = teid[7:0];
        packet[gpdu + 11] = first;

        // UDP checksum, ten terms for IPv6
        if (ipv6) begin
            sum = {packet[udp + 6], packet[udp + 7]};
            sum = oc_add(sum, udp_length);
            sum = oc_add(sum, udp_length);
            sum = oc_add(sum, gpdu_length);
            sum = oc_add(sum, teid[31:16]);
            sum = oc_add(sum, teid[15:0]);
            sum = oc_add(sum, {8'd0, first});
            sum = oc_add(sum, present ? {qos, 8'd0} : 16'd0);
            sum = oc_add(sum, chain[127:112]);
            sum = oc_add(sum, job.desc[63:48]);
            sum = ~sum;
            if (sum == 16'd0)
                sum = 16'hFFFF;
        end else begin
            sum = 16'd0;
        end
        packet[udp + 6] = sum[15:8];
        packet[udp + 7] = sum[7:0];

        for (int i = 0; i < payload; i++)
            packet[header + i] = (i < job.data.size()) ? job.data[i] : 8'd0;
    endfunction

    // Receiver-side sums
    // The IPv4 header and the IPv6 UDP datagram must each sum to 0xFFFF. This
    // checks the bench's own templates and encoder from the other side.

    function automatic bit receiver_sums_ok(input byte unsigned packet[], input int header_template, input bit ipv6);
        int base;
        int udp;
        logic [15:0] sum;
        if (ipv6) begin
            base = header_template - 60;
            udp = header_template - 20;
            sum = 16'd17;
            for (int i = base + 8; i < base + 40; i += 2)
                sum = oc_add(sum, {packet[i], packet[i + 1]});
            sum = oc_add(sum, {packet[udp + 4], packet[udp + 5]});
            for (int i = udp; i < packet.size(); i += 2)
                sum = oc_add(sum, {packet[i], (i + 1 < packet.size()) ? packet[i + 1] : 8'd0});
        end else begin
            base = header_template - 40;
            sum = 16'd0;
            for (int i = base; i < base + 20; i += 2)
                sum = oc_add(sum, {packet[i], packet[i + 1]});
        end
        return sum == 16'hFFFF;
    endfunction

endpackage
