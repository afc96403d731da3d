diff -ruN a/rtl/ofu.sv b/rtl/ofu.sv
--- a/rtl/ofu.sv
+++ b/rtl/ofu.sv
@@ -78,7 +78,7 @@
     logic             pass;
 
     logic             status_issue;
-    logic [7:0]       status_flags;
+    logic [8:0]       status_flags;
 
     ofu_ingress #(
         .REACH (REACH)
diff -ruN a/rtl/ofu_egress.sv b/rtl/ofu_egress.sv
--- a/rtl/ofu_egress.sv
+++ b/rtl/ofu_egress.sv
@@ -75,7 +75,7 @@
     logic [95:0] pixel_word;
     logic [97:0] word;
 
-    assign status_word = {2'b00, fill_info[7:0], row_count, fifo_lost, unfilled_count, hole_count, pixel_count};
+    assign status_word = {1'b0, fill_info[8:0], row_count, fifo_lost, unfilled_count, hole_count, pixel_count};
     assign filled_word = {65'd0, fill_index, fill_count, fill_pairs, 1'b1, fill_label, 1'b1, fill_disparity};
 
     always_comb begin
diff -ruN a/rtl/ofu_gather.sv b/rtl/ofu_gather.sv
--- a/rtl/ofu_gather.sv
+++ b/rtl/ofu_gather.sv
@@ -23,7 +23,7 @@
 
     // Status request
     input  logic            status_issue,
-    input  logic [7:0]      status_flags,
+    input  logic [8:0]      status_flags,
 
     // Token to the fill path
     output logic            tok_valid,
@@ -113,13 +113,13 @@
             gather_pass     <= pass;
             gather_bias     <= bias;
             gather_last     <= exit_last & ~status_issue;
-            gather_pixel    <= status_issue ? 20'd0 : exit_pixel;
+            gather_pixel    <= status_issue ? {11'd0, status_flags[8], 8'd0} : exit_pixel;
             gather_vertical <= status_issue ? 32'd0 : vertical;
             gather_left     <= status_issue ? 32'd0 : left;
             gather_right    <= status_issue ? 32'd0 : right;
             gather_west     <= (status_issue | ~pass) ? 32'd0 : west;
             gather_side     <= (status_issue | ~pass) ? 96'd0 : side_checked;
-            gather_flags    <= status_issue ? status_flags : 8'd0;
+            gather_flags    <= status_issue ? status_flags[7:0] : 8'd0;
         end
     end
 
diff -ruN a/rtl/ofu_ingress.sv b/rtl/ofu_ingress.sv
--- a/rtl/ofu_ingress.sv
+++ b/rtl/ofu_ingress.sv
@@ -40,7 +40,7 @@
 
     // Status request
     output logic               status_issue,
-    output logic [7:0]         status_flags
+    output logic [8:0]         status_flags
 );
 
     // ------------------------------------------------------------------------
@@ -96,6 +96,7 @@
     // ------------------------------------------------------------------------
 
     logic           configured;
+    logic           zero_rule;
     logic [9:0]     height_last;
     logic           config_clk;
     logic           apply;
@@ -118,6 +119,7 @@
     always_ff @(posedge config_clk or negedge rst_n) begin
         if (!rst_n) begin
             configured  <= 1'b0;
+            zero_rule   <= 1'b0;
             width_last  <= '0;
             height_last <= '0;
             reach       <= '0;
@@ -126,6 +128,7 @@
             pass        <= 1'b0;
         end else begin
             configured  <= config_ok;
+            zero_rule   <= config_ok & head_data[31];
             width_last  <= head_data[9:0] - 10'd1;
             height_last <= head_data[19:10] - 10'd1;
             reach       <= head_data[26:20];
@@ -418,9 +421,14 @@
     // Window input
     // ------------------------------------------------------------------------
 
+    // Under the zero rule a valid pixel of disparity 0 enters the window as
+    // a hole, so every unit after the ingress takes it as one.
+    logic zero_hole;
+
+    assign zero_hole      = zero_rule & (head_data[10:0] == 11'd0);
     assign shift          = push | pad | flush;
     assign shift_occupied = push | pad;
-    assign shift_pixel    = push ? head_data[19:0] : 20'd0;
+    assign shift_pixel    = push ? {head_data[19:12], head_data[11] & ~zero_hole, head_data[10:0]} : 20'd0;
     assign shift_side     = push ? head_data[115:20] : 96'd0;
 
     // ------------------------------------------------------------------------
@@ -429,10 +437,12 @@
 
     logic no_pass_one;
 
-    assign no_pass_one = config_ok & head_data[30] & ~(configured & ~pass & flag_complete & config_same_size);
+    assign no_pass_one = config_ok & head_data[30]
+                       & ~(configured & ~pass & flag_complete & config_same_size & (zero_rule == head_data[31]));
 
     assign status_issue = parser[PARSE_STATUS] & credit_ok;
-    assign status_flags = {no_pass_one,
+    assign status_flags = {zero_rule,
+                           no_pass_one,
                            ~config_ok,
                            flag_dropped,
                            configured & ~flag_complete,
diff -ruN a/rtl/ofu_select.sv b/rtl/ofu_select.sv
--- a/rtl/ofu_select.sv
+++ b/rtl/ofu_select.sv
@@ -78,7 +78,7 @@
 
     assign work_in = tok_valid & ~tok_status & tok_pass & ~tok_pixel[11];
     assign side_in = tok_valid & ~tok_status & ~tok_pass;
-    assign info_in = tok_status ? {12'h000, tok_flags} : tok_pixel;
+    assign info_in = tok_status ? {11'h000, tok_pixel[8], tok_flags} : tok_pixel;
 
     // ------------------------------------------------------------------------
     // Clock gates
