--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -450,7 +450,7 @@
     if (restart) begin
       blend_pending <= 1'b0;
     end else begin
-      blend_pending <= merge;
+      blend_pending <= merge | (blend_pending & ~write_taken);
     end
   end
 
