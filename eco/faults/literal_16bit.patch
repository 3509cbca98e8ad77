--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -443,9 +443,13 @@
 
       assign mean_value = mean_lane[{merge_slot, 2'(lane)}][16 * half +: 16];
       assign old_value = merge_shadow[32 * lane + 16 * half +: 16];
-      assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
-                         + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
-      assign blend_lane[lane][16 * half +: 16] = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
+      logic signed [15:0] difference;
+      logic signed [15:0] rounded;
+
+      assign difference = mean_value - old_value;
+      assign rounded = (difference + $signed(16'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
+      assign blend_sum = 19'(old_value) + 19'(rounded);
+      assign blend_lane[lane][16 * half +: 16] = (fold_step == 2'd0) ? mean_value : 16'(blend_sum);
     end
   end
 
