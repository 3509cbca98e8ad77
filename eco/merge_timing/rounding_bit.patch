--- a/merge_stage.sv
+++ b/merge_stage.sv
@@ -47,7 +47,7 @@
     logic signed [18:0] blend_sum;
 
     assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
-                       + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
+                       + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1, 1'b0});
     assign blend = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
   end else begin : g_literal
     logic signed [16:0] difference;
