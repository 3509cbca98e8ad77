--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -511,7 +511,7 @@
       for (int lane = 0; lane < 4; lane++) begin
         out_data[32 * lane +: 32] <= mean_keep[{merge_slot, 2'(lane)}] ? mean_lane[{merge_slot, 2'(lane)}] : merge_shadow[32 * lane +: 32];
       end
-    end else if (blend_pending) begin
+    end else begin
       out_data <= blend_lane;
     end
   end
