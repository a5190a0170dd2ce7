First ECO: with PPP set and a container, insert the PPI octet and three zero octets after the QFI/RQI octet, raise the container length, add 4 to C in every length and the crossbar offsets, and add the checksum term.
--- a/rtl/gtpu_ext.sv
+++ b/rtl/gtpu_ext.sv
@@ -37,6 +37,8 @@
     logic [4:0]   qfi_place;
     logic [4:0]   split;
     logic [4:0]   second_shift;
+    logic         paging;
+    logic [7:0]   length_octet;
     logic [7:0]   word_byte [16];
     logic [7:0]   chain_byte [EXT_BYTES];
 
@@ -66,7 +68,8 @@
     assign container = word[107:106];
     assign x2_present = word[108];
     assign x2_sum = word[127:112];
-    assign x2_qfi_octet = {1'b0, rqi, qfi};
+    assign paging = ppp & x2_present;
+    assign x2_qfi_octet = {paging, rqi, qfi};
 
     for (genvar b = 0; b < 16; b++) begin : g_word
         assign word_byte[b] = word[8*b +: 8];
@@ -75,7 +78,10 @@
     // Two segments around the container's next-type octet
     assign qfi_place = {1'b0, container, 2'd2};
     assign split = qfi_place + 5'd1;
-    assign second_shift = 5'd0;
+    assign second_shift = paging ? 5'd4 : 5'd0;
+
+    // The container's length octet is read at 4 * CONTAINER and raised once.
+    assign length_octet = word_byte[{container, 2'd0}] + 8'd1;
 
     always_comb begin
         for (int b = 0; b < EXT_BYTES; b++) begin
@@ -87,6 +93,15 @@
             if (x2_present && b == int'(qfi_place)) begin
                 chain_byte[b] = x2_qfi_octet;
             end
+            if (paging && b == int'(qfi_place) - 2) begin
+                chain_byte[b] = length_octet;
+            end
+            if (paging && b == int'(split)) begin
+                chain_byte[b] = {ppi, 5'd0};
+            end
+            if (paging && b > int'(split) && b < int'(split) + 4) begin
+                chain_byte[b] = 8'd0;
+            end
         end
     end
 
--- a/rtl/gtpu_fixup.sv
+++ b/rtl/gtpu_fixup.sv
@@ -81,7 +81,9 @@
     word_t       base_len;
     logic [6:0]  h;
     logic [16:0] total;
+    logic        paging;
     word_t       term_qfi;
+    word_t       term_first;
     word_t       row1_s;
     word_t       row1_k;
     word_t       row2_s;
@@ -150,16 +152,19 @@
     end
 
     // Lengths and beat counts
-    assign clen = {1'b0, x2_units, 2'd0};
+    assign paging = x2_ppp & x2_present;
+    assign clen = {x2_units, 2'd0} + (paging ? 5'd4 : 5'd0);
     assign base_len = x2_length + {11'd0, clen};
     assign h = {1'b0, x2_t} + {2'd0, clen};
     assign total = {1'b0, x2_length} + {10'd0, h};
 
-    // Terms that need no length
-    assign term_qfi = x2_present ? {x2_qfi_octet, 8'd0} : 16'd0;
+    // Terms that need no length. With the PPI octet, 0x8000 and PPI << 5 ride
+    // in the QFI/RQI term and the length octet's 0x0100 in the next-type term.
+    assign term_qfi = x2_present ? {x2_qfi_octet, paging ? {x2_ppi, 5'd0} : 8'd0} : 16'd0;
+    assign term_first = {7'd0, paging, x2_first};
 
     always_comb begin
-        csa(x2_teid[31:16], x2_teid[15:0], {8'd0, x2_first}, row1_s, row1_k);
+        csa(x2_teid[31:16], x2_teid[15:0], term_first, row1_s, row1_k);
         csa(term_qfi, x2_sum, x2_psum, row2_s, row2_k);
         csa(row1_s, row1_k, row2_s, row3_s, row3_k);
         csa(row3_s, row3_k, row2_k, early_s, early_k);
