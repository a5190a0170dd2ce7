Second ECO, reference models: template byte 61 bit 1 gives an IPv4 packet the computed UDP checksum, and the bench's receiver-side check verifies a nonzero IPv4 UDP checksum.
--- a/model/gtpu_model.py
+++ b/model/gtpu_model.py
@@ -330,8 +330,9 @@
 
 
 def computes_udp_checksum(template):
-    """IPv6 packets carry a computed UDP checksum; IPv4 packets send zero."""
-    return bool(template[61] & 1)
+    """IPv6 packets carry a computed UDP checksum, and so do IPv4 packets of a
+    template with byte 61 bit 1 set; other IPv4 packets send zero."""
+    return bool(template[61] & 3)
 
 
 def udp_checksum_terms(partial_sum, udp_length, gpdu_length, teid, first, qfi_octet, chain_sum, payload_sum):
--- a/tb/gtpu_tb_pkg.sv
+++ b/tb/gtpu_tb_pkg.sv
@@ -343,8 +343,8 @@
         packet[gpdu + 7] = teid[7:0];
         packet[gpdu + 11] = first;
 
-        // UDP checksum, ten terms for IPv6
-        if (ipv6) begin
+        // UDP checksum, ten terms for IPv6 and for IPv4 with byte 61 bit 1
+        if (ipv6 || template_bytes[61*8 + 1]) begin
             sum = {packet[udp + 6], packet[udp + 7]};
             sum = oc_add(sum, udp_length);
             sum = oc_add(sum, udp_length);
@@ -388,9 +388,19 @@
                 sum = oc_add(sum, {packet[i], (i + 1 < packet.size()) ? packet[i + 1] : 8'd0});
         end else begin
             base = header_template - 40;
+            udp = header_template - 20;
             sum = 16'd0;
             for (int i = base; i < base + 20; i += 2)
                 sum = oc_add(sum, {packet[i], packet[i + 1]});
+            // A nonzero IPv4 UDP checksum is checked as a receiver would (RFC 768).
+            if (sum == 16'hFFFF && {packet[udp + 6], packet[udp + 7]} != 16'd0) begin
+                sum = 16'd17;
+                for (int i = base + 12; i < base + 20; i += 2)
+                    sum = oc_add(sum, {packet[i], packet[i + 1]});
+                sum = oc_add(sum, {packet[udp + 4], packet[udp + 5]});
+                for (int i = udp; i < packet.size(); i += 2)
+                    sum = oc_add(sum, {packet[i], (i + 1 < packet.size()) ? packet[i + 1] : 8'd0});
+            end
         end
         return sum == 16'hFFFF;
     endfunction
