--- a/rtl/ofu_ingress.sv
+++ b/rtl/ofu_ingress.sv
@@ -37,6 +37,7 @@
     output logic [REACH:1]     reach_mask,
     output logic [2:0]         bias,
     output logic               pass,
+    output logic               refine_off,
 
     // Status request
     output logic               status_issue,
@@ -120,6 +121,7 @@
         if (!rst_n) begin
             configured  <= 1'b0;
             zero_rule   <= 1'b0;
+            refine_off  <= 1'b0;
             width_last  <= '0;
             height_last <= '0;
             reach       <= '0;
@@ -129,6 +131,7 @@
         end else begin
             configured  <= config_ok;
             zero_rule   <= config_ok & head_data[31];
+            refine_off  <= config_ok & head_data[32];
             width_last  <= head_data[9:0] - 10'd1;
             height_last <= head_data[19:10] - 10'd1;
             reach       <= head_data[26:20];
--- a/rtl/ofu.sv
+++ b/rtl/ofu.sv
@@ -76,6 +76,7 @@
     logic [REACH:1]   reach_mask;
     logic [2:0]       bias;
     logic             pass;
+    logic             refine_off;
 
     logic             status_issue;
     logic [8:0]       status_flags;
@@ -105,6 +106,7 @@
         .reach_mask     (reach_mask),
         .bias           (bias),
         .pass           (pass),
+        .refine_off     (refine_off),
         .status_issue   (status_issue),
         .status_flags   (status_flags)
     );
@@ -355,6 +357,7 @@
         .sel_index      (sel_index),
         .sel_disparity  (sel_disparity),
         .sel_label      (sel_label),
+        .refine_off     (refine_off),
         .fill_valid     (fill_valid),
         .fill_status    (fill_status),
         .fill_pass      (fill_pass),
--- a/rtl/ofu_refine.sv
+++ b/rtl/ofu_refine.sv
@@ -32,6 +32,9 @@
     input  logic [10:0]      sel_disparity,
     input  logic [7:0]       sel_label,
 
+    // Configuration in force
+    input  logic             refine_off,
+
     // Token and fill result, seven cycles after the selector
     output logic             fill_valid,
     output logic             fill_status,
@@ -538,6 +541,17 @@
     end
 
     // ------------------------------------------------------------------------
+    // Refinement off
+    // ------------------------------------------------------------------------
+
+    // The bit is used as the ingress holds it. A configuration is applied
+    // only once every word of the pass before has been written to the FIFO,
+    // so no token of that pass is left in the refiner when it changes.
+    logic [2:0] pairs_used_7;
+
+    assign pairs_used_7 = refine_off ? 3'd0 : pairs_7;
+
+    // ------------------------------------------------------------------------
     // Stage 8: average by Q(m)
     // ------------------------------------------------------------------------
 
@@ -546,7 +560,7 @@
     logic [13:0] simple_in;
 
     always_comb begin
-        case (pairs_7)
+        case (pairs_used_7)
             3'd0:    simple_in = 14'(chosen_7);
             3'd1:    simple_in = total_7;
             3'd2:    simple_in = 14'((15'(total_7) + 15'd1) >> 1);
@@ -570,8 +584,8 @@
         end else begin
             third_8  <= 21'(total_7) * 21'd85;
             simple_8 <= simple_in;
-            thirds_8 <= pairs_7 == 3'd3;
-            pairs_8  <= pairs_7;
+            thirds_8 <= pairs_used_7 == 3'd3;
+            pairs_8  <= pairs_used_7;
             choice_8 <= choice_7;
         end
     end
