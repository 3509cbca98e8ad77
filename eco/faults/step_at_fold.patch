--- a/rtl/goldenrod_cfr.sv
+++ b/rtl/goldenrod_cfr.sv
@@ -601,7 +601,7 @@
     .scan_en           (scan_en),
     .adapt_en          (adapt_en),
     .fold_start        (fold_start),
-    .fold_step         (fold_step),
+    .fold_step         (adapt_step),
     .pairs_clearing    (pairs_clearing),
     .fold_busy         (fold_busy),
     .adapt_stopped     (adapt_stopped),
