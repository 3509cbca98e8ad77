--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -493,7 +493,7 @@
     if (merge) begin
       out_word <= merge_word[6:0];
       for (int lane = 0; lane < 4; lane++) begin
-        out_data[32 * lane +: 32] <= mean_keep[{merge_slot, 2'(lane)}] ? blend_lane[lane] : merge_shadow[32 * lane +: 32];
+        out_data[32 * lane +: 32] <= (mean_keep[{merge_slot, 2'(lane)}] | (fold_step != 2'd0)) ? blend_lane[lane] : merge_shadow[32 * lane +: 32];
       end
     end
   end
