--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -485,7 +485,7 @@
 
       always_comb begin
         case (fold_step)
-          2'd0: blend = mean_value;
+          2'd0: blend = 16'(19'(mean_value) + (19'(1) << 2'(fold_step - 2'd1)));
           2'd1: blend = blend_sum[1][16:1];
           2'd2: blend = blend_sum[2][17:2];
           default: blend = blend_sum[3][18:3];
