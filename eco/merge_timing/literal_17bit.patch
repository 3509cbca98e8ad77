--- a/merge_stage.sv
+++ b/merge_stage.sv
@@ -51,12 +51,11 @@
     assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
   end else begin : g_literal
     logic signed [16:0] difference;
-    logic signed [17:0] rounded;
+    logic signed [16:0] rounded;
     logic signed [18:0] blend_sum;
 
-    // The rounding add takes 18 bits, since f - c + 2^(k-1) reaches 2^16 at f = 32,767, c = -32,767.
     assign difference = 17'(mean_value) - 17'(old_value);
-    assign rounded = (18'(difference) + $signed(18'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
+    assign rounded = (difference + $signed(17'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
     assign blend_sum = 19'(old_value) + 19'(rounded);
     assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum);
   end
