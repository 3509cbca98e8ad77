--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -483,14 +483,14 @@
         assign blend_sum[step] = partial_sum + {partial_carry[17:0], 1'b1};
       end
 
-      always_comb begin
-        case (fold_step)
-          2'd0: blend = mean_value;
-          2'd1: blend = blend_sum[1][16:1];
-          2'd2: blend = blend_sum[2][17:2];
-          default: blend = blend_sum[3][18:3];
-        endcase
-      end
+      logic signed [15:0] difference;
+      logic signed [15:0] rounded;
+      logic signed [18:0] literal_sum;
+
+      assign difference = mean_value - old_value;
+      assign rounded = (difference + $signed(16'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1}))) >>> fold_step;
+      assign literal_sum = 19'(old_value) + 19'(rounded);
+      assign blend = (fold_step == 2'd0) ? mean_value : 16'(literal_sum);
 
       assign blend_lane[lane][16 * half +: 16] = blend;
     end
