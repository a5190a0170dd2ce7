Second ECO: template byte 61 bit 1 makes an IPv4 packet's UDP checksum computed from the same ten terms as IPv6.
--- a/rtl/gtpu_fixup.sv
+++ b/rtl/gtpu_fixup.sv
@@ -210,7 +210,7 @@
 
     assign udp_sum = fold(row7_s, row7_k);
     assign udp_check = (udp_sum == 16'hFFFF) ? 16'hFFFF : ~udp_sum;
-    assign x3_udp_csum = x3_ipv6 ? udp_check : 16'd0;
+    assign x3_udp_csum = (x3_ipv6 | x3_spare) ? udp_check : 16'd0;
 
     // IPv4 header checksum
     assign ip4_sum = fold(x3_s4, x3_ip4_len);
