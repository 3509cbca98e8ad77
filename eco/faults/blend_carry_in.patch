--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -480,7 +480,7 @@
         assign partial_carry = (mean_term & shifted_term) | (mean_term & inverted_term)
                                | (shifted_term & inverted_term);
 
-        assign blend_sum[step] = partial_sum + {partial_carry[17:0], 1'b1};
+        assign blend_sum[step] = partial_sum + {partial_carry[17:0], 1'b0};
       end
 
       always_comb begin
