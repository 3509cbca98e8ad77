diff -ruN -x __pycache__ -x '*.pyc' a/rtl/cfr_cfg_apply.sv b/rtl/cfr_cfg_apply.sv
--- a/rtl/cfr_cfg_apply.sv
+++ b/rtl/cfr_cfg_apply.sv
@@ -47,7 +47,8 @@
 
   // ADAPTATION
   input  logic                       adapt_stopped,
-  output logic                       adapt_en
+  output logic                       adapt_en,
+  output logic [1:0]                 adapt_step
 );
 
   localparam logic [1:0] KIND_CONTROL = 2'd0;
@@ -97,6 +98,7 @@
   logic [7:0]   base_address;
   logic [3:0]   item_count;               // words or tap-store writes
   logic         next_adapt;
+  logic [1:0]   next_step;
   logic [W-1:0] fence;
   logic         fence_reached;
   logic         at_fence;
@@ -109,6 +111,7 @@
     if (take) begin
       kind <= packet_type;
       next_adapt <= packet_fields[0];
+      next_step <= packet_fields[5:4];
       fence <= packet_fence;
       case (packet_type)
         KIND_POINTS:      base_address <= packet_fields[7:0];
@@ -160,10 +163,12 @@
     if (rst) begin
       copy_start <= 1'b0;
       adapt_en <= 1'b0;
+      adapt_step <= 2'd0;
     end else begin
       copy_start <= take & (packet_type == KIND_CONTROL);
       if (control_pass) begin
         adapt_en <= next_adapt;
+        adapt_step <= next_step;
       end
     end
   end
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/cfr_context.sv b/rtl/cfr_context.sv
--- a/rtl/cfr_context.sv
+++ b/rtl/cfr_context.sv
@@ -13,6 +13,7 @@
   input  logic                    map_start,
   input  logic                    map_bank,
   input  logic                    map_adapt,
+  input  logic [1:0]              map_step,
   input  logic [POINT_WIDTH-1:0]  map_i,
   input  logic [POINT_WIDTH-1:0]  map_q,
   input  logic [RING_WIDTH-1:0]   map_ring,
@@ -37,6 +38,7 @@
   input  logic                    fold_busy,
   output logic                    block_swap_pulse,
   output logic                    fold_overrun_pulse,
+  output logic [1:0]              fold_step,            // step of the last accepted boundary
 
   // FOLD ACCESS
   input  logic                    fold_cor_request,
@@ -92,6 +94,7 @@
   logic                   held_start;
   logic                   held_bank;
   logic                   held_adapt;
+  logic [1:0]             held_step;
   logic [POINT_WIDTH-1:0] held_i;
   logic [POINT_WIDTH-1:0] held_q;
   logic [RING_WIDTH-1:0]  held_ring;
@@ -108,6 +111,7 @@
       held_start <= map_start;
       held_bank <= map_bank;
       held_adapt <= map_adapt;
+      held_step <= map_step;
       held_i <= map_i;
       held_q <= map_q;
       held_ring <= map_ring;
@@ -163,10 +167,14 @@
       block_accepted <= 1'b0;
       block_swap_pulse <= 1'b0;
       fold_overrun_pulse <= 1'b0;
+      fold_step <= 2'd0;
     end else begin
       active_copy <= read_copy;
       block_swap_pulse <= accept;
       fold_overrun_pulse <= refuse;
+      if (accept) begin
+        fold_step <= held_step;
+      end
       if (!adapt_en) begin
         block_accepted <= 1'b0;
       end else if (boundary) begin
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/cfr_fold.sv b/rtl/cfr_fold.sv
--- a/rtl/cfr_fold.sv
+++ b/rtl/cfr_fold.sv
@@ -10,6 +10,7 @@
   // CONTROL
   input  logic         adapt_en,
   input  logic         fold_start,
+  input  logic [1:0]   fold_step,           // adaptation step k, held for the whole fold
   input  logic         pairs_clearing,
   output logic         fold_busy,
   output logic         adapt_stopped,
@@ -337,6 +338,8 @@
   logic [127:0] shadow_slot [2];
 
   // MERGE
+  // A lane with a count writes c + rnd(f - c, k), computed as rnd(f + (2^k - 1) c, k) so that
+  // the sum needs one carry chain; step 0 writes f. The result lies between c and f.
   logic [7:0]   merge_word;
   logic         merge_slot;
   logic         merge;
@@ -425,6 +428,23 @@
     end
   end
 
+  // STEP BLEND
+  logic [31:0] blend_lane [4];
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_blend
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      logic signed [15:0] mean_value;
+      logic signed [15:0] old_value;
+      logic signed [18:0] blend_sum;
+
+      assign mean_value = mean_lane[merge_slot][lane][16 * half +: 16];
+      assign old_value = shadow_slot[merge_slot][32 * lane + 16 * half +: 16];
+      assign blend_sum = 19'(mean_value) + (19'(old_value) <<< fold_step) - 19'(old_value)
+                         + 19'({fold_step == 2'd3, fold_step == 2'd2, fold_step == 2'd1});
+      assign blend_lane[lane][16 * half +: 16] = (fold_step == 2'd0) ? mean_value : 16'(blend_sum >>> fold_step);
+    end
+  end
+
   // SLOT DATA
   always_ff @(posedge gated_clk) begin
     if (shift_valid) begin
@@ -437,7 +457,7 @@
     if (merge) begin
       out_word <= merge_word[6:0];
       for (int lane = 0; lane < 4; lane++) begin
-        out_data[32 * lane +: 32] <= mean_keep[merge_slot][lane] ? mean_lane[merge_slot][lane] : shadow_slot[merge_slot][32 * lane +: 32];
+        out_data[32 * lane +: 32] <= mean_keep[merge_slot][lane] ? blend_lane[lane] : shadow_slot[merge_slot][32 * lane +: 32];
       end
     end
   end
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/cfr_mapper.sv b/rtl/cfr_mapper.sv
--- a/rtl/cfr_mapper.sv
+++ b/rtl/cfr_mapper.sv
@@ -14,6 +14,7 @@
   input  logic [1:0]             sym_slot,
   input  logic                   sym_bank,
   input  logic                   sym_adapt,
+  input  logic [1:0]             sym_step,
   input  logic                   block_start,
 
   // CONFIGURATION
@@ -29,6 +30,7 @@
   output logic                   map_start,
   output logic                   map_bank,
   output logic                   map_adapt,
+  output logic [1:0]             map_step,
   output logic [POINT_WIDTH-1:0] map_i,
   output logic [POINT_WIDTH-1:0] map_q,
   output logic [RING_WIDTH-1:0]  map_ring,
@@ -84,15 +86,18 @@
   logic [1:0] stage1_slot;
   logic       stage1_bank;
   logic       stage1_adapt;
+  logic [1:0] stage1_step;
   logic       stage2_fill;
   logic [1:0] stage2_slot;
   logic       stage2_bank;
   logic       stage2_adapt;
+  logic [1:0] stage2_step;
   logic       stage2_start;
   logic       stage3_fill;
   logic [1:0] stage3_slot;
   logic       stage3_bank;
   logic       stage3_adapt;
+  logic [1:0] stage3_step;
   logic       stage3_start;
 
   always_ff @(posedge gated_clk) begin
@@ -101,12 +106,14 @@
       stage1_slot <= sym_slot;
       stage1_bank <= sym_bank;
       stage1_adapt <= sym_adapt;
+      stage1_step <= sym_step;
     end
     if (stage1_valid) begin
       stage2_fill <= stage1_fill;
       stage2_slot <= stage1_slot;
       stage2_bank <= stage1_bank;
       stage2_adapt <= stage1_adapt;
+      stage2_step <= stage1_step;
       stage2_start <= block_start;
     end
     if (stage2_valid) begin
@@ -114,6 +121,7 @@
       stage3_slot <= stage2_slot;
       stage3_bank <= stage2_bank;
       stage3_adapt <= stage2_adapt;
+      stage3_step <= stage2_step;
       stage3_start <= stage2_start;
     end
   end
@@ -131,6 +139,7 @@
   assign map_start = stage3_start;
   assign map_bank = stage3_bank;
   assign map_adapt = stage3_adapt;
+  assign map_step = stage3_step;
   assign map_i = stage3_fill ? '0 : lane[13:0];
   assign map_q = stage3_fill ? '0 : lane[27:14];
   assign map_ring = stage3_fill ? '0 : lane[30:28];
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/cfr_symbol_source.sv b/rtl/cfr_symbol_source.sv
--- a/rtl/cfr_symbol_source.sv
+++ b/rtl/cfr_symbol_source.sv
@@ -17,6 +17,7 @@
   input  logic        fence_hold,
   input  logic        bank,
   input  logic        adapt_en,
+  input  logic [1:0]  adapt_step,
 
   // SYMBOLS
   output logic        sym_valid,
@@ -26,6 +27,7 @@
   output logic        sym_flag,
   output logic        sym_bank,
   output logic        sym_adapt,
+  output logic [1:0]  sym_step,
   output logic        underflow_pulse
 );
 
@@ -77,6 +79,7 @@
       sym_flag <= 1'b0;
       sym_bank <= 1'b0;
       sym_adapt <= 1'b0;
+      sym_step <= 2'd0;
     end else begin
       sym_fill <= ~label_ready;
       sym_label <= label_ready ? head_labels[8*position +: 8] : 8'd0;
@@ -84,6 +87,7 @@
       sym_flag <= label_ready & head_flag & (position == 3'd0);
       sym_bank <= bank;
       sym_adapt <= adapt_en;
+      sym_step <= adapt_step;
     end
   end
 
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/goldenrod_cfr.sv b/rtl/goldenrod_cfr.sv
--- a/rtl/goldenrod_cfr.sv
+++ b/rtl/goldenrod_cfr.sv
@@ -179,6 +179,7 @@
   logic         cor_idle;
   logic         adapt_stopped;
   logic         adapt_en;
+  logic [1:0]   adapt_step;
 
   cfr_cfg_apply u_cfg_apply (
     .clk                  (clk_mod),
@@ -216,7 +217,8 @@
     .cor_wr_ready         (cor_wr_ready),
     .cor_idle             (cor_idle),
     .adapt_stopped        (adapt_stopped),
-    .adapt_en             (adapt_en)
+    .adapt_en             (adapt_en),
+    .adapt_step           (adapt_step)
   );
 
   // TAP LOADER
@@ -258,6 +260,7 @@
   logic       sym_flag;
   logic       sym_bank;
   logic       sym_adapt;
+  logic [1:0] sym_step;
   logic       underflow_pulse;
 
   cfr_strobe u_strobe (
@@ -280,6 +283,7 @@
     .fence_hold      (fence_hold),
     .bank            (bank),
     .adapt_en        (adapt_en),
+    .adapt_step      (adapt_step),
     .sym_valid       (sym_valid),
     .sym_fill        (sym_fill),
     .sym_label       (sym_label),
@@ -287,6 +291,7 @@
     .sym_flag        (sym_flag),
     .sym_bank        (sym_bank),
     .sym_adapt       (sym_adapt),
+    .sym_step        (sym_step),
     .underflow_pulse (underflow_pulse)
   );
 
@@ -297,6 +302,7 @@
   logic                   map_start;
   logic                   map_bank;
   logic                   map_adapt;
+  logic [1:0]             map_step;
   logic [POINT_WIDTH-1:0] map_i;
   logic [POINT_WIDTH-1:0] map_q;
   logic [RING_WIDTH-1:0]  map_ring;
@@ -324,6 +330,7 @@
     .sym_slot       (sym_slot),
     .sym_bank       (sym_bank),
     .sym_adapt      (sym_adapt),
+    .sym_step       (sym_step),
     .block_start    (block_start),
     .pts_wr_valid   (pts_wr_valid),
     .pts_wr_addr    (pts_wr_addr),
@@ -335,6 +342,7 @@
     .map_start      (map_start),
     .map_bank       (map_bank),
     .map_adapt      (map_adapt),
+    .map_step       (map_step),
     .map_i          (map_i),
     .map_q          (map_q),
     .map_ring       (map_ring),
@@ -350,6 +358,7 @@
   logic                    fold_busy;
   logic                    block_swap_pulse;
   logic                    fold_overrun_pulse;
+  logic [1:0]              fold_step;
   logic                    fold_cor_request;
   logic                    fold_cor_write;
   logic [6:0]              fold_cor_word;
@@ -368,6 +377,7 @@
     .map_start          (map_start),
     .map_bank           (map_bank),
     .map_adapt          (map_adapt),
+    .map_step           (map_step),
     .map_i              (map_i),
     .map_q              (map_q),
     .map_ring           (map_ring),
@@ -386,6 +396,7 @@
     .fold_busy          (fold_busy),
     .block_swap_pulse   (block_swap_pulse),
     .fold_overrun_pulse (fold_overrun_pulse),
+    .fold_step          (fold_step),
     .fold_cor_request   (fold_cor_request),
     .fold_cor_write     (fold_cor_write),
     .fold_cor_word      (fold_cor_word),
@@ -589,6 +600,7 @@
     .scan_en           (scan_en),
     .adapt_en          (adapt_en),
     .fold_start        (fold_start),
+    .fold_step         (fold_step),
     .pairs_clearing    (pairs_clearing),
     .fold_busy         (fold_busy),
     .adapt_stopped     (adapt_stopped),
diff -ruN -x __pycache__ -x '*.pyc' a/model/cfr_model.py b/model/cfr_model.py
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -139,6 +139,13 @@
     return sat16(rnd(total * fold_reciprocal(index), 11 + lead))
 
 
+def fold_value(old, mean, step):
+    # Step 0 writes the mean itself: rnd(x, 0) would need a shift of -1.
+    if step == 0:
+        return mean
+    return old + rnd(mean - old, step)
+
+
 # STORE WORDS
 
 def points_lane(i, q, ring):
@@ -174,12 +181,12 @@
     return beats + [(tail << 32) | crc32_beats(beats)]
 
 
-def control_header(adapt, rolloff, threshold):
-    return CONTROL | (adapt << 8) | (rolloff << 9) | (threshold << 16)
+def control_header(adapt, rolloff, threshold, step=0):
+    return CONTROL | (adapt << 8) | (rolloff << 9) | (step << 12) | (threshold << 16)
 
 
-def control_packet(adapt, rolloff, threshold, payload=(), tail=0):
-    return build_packet(control_header(adapt, rolloff, threshold), payload, tail)
+def control_packet(adapt, rolloff, threshold, payload=(), tail=0, step=0):
+    return build_packet(control_header(adapt, rolloff, threshold, step), payload, tail)
 
 
 def word_pairs(words):
@@ -220,6 +227,9 @@
     def control_fields(self):
         return (self.header >> 8) & 1, (self.header >> 9) & 7, (self.header >> 16) & 0xFFFF
 
+    def control_step(self):
+        return (self.header >> 12) & 3
+
     def store_words(self):
         pairs = zip(self.payload[0::2], self.payload[1::2])
         return [low | (high << 64) for low, high in pairs]
@@ -321,11 +331,12 @@
 
 
 class FoldJob:
-    __slots__ = ("sums", "target", "boundary", "label_count", "time", "done", "abandoned", "writes")
+    __slots__ = ("sums", "target", "step", "boundary", "label_count", "time", "done", "abandoned", "writes")
 
-    def __init__(self, sums, target, boundary, label_count, time):
+    def __init__(self, sums, target, step, boundary, label_count, time):
         self.sums = sums
         self.target = target
+        self.step = step
         self.boundary = boundary
         self.label_count = label_count
         self.time = time
@@ -363,6 +374,7 @@
     def _clear(self, time, length):
         self.bank = None
         self.adapt = 0
+        self.step = 0
         self.symbols = []
         self.errors = {}
         self.labels_since = 0
@@ -422,6 +434,7 @@
         if self.adapt and not adapt:
             self._disable(time)
         self.adapt = adapt
+        self.step = packet.control_step()
 
     def _disable(self, time):
         self._abandon(time)
@@ -517,7 +530,7 @@
             return
         self.counts["block_swap"] += 1
         self.active_copy, self.shadow_copy = self.shadow_copy, self.active_copy
-        job = FoldJob(self.active_sums, self.shadow_copy, len(self.symbols), self.label_count, symbol.time)
+        job = FoldJob(self.active_sums, self.shadow_copy, self.step, len(self.symbols), self.label_count, symbol.time)
         self.jobs.append(job)
         self.active_sums = {}
         self.accepting = True
@@ -670,11 +683,14 @@
                 mean = (fold_mean(entry[0], entry[2]), fold_mean(entry[1], entry[2]))
             copy = job.target
             old = copy[context]
+            value = mean
+            if job.step and mean is not None:
+                value = None if old is None else tuple(fold_value(c, f, job.step) for c, f in zip(old, mean))
             if job.abandoned:
-                copy[context] = old if old is not None and old == mean else None
+                copy[context] = old if old is not None and old == value else None
             else:
-                copy[context] = mean
-            job.writes.append((copy, context, old, mean))
+                copy[context] = value
+            job.writes.append((copy, context, old, value))
 
     # RESETS AND OUTPUT
 
diff -ruN -x __pycache__ -x '*.pyc' a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,7 +7,7 @@
 
 from cfr_model import (Core, ModelError, check_packet, clip_error, clip_reciprocal, control_packet,
                        corrections_packet, crc32_beats, crc32_bitwise, crc32_bytes, fold_mean,
-                       fold_reciprocal, join_lanes, points_lane, points_packet, rnd, taps_packet, Word)
+                       fold_reciprocal, fold_value, join_lanes, points_lane, points_packet, rnd, taps_packet, Word)
 from cfr_schedule import Scheduler
 
 SPAN = 8
@@ -63,6 +63,61 @@
     assert rnd(-5, 2) == -1
 
 
+# ADAPTATION STEP
+
+def one_chain(old, mean, step):
+    return rnd(mean + ((1 << step) - 1) * old, step)
+
+
+def test_step_zero_writes_the_mean():
+    for old, mean in ((0, 100), (-32768, 32767), (32767, -32768), (-20000, 20000), (5, 5)):
+        assert fold_value(old, mean, 0) == mean
+    try:
+        rnd(100, 0)
+    except ValueError:
+        return
+    raise AssertionError("rnd with k = 0 should need a negative shift")
+
+
+def test_step_values():
+    assert [fold_value(0, 100, step) for step in range(4)] == [100, 50, 25, 13]
+    assert fold_value(-32768, 32767, 1) == 0
+    assert fold_value(-32768, 32767, 3) == -24576
+    assert fold_value(32767, -32768, 3) == 24575
+    # negative differences round towards plus infinity on a tie
+    assert fold_value(0, -3, 1) == -1
+    assert fold_value(0, -12, 3) == -1
+    assert fold_value(10, 0, 2) == 8
+
+
+def test_step_one_chain_form_is_exact():
+    generator = random.Random(3)
+    corners = [-32768, -32767, -20000, -1, 0, 1, 20000, 32766, 32767]
+    pairs = [(old, mean) for old in corners for mean in corners]
+    pairs += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(20000)]
+    for step in (1, 2, 3):
+        for old, mean in pairs:
+            value = fold_value(old, mean, step)
+            assert value == one_chain(old, mean, step), (old, mean, step)
+            assert min(old, mean) <= value <= max(old, mean), (old, mean, step)
+            assert -(1 << 18) <= mean + ((1 << step) - 1) * old + (1 << (step - 1)) < (1 << 18)
+            assert -(1 << 16) <= mean - old < (1 << 16)
+
+
+def test_step_three_dead_zone():
+    for offset in range(-40, 41):
+        settled = fold_value(1000 + offset, 1000, 3) == 1000 + offset
+        assert settled == (-3 <= offset <= 4), offset
+
+
+def test_step_header_bits():
+    packet = check_packet(control_packet(1, 2, 5000, step=3))[0]
+    assert packet.control_step() == 3
+    assert packet.control_fields() == (1, 2, 5000)
+    assert control_packet(1, 2, 5000) == control_packet(1, 2, 5000, step=0)
+    assert (control_packet(0, 0, 0, step=2)[0] >> 12) & 0xF == 2
+
+
 # CLIP
 
 def test_clip_known_points():
diff -ruN -x __pycache__ -x '*.pyc' a/tb/goldenrod_cfr_tb.sv b/tb/goldenrod_cfr_tb.sv
--- a/tb/goldenrod_cfr_tb.sv
+++ b/tb/goldenrod_cfr_tb.sv
@@ -99,6 +99,7 @@
   // RUN SETTINGS
   string test_name;
   string case_folder;
+  string cases_root;
   real   mod_period_ns;
   real   frm_period_ns;
   real   frm_phase_ns;
@@ -1049,7 +1050,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    case_folder = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", cases_root)) begin
+      cases_root = "tests/cases";
+    end
+    case_folder = {cases_root, "/", test_name};
     if (!$value$plusargs("period_ns=%f", mod_period_ns)) begin
       mod_period_ns = 1.0;
     end
