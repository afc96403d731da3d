--- a/model/ofu_model_pkg.sv
+++ b/model/ofu_model_pkg.sv
@@ -40,10 +40,14 @@
         int unsigned bias;
         bit          pass;
         bit          zero_rule;
+        bit          refine_off;
 
         // Cleared, the model ignores configuration bit 31 as release 1.2 did
         bit          rule_supported;
 
+        // Cleared, the model ignores configuration bit 32 as release 1.5 did
+        bit          refine_supported;
+
         // --------------------------------------------------------------------
         // Position
         // --------------------------------------------------------------------
@@ -80,12 +84,25 @@
         int unsigned zero_filled;
         int unsigned zero_unfilled;
 
-        function new(int unsigned reach_max = 64, bit rule_supported = 1'b1);
-            this.reach_max      = reach_max;
-            this.rule_supported = rule_supported;
-            zero_holes          = 0;
-            zero_filled         = 0;
-            zero_unfilled       = 0;
+        // --------------------------------------------------------------------
+        // Holes filled without refinement, for coverage
+        // --------------------------------------------------------------------
+
+        int unsigned plain_filled;
+        int unsigned plain_changed;
+        int unsigned plain_zero;
+
+        function new(int unsigned reach_max = 64, bit rule_supported = 1'b1,
+                     bit refine_supported = 1'b1);
+            this.reach_max        = reach_max;
+            this.rule_supported   = rule_supported;
+            this.refine_supported = refine_supported;
+            zero_holes            = 0;
+            zero_filled           = 0;
+            zero_unfilled         = 0;
+            plain_filled          = 0;
+            plain_changed         = 0;
+            plain_zero            = 0;
             reset_pix();
         endfunction
 
@@ -99,6 +116,7 @@
             bias       = 0;
             pass       = 1'b0;
             zero_rule  = 1'b0;
+            refine_off = 1'b0;
             row_index  = 0;
             discarding = 1'b0;
             row_pixel.delete();
@@ -217,6 +235,7 @@
             bias       = accepted ? int'(data[29:27]) : 0;
             pass       = accepted ? data[30] : 1'b0;
             zero_rule  = accepted && new_rule;
+            refine_off = accepted && refine_supported && data[32];
             row_index  = 0;
             discarding = 1'b0;
             row_pixel.delete();
@@ -244,7 +263,7 @@
             // this if-else into a select and ran fill_pixel in pass one too.
             for (int c = 0; c < int'(width); c++) begin
                 if (pass)
-                    word = fill_pixel(c);
+                    word = fill_pixel(c, refine_off);
                 else
                     word = {right_candidate(c), left_candidate(c), vertical_candidate(c)};
 
@@ -260,6 +279,13 @@
                     else
                         zero_unfilled++;
                 end
+                if (pass && refine_off && word[20]) begin
+                    plain_filled++;
+                    if (fill_pixel(c, 1'b0) !== word)
+                        plain_changed++;
+                    if (row_zero[c])
+                        plain_zero++;
+                end
             end
 
             update_trackers();
@@ -377,7 +403,9 @@
             return '0;
         endfunction
 
-        protected function logic [95:0] fill_pixel(int c);
+        // With plain set every filled hole takes the chosen disparity, as
+        // configuration bit 32 asks.
+        protected function logic [95:0] fill_pixel(int c, bit plain);
             logic [19:0] pixel;
             logic [95:0] side;
             logic [31:0] candidate[8];
@@ -440,6 +468,9 @@
                 end
             end
 
+            if (plain)
+                pairs = 0;
+
             if (pairs == 0)
                 disparity = 64'(candidate[chosen][10:0]);
             else
