First ECO: with PPP set and a container, load the paging register that steers the chain's second segment, C and the checksum term, and write the raised length octet and the PPI octet.
--- a/rtl/gtpu_ext.sv
+++ b/rtl/gtpu_ext.sv
@@ -40,6 +40,8 @@
     logic [4:0]   split;
     logic [4:0]   second_shift;
     logic [7:0]   word_byte [16];
+    // Kept whole, so that the late paging select comes after the increment
+    (* keep *) logic [7:0] raised_byte [CHAIN_BYTES];
     logic [7:0]   chain_byte [EXT_BYTES];
 
     // Chain capture
@@ -62,10 +64,9 @@
         ppi <= x1_ppi;
     end
 
-    // The base revision never sets paging. The register and the move, gap and
-    // sums that it steers are kept, so the first ECO only changes its input.
+    // Paging policy: PPP set and a container in the chain
     always_ff @(posedge clk) begin
-        paging <= 1'b0;
+        paging <= x1_ppp & chain_rdata[108];
     end
 
     // Chain fields
@@ -81,6 +82,10 @@
         assign word_byte[b] = word[8*b +: 8];
     end
 
+    for (genvar b = 0; b < CHAIN_BYTES; b++) begin : g_raised
+        assign raised_byte[b] = word_byte[b] + 8'd1;
+    end
+
     // Two segments around the container's next-type octet
     assign qfi_place = {1'b0, container, 2'd2};
     assign split = qfi_place + 5'd1;
@@ -98,6 +103,13 @@
             if (x2_present && b == int'(qfi_place)) begin
                 chain_byte[b] = x2_qfi_octet;
             end
+            // A container lies within the chain's first CHAIN_BYTES.
+            if (paging && b < CHAIN_BYTES && b == int'(qfi_place) - 2) begin
+                chain_byte[b] = raised_byte[b % CHAIN_BYTES];
+            end
+            if (paging && b < CHAIN_BYTES && b == int'(split)) begin
+                chain_byte[b] = {ppi, 5'd0};
+            end
         end
     end
 
