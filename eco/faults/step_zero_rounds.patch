--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -444,8 +444,8 @@
       assign mean_value = mean_lane[{merge_slot, 2'(lane)}][16 * half +: 16];
       assign old_value = merge_shadow[32 * lane + 16 * half +: 16];
       assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
-                         + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
-      assign blend_lane[lane][16 * half +: 16] = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
+                         + (19'(1) << 2'(fold_step - 2'd1));
+      assign blend_lane[lane][16 * half +: 16] = 16'(blend_sum >>> fold_step);
     end
   end
 
