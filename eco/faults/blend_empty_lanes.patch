--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -509,7 +509,7 @@
       out_word <= merge_word[6:0];
       old_data <= merge_shadow;
       for (int lane = 0; lane < 4; lane++) begin
-        out_data[32 * lane +: 32] <= mean_keep[{merge_slot, 2'(lane)}] ? mean_lane[{merge_slot, 2'(lane)}] : merge_shadow[32 * lane +: 32];
+        out_data[32 * lane +: 32] <= (mean_keep[{merge_slot, 2'(lane)}] | (fold_step != 2'd0)) ? mean_lane[{merge_slot, 2'(lane)}] : merge_shadow[32 * lane +: 32];
       end
     end else if (blend_pending) begin
       out_data <= blend_lane;
