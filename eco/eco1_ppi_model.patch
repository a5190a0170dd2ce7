First ECO, reference models: with PPP set and a container, the bench's encoder and the Python model write the raised length octet, PPP and the PPI octet, and add the paging term to the UDP checksum.
--- a/model/gtpu_model.py
+++ b/model/gtpu_model.py
@@ -319,6 +319,13 @@
     if chain.present:
         octet = 4 * chain.container + 2
         data[octet] = descriptor.rqi << 6 | descriptor.qfi
+        # PPP set: the length octet is raised, PPP is set beside QFI and RQI,
+        # and PPI with three zero octets follows the QFI octet.
+        if descriptor.ppp:
+            data[4 * chain.container] += 1
+            data[octet] |= 0x80
+            data[octet + 1:octet + 1] = bytes([descriptor.ppi << 5, 0, 0, 0])
+            extra = 0x0100 + 0x8000 + (descriptor.ppi << 5)
     return bytes(data), extra
 
 
--- a/tb/gtpu_encap_tb.sv
+++ b/tb/gtpu_encap_tb.sv
@@ -1549,6 +1549,7 @@
             longint sent_after;
             logic [511:0] zero_templates [2];
             job_c zero_jobs [2];
+            job_c largest [2];
             byte unsigned packet[];
 
             apb_expect(CTRL, 32'd0, "CTRL after reset");
@@ -1719,6 +1720,9 @@
             session_write(778, 32'h0C0F_FEE0, 9, 1'b1);
             zero_jobs[0] = new_job(2, 778, 0, 300, 300);
             zero_jobs[1] = new_job(3, 778, 1, 77, 77);
+            // Both header checksums are set for the chains without the PPI octet.
+            zero_jobs[0].desc[28] = 1'b0;
+            zero_jobs[1].desc[28] = 1'b0;
             for (int k = 0; k < 2; k++) begin
                 int base;
                 base = int'(zero_templates[k][60*8 +: 8]) - 40;
@@ -1733,8 +1737,13 @@
             template_write(0, 8, make_template(1'b1, 60, 1'b0));
             template_write(1, 8, make_template(1'b0, 40, 1'b0));
             session_write(777, 32'hFEED_F00D, 8, 1'b1);
-            add_job(new_job(0, 777, 3, 65503, 65503));
-            add_job(new_job(1, 777, 3, 65483, 65483));
+            // PPP clear: the PPI octet would take either length past 65535.
+            largest[0] = new_job(0, 777, 3, 65503, 65503);
+            largest[1] = new_job(1, 777, 3, 65483, 65483);
+            foreach (largest[k]) begin
+                largest[k].desc[28] = 1'b0;
+                add_job(largest[k]);
+            end
             wait_idle();
             check_counters("largest packets");
         endtask
--- a/tb/gtpu_tb_pkg.sv
+++ b/tb/gtpu_tb_pkg.sv
@@ -288,27 +288,37 @@
         logic [7:0] first;
         bit present;
         int container;
+        bit paging;
 
         header_template = int'(template_bytes[60*8 +: 8]);
         ipv6 = template_bytes[61*8];
-        chain_bytes = 4 * int'(chain[105:104]);
+        present = chain[108];
+        container = int'(chain[107:106]);
+        paging = present && job.desc[28];
+        chain_bytes = 4 * int'(chain[105:104]) + (paging ? 4 : 0);
         header = header_template + chain_bytes;
         payload = job.length();
         base = ipv6 ? header_template - 60 : header_template - 40;
         udp = header_template - 20;
         gpdu = header_template - 12;
-        qos = {1'b0, job.desc[27], job.desc[26:21]};
+        qos = {paging, job.desc[27], job.desc[26:21]};
         first = chain[103:96];
-        present = chain[108];
-        container = int'(chain[107:106]);
 
         packet = new[header + payload];
         for (int i = 0; i < header_template; i++)
             packet[i] = template_bytes[8*i +: 8];
-        for (int i = 0; i < chain_bytes; i++)
-            packet[header_template + i] = chain[8*i +: 8];
+        // With paging the PPI octet and three zeros follow the QFI octet, and
+        // the rest of the chain moves four bytes later.
+        for (int i = 0; i < 4 * int'(chain[105:104]); i++)
+            packet[header_template + i + ((paging && i > 4*container + 2) ? 4 : 0)] = chain[8*i +: 8];
         if (present)
             packet[header_template + 4*container + 2] = qos;
+        if (paging) begin
+            packet[header_template + 4*container] = packet[header_template + 4*container] + 8'd1;
+            packet[header_template + 4*container + 3] = {job.desc[31:29], 5'd0};
+            for (int i = 4; i < 7; i++)
+                packet[header_template + 4*container + i] = 8'd0;
+        end
 
         udp_length = 16'(20 + chain_bytes + payload);
         gpdu_length = 16'(4 + chain_bytes + payload);
@@ -342,8 +352,9 @@
             sum = oc_add(sum, teid[31:16]);
             sum = oc_add(sum, teid[15:0]);
             sum = oc_add(sum, {8'd0, first});
-            sum = oc_add(sum, present ? {qos, 8'd0} : 16'd0);
+            sum = oc_add(sum, present ? {qos, paging ? {job.desc[31:29], 5'd0} : 8'd0} : 16'd0);
             sum = oc_add(sum, chain[127:112]);
+            sum = oc_add(sum, paging ? 16'h0100 : 16'd0);
             sum = oc_add(sum, job.desc[63:48]);
             sum = ~sum;
             if (sum == 16'd0)
