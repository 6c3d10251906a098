diff --git a/model/ame_model.py b/model/ame_model.py
index f5fba50..404c047 100644
--- a/model/ame_model.py
+++ b/model/ame_model.py
@@ -295,8 +295,12 @@ def search(window, source):
     """Best (dx, dy, sad) of every subblock, index 16 by + bx."""
     sads = search_sads(window, source).reshape(256, 256)
 
-    # argmin keeps the first minimum; candidates are ordered dy, then dx
-    best = np.argmin(sads, axis=0)
+    # order: SAD, then |dx| + |dy|, then dy, then dx; candidates are
+    # numbered 16 (dy + 8) + dx + 8, so the number breaks the last ties
+    offsets = np.arange(SEARCH_MIN, SEARCH_MAX + 1)
+    cost = (np.abs(offsets)[:, None] + np.abs(offsets)[None, :]).reshape(256)
+    key = (sads.astype(np.int64) * 32 + cost[:, None]) * 256 + np.arange(256)[:, None]
+    best = np.argmin(key, axis=0)
     field = []
     for index in range(256):
         candidate = int(best[index])
diff --git a/rtl/ame_search_min.sv b/rtl/ame_search_min.sv
index d9a3c1d..93408e0 100644
--- a/rtl/ame_search_min.sv
+++ b/rtl/ame_search_min.sv
@@ -33,6 +33,19 @@ module ame_search_min #(
   logic [19:0]  write_word;
   logic         gclk_tree;
   logic         gclk_best;
+  logic [4:0]   candidate_cost;
+  logic [4:0]   best_cost;
+
+  // distance of an index, dx + 8, from dx = 0
+  function automatic logic [3:0] distance(input logic [3:0] index);
+    distance = index[3] ? {1'b0, index[2:0]} : 4'd8 - index;
+  endfunction
+
+  // on equal SAD, index b comes before index a: nearer dx = 0, then the
+  // negative dx
+  function automatic logic nearer(input logic [3:0] a, input logic [3:0] b);
+    nearer = distance(b) < distance(a) || (distance(b) == distance(a) && b < a);
+  endfunction
 
   // clock gates
   ame_clock_gate u_cg_tree (
@@ -62,32 +75,37 @@ module ame_search_min #(
     logic [3:0]   level_valid;
 
     // minimum over dx
-    // The tree keeps the left candidate, the smaller dx, on equal SAD.
+    // On equal SAD a node keeps the candidate nearer dx = 0: the right one
+    // in the west half (dx < 0), the left one in the east half. The root
+    // joins the halves and compares the distances.
     always_ff @(posedge gclk_tree) begin
       for (int k = 0; k < 8; k++) begin
         logic [11:0] left;
         logic [11:0] right;
+        logic        pick;
 
         left  = sad[24*k +: 12];
         right = sad[24*k+12 +: 12];
-        level1_index[k] <= right < left;
-        level1_sad[k]   <= right < left ? right : left;
+        pick  = k < 4 ? right <= left : right < left;
+        level1_index[k] <= pick;
+        level1_sad[k]   <= pick ? right : left;
       end
       for (int k = 0; k < 4; k++) begin
         logic pick;
 
-        pick = level1_sad[2*k+1] < level1_sad[2*k];
+        pick = k < 2 ? level1_sad[2*k+1] <= level1_sad[2*k] : level1_sad[2*k+1] < level1_sad[2*k];
         level2_index[k] <= pick ? {1'b1, level1_index[2*k+1]} : {1'b0, level1_index[2*k]};
         level2_sad[k]   <= pick ? level1_sad[2*k+1] : level1_sad[2*k];
       end
       for (int k = 0; k < 2; k++) begin
         logic pick;
 
-        pick = level2_sad[2*k+1] < level2_sad[2*k];
+        pick = k == 0 ? level2_sad[2*k+1] <= level2_sad[2*k] : level2_sad[2*k+1] < level2_sad[2*k];
         level3_index[k] <= pick ? {1'b1, level2_index[2*k+1]} : {1'b0, level2_index[2*k]};
         level3_sad[k]   <= pick ? level2_sad[2*k+1] : level2_sad[2*k];
       end
-      if (level3_sad[1] < level3_sad[0]) begin
+      if (level3_sad[1] < level3_sad[0]
+          || (level3_sad[1] == level3_sad[0] && nearer({1'b0, level3_index[0]}, {1'b1, level3_index[1]}))) begin
         level4_index <= {1'b1, level3_index[1]};
         level4_sad   <= level3_sad[1];
       end else begin
@@ -163,20 +181,29 @@ module ame_search_min #(
     end
 
     // minimum over dx in each quad
+    // On equal SAD a quad keeps the candidate nearer dx = 0. A holds a
+    // quarter with dx < 0 and C one with dx >= 0 in every phase. B holds
+    // quarter 1 in phases 0 and 1 and quarter 2 in phases 2 and 3.
     always_ff @(posedge gclk_tree) begin
       for (int k = 0; k < 6; k++) begin
         logic [11:0] left;
         logic [11:0] right;
+        logic        west;
+        logic        pick;
 
         left  = sad[24*k +: 12];
         right = sad[24*k+12 +: 12];
-        level1_index[k] <= right < left;
-        level1_sad[k]   <= right < left ? right : left;
+        west  = k < 2 || (k < 4 && !phase[1]);
+        pick  = right < left || (west && right == left);
+        level1_index[k] <= pick;
+        level1_sad[k]   <= pick ? right : left;
       end
       for (int k = 0; k < 3; k++) begin
+        logic west;
         logic pick;
 
-        pick = level1_sad[2*k+1] < level1_sad[2*k];
+        west = k == 0 || (k == 1 && !phase_delay[0][1]);
+        pick = level1_sad[2*k+1] < level1_sad[2*k] || (west && level1_sad[2*k+1] == level1_sad[2*k]);
         quad_index[k] <= pick ? {1'b1, level1_index[2*k+1]} : {1'b0, level1_index[2*k]};
         quad_sad[k]   <= pick ? level1_sad[2*k+1] : level1_sad[2*k];
       end
@@ -184,13 +211,15 @@ module ame_search_min #(
 
     // pairs of quads
     always_ff @(posedge gclk_tree) begin
-      if (quad_sad[1] < quad_sad[0]) begin
+      if (quad_sad[1] < quad_sad[0]
+          || (quad_sad[1] == quad_sad[0] && nearer({quarter_a, quad_index[0]}, {quarter_b, quad_index[1]}))) begin
         pair_ab_sad   <= quad_sad[1];
         pair_ab_index <= {quarter_b, quad_index[1]};
       end else begin
         pair_ab_sad   <= quad_sad[0];
         pair_ab_index <= {quarter_a, quad_index[0]};
       end
+      // B and C are joined in phase 2 only, where B is the nearer on a tie
       if (quad_sad[2] < quad_sad[1]) begin
         pair_bc_sad   <= quad_sad[2];
         pair_bc_index <= {quarter_c, quad_index[2]};
@@ -212,7 +241,8 @@ module ame_search_min #(
       tail_index <= pair_ab_index;
       case (phase_delay[2])
         2'd0: begin
-          if (single_c_sad < pair_ab_sad) begin
+          if (single_c_sad < pair_ab_sad
+              || (single_c_sad == pair_ab_sad && nearer(pair_ab_index, single_c_index))) begin
             tail_sad   <= single_c_sad;
             tail_index <= single_c_index;
           end
@@ -223,6 +253,7 @@ module ame_search_min #(
           tail_sad   <= single_a_sad;
           tail_index <= single_a_index;
         end
+        // A and B hold dx -4 to 3 here, never farther than C's 4 to 7
         2'd3: begin
           if (!(single_c_sad < pair_ab_sad)) begin
             head_sad   <= pair_ab_sad;
@@ -233,11 +264,12 @@ module ame_search_min #(
       endcase
     end
 
-    // whole subblock, the earlier tail first
+    // whole subblock
     always_ff @(posedge gclk_tree) begin
       last_tail_sad   <= tail_sad;
       last_tail_index <= tail_index;
-      if (head_sad < last_tail_sad) begin
+      if (head_sad < last_tail_sad
+          || (head_sad == last_tail_sad && nearer(last_tail_index, head_index))) begin
         final_sad   <= head_sad;
         final_index <= head_index;
       end else begin
@@ -266,13 +298,17 @@ module ame_search_min #(
   end
 
   // minimum over dy
-  // dy rises from pass to pass, so a later candidate must be strictly
-  // smaller. out_count holds {by, dy + 8, bx} and wraps to zero after the
-  // CTU's last candidate.
-  assign first_dy  = out_count[7:4] == 4'd0;
-  assign last_dy   = out_count[7:4] == 4'd15;
-  assign candidate = {final_sad, out_count[7:4] ^ 4'b1000, final_index ^ 4'b1000};
-  assign take      = first_dy | (final_sad < best[0][19:8]);
+  // dy rises from pass to pass, so on equal SAD a later candidate must
+  // have a strictly smaller cost |dx| + |dy|. out_count holds
+  // {by, dy + 8, bx} and wraps to zero after the CTU's last candidate. The
+  // best vector is stored in two's complement.
+  assign first_dy       = out_count[7:4] == 4'd0;
+  assign last_dy        = out_count[7:4] == 4'd15;
+  assign candidate      = {final_sad, out_count[7:4] ^ 4'b1000, final_index ^ 4'b1000};
+  assign candidate_cost = distance(final_index) + distance(out_count[7:4]);
+  assign best_cost      = distance(best[0][3:0] ^ 4'b1000) + distance(best[0][7:4] ^ 4'b1000);
+  assign take           = first_dy | (final_sad < best[0][19:8])
+                        | (final_sad == best[0][19:8] && candidate_cost < best_cost);
   assign update    = take ? candidate : best[0];
 
   always_ff @(posedge gclk_best) begin
diff --git a/tb/ame_tb.sv b/tb/ame_tb.sv
index a205ecb..80f54dc 100644
--- a/tb/ame_tb.sv
+++ b/tb/ame_tb.sv
@@ -147,6 +147,7 @@ module ame_tb;
   // ========================================================================
   string        test_name;
   string        case_name;
+  string        case_root;
   int           case_ctus    = 0;
   int           case_records = 0;
   logic [31:0]  meta_mem  [2];
@@ -163,7 +164,7 @@ module ame_tb;
     int    fd;
     int    count;
     string line;
-    path  = {"tests/cases/", case_name, "/", name};
+    path  = {case_root, case_name, "/", name};
     fd    = $fopen(path, "r");
     count = 0;
     if (fd == 0)
@@ -1063,8 +1064,11 @@ module ame_tb;
       default: default_case = test_name;
     endcase
     case_name = string_plusarg("case", default_case);
-    $display("test %s, case %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_name, seed,
-             real_plusarg("period_ns", 0.909), real_plusarg("ring_period_ns", 4.0));
+    case_root = string_plusarg("case_root", "tests/cases/");
+    if (case_root.len() > 0 && case_root.substr(case_root.len() - 1, case_root.len() - 1) != "/")
+      case_root = {case_root, "/"};
+    $display("test %s, case %s%s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, case_root, case_name,
+             seed, real_plusarg("period_ns", 0.909), real_plusarg("ring_period_ns", 4.0));
 
     // power-up reset, both together
     powerup_clk  = (test_name == "reset_min") ? 16 : 24;
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 78d5c40..cc6d764 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -70,15 +70,7 @@ def random_motion(rng, zoom=0.05, shift=4.0):
 def affine_ctu(rng, motion, noise=2.0, occlusions=0, outlier_share=0.0):
     """Window and source whose source follows the motion (tx, ty, zoom, rotation)."""
     window = texture(rng)
-    tx, ty, zoom, rotation = motion
-    y, x = np.mgrid[0:64, 0:64].astype(float)
-    cx, cy = x - 31.5, y - 31.5
-    mvx = tx + zoom * cx - rotation * cy
-    mvy = ty + rotation * cx + zoom * cy
-    xs = np.clip(np.rint(x + 8 + mvx), 0, 79).astype(int)
-    ys = np.clip(np.rint(y + 8 + mvy), 0, 79).astype(int)
-    source = window[ys, xs].astype(float) + rng.normal(0, noise, (64, 64))
-    source = np.clip(np.rint(source), 0, 255).astype(np.uint8)
+    source = follow_motion(rng, window, motion, noise)
 
     # occluded rectangles and scattered outlier subblocks from other pictures
     other = texture(rng, 64)
@@ -94,6 +86,19 @@ def affine_ctu(rng, motion, noise=2.0, occlusions=0, outlier_share=0.0):
     return window, source
 
 
+def follow_motion(rng, window, motion, noise):
+    """Source sampled from the window along the motion, with noise."""
+    tx, ty, zoom, rotation = motion
+    y, x = np.mgrid[0:64, 0:64].astype(float)
+    cx, cy = x - 31.5, y - 31.5
+    mvx = tx + zoom * cx - rotation * cy
+    mvy = ty + rotation * cx + zoom * cy
+    xs = np.clip(np.rint(x + 8 + mvx), 0, 79).astype(int)
+    ys = np.clip(np.rint(y + 8 + mvy), 0, 79).astype(int)
+    source = window[ys, xs].astype(float) + rng.normal(0, noise, (64, 64))
+    return np.clip(np.rint(source), 0, 255).astype(np.uint8)
+
+
 # --------------------------------------------------------------------------
 # Directed content: the search returns a chosen field
 # --------------------------------------------------------------------------
@@ -118,9 +123,9 @@ class FieldBuilder:
                 dx, dy = function(i, j)
                 self.set(qx + i, qy + j, clamp_vector(dx), clamp_vector(dy))
 
-    def tie(self, bx, by, loser):
-        """Copy the chosen block to a later candidate, so both give one SAD."""
-        self.ties.append((bx, by, loser))
+    def tie(self, bx, by, other):
+        """Copy the chosen block to another candidate, so both give one SAD."""
+        self.ties.append((bx, by, other))
 
     def flat_area(self, bx0, by0, value):
         """Subblocks bx0..15, by0..15 see a constant picture: every SAD is 0."""
@@ -137,7 +142,6 @@ class FieldBuilder:
             x0, y0 = 4 * bx + dx + 8, 4 * by + dy + 8
             x1, y1 = 4 * bx + lx + 8, 4 * by + ly + 8
             assert abs(x1 - x0) >= 4 or abs(y1 - y0) >= 4
-            assert (ly, lx) > (dy, dx)
             assert (x1, y1) not in targets, f"tie copy of ({bx}, {by}) lands on another chosen block"
             window[y1:y1 + 4, x1:x1 + 4] = window[y0:y0 + 4, x0:x0 + 4]
 
@@ -154,8 +158,15 @@ class FieldBuilder:
     def expected(self, index):
         for bx0, by0, _ in self.flat:
             if index % 16 >= bx0 and index // 16 >= by0:
-                return (-8, -8)
-        return self.field[index]
+                return (0, 0)
+        tied = [self.field[index]] + [other for bx, by, other in self.ties if 16 * by + bx == index]
+        return min(tied, key=tie_order)
+
+
+def tie_order(vector):
+    """Order of candidates of equal SAD: cost |dx| + |dy|, then dy, then dx."""
+    dx, dy = vector
+    return (abs(dx) + abs(dy), dy, dx)
 
 
 def clamp_vector(value):
@@ -176,7 +187,7 @@ def check_field(builder, window, source):
     # a later copy may overwrite an earlier pair, so the ties are checked too
     sads = m.search_sads(window, source)
     for bx, by, (lx, ly) in builder.ties:
-        dx, dy = field[16 * by + bx][:2]
+        dx, dy = builder.field[16 * by + bx]
         if sads[ly + 8, lx + 8, by, bx] != sads[dy + 8, dx + 8, by, bx]:
             raise RuntimeError(f"tie at ({bx}, {by}) is not exact")
     return field
@@ -482,6 +493,49 @@ def stress_ctus(rng):
     return ctus
 
 
+# --------------------------------------------------------------------------
+# Flat content: every tie goes to the predictor
+# --------------------------------------------------------------------------
+
+# A flat subblock ties all 256 candidates at SAD 0, so it reports (0, 0),
+# and a CU inside a flat area fits no motion. Each CTU carries its flat
+# area in subblocks, (bx0, by0, bx1, by1) with the ends excluded.
+FLAT_VALUE = 128
+
+
+def flat_ctu(value, tag, pred_x, pred_y):
+    return dict(window=np.full((80, 80), value, dtype=np.uint8),
+                source=np.full((64, 64), value, dtype=np.uint8),
+                tag=tag, pred_x=pred_x, pred_y=pred_y, valid_w=16, valid_h=16,
+                thr=m.THR_DEFAULT, mul=m.MUL_DEFAULT, flat=(0, 0, 16, 16))
+
+
+def half_flat_ctu(rng, side, tag, pred_x, pred_y):
+    """Left or top half flat in window and source, the other half in motion."""
+    window = texture(rng)
+    if side == "left":
+        window[:, :40] = FLAT_VALUE
+    else:
+        window[:40, :] = FLAT_VALUE
+    source = follow_motion(rng, window, random_motion(rng), noise=2.0)
+    if side == "left":
+        source[:, :32] = FLAT_VALUE
+        area = (0, 0, 8, 16)
+    else:
+        source[:32, :] = FLAT_VALUE
+        area = (0, 0, 16, 8)
+    return dict(window=window, source=source, tag=tag, pred_x=pred_x, pred_y=pred_y,
+                valid_w=16, valid_h=16, thr=m.THR_DEFAULT, mul=m.MUL_DEFAULT, flat=area)
+
+
+def flat_ctus(rng):
+    return [flat_ctu(FLAT_VALUE, 0xF0, 0, 0),
+            flat_ctu(FLAT_VALUE, 0xF1, -1234, 567),
+            flat_ctu(0, 0xF2, 8191, -8192),
+            half_flat_ctu(rng, "left", 0xF3, 300, -45),
+            half_flat_ctu(rng, "top", 0xF4, -77, 2048)]
+
+
 CASES = (
     ("directed", 1, directed_ctus),
     ("random", 2, random_ctus),
@@ -493,6 +547,7 @@ CASES = (
     ("hold", 8, hold_ctus),
     ("worst", 9, worst_ctus),
     ("stress", 10, stress_ctus),
+    ("flat", 11, flat_ctus),
 )
 
 
@@ -628,6 +683,41 @@ def directed_checks(ctus):
     assert cu["pass"], "16x32 review CU does not leave as a record"
 
 
+def flat_checks(ctus):
+    """Flat areas must report (0, 0), and their CUs must leave at the predictor with SAD 0."""
+    subblocks, leaving = 0, 0
+    for ctu in ctus:
+        trace = trace_of(ctu)
+        bx0, by0, bx1, by1 = ctu["flat"]
+        moved = [(index % 16, index // 16, trace["field"][index])
+                 for index in range(256)
+                 if bx0 <= index % 16 < bx1 and by0 <= index // 16 < by1 and trace["field"][index] != (0, 0, 0)]
+        assert not moved, f"CTU {ctu['tag']:02x}: flat subblocks away from (0, 0): {moved[:4]}"
+        subblocks += (bx1 - bx0) * (by1 - by0)
+
+        # records of passing CUs come in CU order, before the end record
+        passing = {id(cu): k for k, cu in enumerate(cu for cu in trace["cus"] if cu["pass"])}
+        records = [m.unpack_record(word) for word in trace["records"][:-1]]
+        assert len(passing) == len(records)
+        vector = (16 * ctu["pred_x"], 16 * ctu["pred_y"])
+        inside = 0
+        for cu in trace["cus"]:
+            fit = cu["fit"]
+            left, top = 2 * fit["cu_x"], 2 * fit["cu_y"]
+            if not (bx0 <= left and left + fit["w_sb"] <= bx1 and by0 <= top and top + fit["h_sb"] <= by1):
+                continue
+            assert cu["pass"], f"CTU {ctu['tag']:02x}: flat CU {fit['cu_x'], fit['cu_y']} fails ({cu['reason']})"
+            record = records[passing[id(cu)]]
+            assert (record["cu_x"], record["cu_y"]) == (fit["cu_x"], fit["cu_y"])
+            seen = (record["cpv0_x"], record["cpv0_y"]), (record["cpv1_x"], record["cpv1_y"]), record["sad"]
+            assert seen == (vector, vector, 0), f"CTU {ctu['tag']:02x}: flat CU record {record}"
+            inside += 1
+        assert inside, f"CTU {ctu['tag']:02x}: no CU inside the flat area"
+        leaving += inside
+    print(f"flat: {subblocks} subblocks of flat areas at (0, 0), {leaving} CUs inside them "
+          "leave at 16 x predictor with SAD 0")
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the case files from the model")
     parser.add_argument("cases", nargs="*", help="case names (default all)")
@@ -660,6 +750,8 @@ def main():
             worst_checks(ctus)
         if name == "stress":
             stress_checks(ctus)
+        if name == "flat":
+            flat_checks(ctus)
         rows = write_case(name, ctus)
         totals = {key: sum(row[key] for row in rows) for key in rows[0]}
         print(("{:<10}" + "{:>9}" * (len(header) - 1)).format(
diff --git a/tests/model/test_search.py b/tests/model/test_search.py
index 5ff8b90..a8707a3 100644
--- a/tests/model/test_search.py
+++ b/tests/model/test_search.py
@@ -6,12 +6,13 @@
 import time
 
 import numpy as np
+import pytest
 
 from model import ame_model as m
 
 
 def reference_best(window, source, bx, by):
-    """Plain loop over candidates in dy, dx order; a later equal SAD never wins."""
+    """Plain loop over candidates in dy, dx order; an equal SAD wins only at a smaller cost."""
     best = None
     for dy in range(-8, 8):
         for dx in range(-8, 8):
@@ -21,7 +22,7 @@ def reference_best(window, source, bx, by):
                     s = int(source[4 * by + j, 4 * bx + i])
                     w = int(window[4 * by + dy + 8 + j, 4 * bx + dx + 8 + i])
                     sad += abs(s - w)
-            if best is None or sad < best[2]:
+            if best is None or sad < best[2] or (sad == best[2] and abs(dx) + abs(dy) < abs(best[0]) + abs(best[1])):
                 best = (dx, dy, sad)
     return best
 
@@ -46,7 +47,7 @@ def test_extreme_sad_fits_field_word():
     window = np.zeros((80, 80), dtype=np.uint8)
     source = np.full((64, 64), 255, dtype=np.uint8)
     field = m.search(window, source)
-    assert field[0] == (-8, -8, 4080)
+    assert field == [(0, 0, 4080)] * 256
     m.pack_field(field)
 
 
@@ -74,10 +75,12 @@ def test_sad_table_orientation():
 # Tie rule
 # --------------------------------------------------------------------------
 
-def test_flat_picture_ties_to_first_candidate():
-    window = np.full((80, 80), 77, dtype=np.uint8)
-    source = np.full((64, 64), 77, dtype=np.uint8)
-    assert m.search(window, source) == [(-8, -8, 0)] * 256
+@pytest.mark.parametrize("window_value, source_value", ((77, 77), (0, 0), (255, 0), (100, 137)))
+def test_flat_picture_gives_zero_vector(window_value, source_value):
+    window = np.full((80, 80), window_value, dtype=np.uint8)
+    source = np.full((64, 64), source_value, dtype=np.uint8)
+    sad = 16 * abs(window_value - source_value)
+    assert m.search(window, source) == [(0, 0, sad)] * 256
 
 
 def test_ties_on_low_contrast_noise():
@@ -104,17 +107,37 @@ def test_smaller_dy_wins_over_smaller_dx():
     window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
     source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
     bx, by = 6, 6
-    block = place_duplicate(window, bx, by, (5, -2), (-6, 3))
+    block = place_duplicate(window, bx, by, (5, -2), (-4, 3))
     source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
     assert m.search(window, source)[16 * by + bx] == (5, -2, 0)
 
     # same pair, the other way round
     window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
-    block = place_duplicate(window, bx, by, (-6, 3), (5, -2))
+    block = place_duplicate(window, bx, by, (-4, 3), (5, -2))
     source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
     assert m.search(window, source)[16 * by + bx] == (5, -2, 0)
 
 
+def test_smaller_cost_wins_over_smaller_dy():
+    rng = np.random.default_rng(17)
+    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
+    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
+    bx, by = 3, 10
+    block = place_duplicate(window, bx, by, (-6, -5), (2, 3))
+    source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
+    assert m.search(window, source)[16 * by + bx] == (2, 3, 0)
+
+
+def test_smaller_cost_wins_over_smaller_dx():
+    rng = np.random.default_rng(18)
+    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
+    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
+    bx, by = 12, 2
+    block = place_duplicate(window, bx, by, (-6, 4), (3, 4))
+    source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
+    assert m.search(window, source)[16 * by + bx] == (3, 4, 0)
+
+
 def test_smaller_dx_wins_within_a_row():
     rng = np.random.default_rng(15)
     window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
@@ -125,6 +148,74 @@ def test_smaller_dx_wins_within_a_row():
     assert m.search(window, source)[16 * by + bx] == (-7, 1, 0)
 
 
+def plant_tie(rng, bx, by, tied):
+    """Window and source in which exactly the tied candidates of subblock
+    (bx, by) share the least SAD. Samples that must be equal are joined, so
+    overlapping blocks become periodic."""
+    window = rng.integers(0, 256, (80, 80)).astype(np.uint8)
+    source = rng.integers(0, 256, (64, 64)).astype(np.uint8)
+    parent = {}
+
+    def find(node):
+        while parent.setdefault(node, node) != node:
+            node = parent[node]
+        return node
+
+    for dx, dy in tied:
+        for j in range(4):
+            for i in range(4):
+                parent[find(("w", 4 * by + dy + 8 + j, 4 * bx + dx + 8 + i))] = find(("s", j, i))
+    roots = sorted({find(("s", j, i)) for j in range(4) for i in range(4)})
+    values = dict(zip(roots, rng.permutation(np.arange(12, 244, 8))))
+    for node in list(parent):
+        kind, y, x = node
+        if kind == "w":
+            window[y, x] = values[find(node)]
+        else:
+            source[4 * by + y, 4 * bx + x] = values[find(node)]
+    sads = m.search_sads(window, source)[:, :, by, bx]
+    least = {(dx - 8, dy - 8) for dy, dx in zip(*np.nonzero(sads == sads.min()))}
+    assert least == set(tied)
+    return window, source
+
+
+# Table 4 of the specification: tied candidates and the winner
+TABLE_4 = (
+    (((3, -2), (1, 1)), (1, 1)),
+    (((1, 0), (0, 1), (-1, 0), (0, -1)), (0, -1)),
+    (((-1, 0), (1, 0)), (-1, 0)),
+    (((-8, 7), (7, -8)), (7, -8)),
+)
+
+
+@pytest.mark.parametrize("tied, winner", TABLE_4)
+@pytest.mark.parametrize("bx, by", ((0, 0), (7, 5), (13, 15)))
+def test_table_4_ties(tied, winner, bx, by):
+    rng = np.random.default_rng(19 + bx + 16 * by)
+    window, source = plant_tie(rng, bx, by, tied)
+    assert m.search(window, source)[16 * by + bx] == (*winner, 0)
+    assert reference_best(window, source, bx, by) == (*winner, 0)
+
+
+def test_cost_then_dy_then_dx_over_all_pairs():
+    """Every pair of candidates at least a block apart, in both places of the window."""
+    rng = np.random.default_rng(20)
+    window = rng.integers(0, 256, (80, 80), dtype=np.uint8)
+    source = rng.integers(0, 256, (64, 64), dtype=np.uint8)
+    vectors = [(dx, dy) for dy in range(-8, 8) for dx in range(-8, 8)]
+    bx, by = 8, 8
+    for k in range(400):
+        first, second = (vectors[int(n)] for n in rng.choice(256, 2, replace=False))
+        if abs(first[0] - second[0]) < 4 and abs(first[1] - second[1]) < 4:
+            continue
+        trial = window.copy()
+        block = place_duplicate(trial, bx, by, first, second)
+        trial_source = source.copy()
+        trial_source[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = block
+        winner = min((first, second), key=lambda v: (abs(v[0]) + abs(v[1]), v[1], v[0]))
+        assert m.search(trial, trial_source)[16 * by + bx] == (*winner, 0), (first, second)
+
+
 # --------------------------------------------------------------------------
 # Speed
 # --------------------------------------------------------------------------
diff --git a/tests/unit/search/ame_search_tb.sv b/tests/unit/search/ame_search_tb.sv
index 23843c5..286d497 100644
--- a/tests/unit/search/ame_search_tb.sv
+++ b/tests/unit/search/ame_search_tb.sv
@@ -7,7 +7,7 @@ module ame_search_tb #(
   parameter int LANES = 16
 );
 
-  localparam int MAX_CASES = 16;
+  localparam int MAX_CASES = 32;
   localparam int TIMEOUT   = 10000;
   localparam int CYCLES    = (LANES == 12) ? 5653 : 4117;
 
diff --git a/tests/unit/search/gen_search_vectors.py b/tests/unit/search/gen_search_vectors.py
index b7c8979..5275158 100755
--- a/tests/unit/search/gen_search_vectors.py
+++ b/tests/unit/search/gen_search_vectors.py
@@ -125,6 +125,284 @@ def case_flat(window_value, source_value):
     return make
 
 
+# --------------------------------------------------------------------------
+# Planted ties
+# --------------------------------------------------------------------------
+
+def tie_order(vector):
+    """Order of candidates of equal SAD: cost |dx| + |dy|, then dy, then dx."""
+    dx, dy = vector
+    return (abs(dx) + abs(dy), dy, dx)
+
+
+def old_order(vector):
+    """Release 1.1's order of candidates of equal SAD: dy, then dx."""
+    dx, dy = vector
+    return (dy, dx)
+
+
+class TiePlanter:
+    """Random window and source with chosen sets of tied candidates.
+
+    Every tied block of a subblock must equal its source block, so window
+    and source samples are joined into classes (union-find), and each class
+    takes one value. Blocks that overlap thus turn periodic, as a tie
+    between overlapping blocks needs. The source adds a small noise, which
+    raises every tied SAD alike. The tied blocks of two subblocks never
+    share a sample.
+    """
+
+    def __init__(self, rng):
+        self.rng = rng
+        self.window = rng.integers(0, 256, (SIZE, SIZE))
+        self.source = rng.integers(0, 256, (CTU, CTU))
+        self.parent = list(range(SIZE * SIZE + CTU * CTU))
+        self.used = np.zeros((SIZE, SIZE), dtype=bool)
+        self.plan = []
+
+    def find(self, node):
+        while self.parent[node] != node:
+            self.parent[node] = self.parent[self.parent[node]]
+            node = self.parent[node]
+        return node
+
+    def place(self, bx, by, tied, spread=2):
+        """Tie the candidates of subblock (bx, by); False if a block is taken."""
+        mask = np.zeros((SIZE, SIZE), dtype=bool)
+        for dx, dy in tied:
+            x, y = 4 * bx + dx + 8, 4 * by + dy + 8
+            mask[y:y + 4, x:x + 4] = True
+        if (mask & self.used).any() or any(entry["bx"] == bx and entry["by"] == by for entry in self.plan):
+            return False
+        self.used |= mask
+        for dx, dy in tied:
+            for j in range(4):
+                for i in range(4):
+                    x, y = 4 * bx + dx + 8 + i, 4 * by + dy + 8 + j
+                    a = self.find(y * SIZE + x)
+                    b = self.find(SIZE * SIZE + (4 * by + j) * CTU + 4 * bx + i)
+                    self.parent[a] = b
+        self.plan.append({"bx": bx, "by": by, "tied": [tuple(v) for v in tied], "spread": spread})
+        return True
+
+    def fill(self, bx, by, tied, tries=200, classes=None):
+        """Place the tie on the first free subblock from (bx, by) on, in the same class."""
+        for step in range(tries):
+            x = bx + 3 * (step % 6)
+            y = (by + step // 6) % 16
+            if x < 16 and (classes is None or x % 3 in classes) and self.place(x, y, tied):
+                return True
+        return False
+
+    def build(self):
+        window, source = self.window.copy(), self.source.copy()
+        values = np.arange(12, 244, 8)
+        for entry in self.plan:
+            bx, by = entry["bx"], entry["by"]
+            roots = {}
+            for j in range(4):
+                for i in range(4):
+                    roots.setdefault(self.find(SIZE * SIZE + (4 * by + j) * CTU + 4 * bx + i), None)
+            chosen = self.rng.permutation(values)[:len(roots)]
+            for root, value in zip(roots, chosen):
+                roots[root] = int(value)
+            for dx, dy in entry["tied"]:
+                for j in range(4):
+                    for i in range(4):
+                        x, y = 4 * bx + dx + 8 + i, 4 * by + dy + 8 + j
+                        window[y, x] = roots[self.find(y * SIZE + x)]
+            spread = entry["spread"]
+            for j in range(4):
+                for i in range(4):
+                    value = roots[self.find(SIZE * SIZE + (4 * by + j) * CTU + 4 * bx + i)]
+                    source[4 * by + j, 4 * bx + i] = value + int(self.rng.integers(-spread, spread + 1))
+        return window, source, self.plan
+
+
+def random_in(rng, low, high):
+    return int(rng.integers(low, high + 1))
+
+
+def quarter_dx(rng, quarter):
+    return 4 * quarter - 8 + int(rng.integers(0, 4))
+
+
+def two_quarters(rng, subblock_class, first, second, count, planter):
+    """Ties of one dy between a dx of quarter first and one of quarter second."""
+    placed = 0
+    while placed < count:
+        dy = random_in(rng, -8, 7)
+        dx_a = quarter_dx(rng, first)
+        dx_b = quarter_dx(rng, second)
+        if dx_a == dx_b:
+            continue
+        start = (subblock_class, random_in(rng, 0, 15))
+        if not planter.fill(*start, [(dx_a, dy), (dx_b, dy)], classes={subblock_class}):
+            break
+        placed += 1
+
+
+# The 12-lane bench takes quarters of four dx in slots of three lanes (A, B,
+# C), so subblock bx comes in phases by bx mod 3: class 0 in phase 0
+# (quarters 0 to 2, the tail) and phase 1 (quarter 3, the head), class 1 in
+# phase 1 (quarters 0 and 1) and phase 2 (2 and 3), class 2 in phase 2
+# (quarter 0) and phase 3 (1 to 3).
+SPLIT_NODES = {
+    (0, 0, 1): "A with B, phase 0",
+    (0, 1, 2): "B with C, phase 0",
+    (0, 0, 2): "tail, phase 0",
+    (0, 0, 3): "final, phase 1",
+    (0, 1, 3): "final, phase 1",
+    (0, 2, 3): "final, phase 1",
+    (1, 0, 1): "A with B, phase 1",
+    (1, 2, 3): "B with C, phase 2",
+    (1, 0, 2): "final, phase 2",
+    (1, 0, 3): "final, phase 2",
+    (1, 1, 2): "final, phase 2",
+    (1, 1, 3): "final, phase 2",
+    (2, 1, 2): "A with B, phase 3",
+    (2, 1, 3): "head, phase 3",
+    (2, 2, 3): "head, phase 3",
+    (2, 0, 1): "final, phase 3",
+    (2, 0, 2): "final, phase 3",
+    (2, 0, 3): "final, phase 3",
+}
+QUAD_NODES = {
+    (0, 0): "quad A, phase 0", (0, 1): "quad B, phase 0", (0, 2): "quad C, phase 0", (0, 3): "quad C, phase 1",
+    (1, 0): "quad A, phase 1", (1, 1): "quad B, phase 1", (1, 2): "quad B, phase 2", (1, 3): "quad C, phase 2",
+    (2, 0): "quad A, phase 2", (2, 1): "quad A, phase 3", (2, 2): "quad B, phase 3", (2, 3): "quad C, phase 3",
+}
+
+
+def split_node(bx, tied):
+    """Node of the 12-lane minimum that decides a tie of two candidates of one dy."""
+    (dx_a, dy_a), (dx_b, dy_b) = tied
+    if dy_a != dy_b:
+        return "running best"
+    first, second = sorted(((dx_a + 8) // 4, (dx_b + 8) // 4))
+    if first == second:
+        return QUAD_NODES[(bx % 3, first)]
+    return SPLIT_NODES[(bx % 3, first, second)]
+
+
+SPLIT_PHASES = {
+    0: ((0, 0, 1), (0, 1, 2), (0, 0, 2)),
+    1: ((1, 0, 1), (0, 0, 3), (0, 1, 3), (0, 2, 3)),
+    2: ((1, 2, 3), (1, 0, 2), (1, 0, 3), (1, 1, 2), (1, 1, 3)),
+    3: ((2, 1, 2), (2, 1, 3), (2, 2, 3), (2, 0, 1), (2, 0, 2), (2, 0, 3)),
+}
+
+
+def case_split_phase(phase):
+    def make(rng):
+        planter = TiePlanter(rng)
+        count = 24 // len(SPLIT_PHASES[phase])
+        for subblock_class, first, second in SPLIT_PHASES[phase]:
+            two_quarters(rng, subblock_class, first, second, count, planter)
+        return planter.build()
+    return make
+
+
+def case_quarter_ties(rng):
+    planter = TiePlanter(rng)
+    for subblock_class, quarter in QUAD_NODES:
+        two_quarters(rng, subblock_class, quarter, quarter, 3, planter)
+    return planter.build()
+
+
+def apart(first, second):
+    """Blocks of two candidates share no sample."""
+    return abs(first[0] - second[0]) >= 4 or abs(first[1] - second[1]) >= 4
+
+
+def case_head_tail(rng):
+    # A dx of the head and one of the tail at one dy, or one of each
+    # quarter. Blocks of one row that overlap in a chain would tie every dx
+    # between them, so the blocks stay apart.
+    groups = {0: ((0, 1, 2), (3,)), 1: ((0, 1), (2, 3)), 2: ((0,), (1, 2, 3))}
+    planter = TiePlanter(rng)
+    for subblock_class, (tail, head) in groups.items():
+        placed = 0
+        for _ in range(10000):
+            if placed == 8:
+                break
+            dy = random_in(rng, -8, 7)
+            quarters = [int(rng.choice(tail)), int(rng.choice(head))]
+            if rng.random() < 0.3:
+                quarters = list(tail + head)
+            tied = [(quarter_dx(rng, quarter), dy) for quarter in quarters]
+            if not all(apart(a, b) for k, a in enumerate(tied) for b in tied[k + 1:]):
+                continue
+            winner = (min(tied, key=tie_order)[0] + 8) // 4
+            if (winner in head) != (placed % 4 < 2):
+                continue
+            if not planter.fill(subblock_class, random_in(rng, 0, 15), tied, classes={subblock_class}):
+                break
+            placed += 1
+    return planter.build()
+
+
+def case_passes_cost(rng):
+    # a later dy with a smaller cost takes the subblock
+    planter = TiePlanter(rng)
+    while len(planter.plan) < 24:
+        early = (random_in(rng, -8, 7), random_in(rng, -8, 6))
+        late = (random_in(rng, -8, 7), random_in(rng, early[1] + 1, 7))
+        if tie_order(late)[0] >= tie_order(early)[0]:
+            continue
+        if not planter.fill(len(planter.plan) % 3, random_in(rng, 0, 15), [early, late]):
+            break
+    return planter.build()
+
+
+def case_passes_equal(rng):
+    # A later dy of equal cost leaves the earlier one. Most sets add a still
+    # earlier candidate of larger cost, which release 1.1 kept.
+    planter = TiePlanter(rng)
+    while len(planter.plan) < 24:
+        early = (random_in(rng, -7, 7), random_in(rng, -6, 6))
+        cost = abs(early[0]) + abs(early[1])
+        dy = random_in(rng, early[1] + 1, 7)
+        dx = cost - abs(dy)
+        if dx < 0 or dx > 8:
+            continue
+        late = (-dx if dx == 8 or rng.random() < 0.5 else dx, dy)
+        tied = [early, late]
+        if len(planter.plan) % 4:
+            decoy = (random_in(rng, -8, 7), random_in(rng, -8, early[1] - 1))
+            if tie_order(decoy)[0] <= cost or not (apart(decoy, early) and apart(decoy, late)):
+                continue
+            tied.append(decoy)
+        if not planter.fill(len(planter.plan) % 3, random_in(rng, 0, 15), tied):
+            break
+    return planter.build()
+
+
+def case_cost_one(rng):
+    # (1, 0), (0, 1), (-1, 0) and (0, -1) and pairs of them, mostly with an
+    # earlier candidate of larger cost
+    sets = ([(1, 0), (0, 1), (-1, 0), (0, -1)], [(-1, 0), (1, 0)], [(1, 0), (0, 1)],
+            [(0, 1), (-1, 0)], [(0, -1), (1, 0), (-1, 0)])
+    planter = TiePlanter(rng)
+    for k in range(30):
+        tied = list(sets[k % len(sets)])
+        if k % 3:
+            tied.append((random_in(rng, -8, 7), random_in(rng, -8, -5)))
+        planter.fill(k % 3, random_in(rng, 0, 15), tied)
+    return planter.build()
+
+
+def case_range_ends(rng):
+    sets = (lambda d: [(-8, d), (7, d)], lambda d: [(d, -8), (d, 7)],
+            lambda d: [(-8, -8), (7, 7)], lambda d: [(-8, 7), (7, -8)],
+            lambda d: [(7, -8), (-8, -8)], lambda d: [(-8, 7), (7, 7)],
+            lambda d: [(-8, -8), (7, -8), (-8, 7), (7, 7)])
+    planter = TiePlanter(rng)
+    for k in range(28):
+        planter.fill(k % 3, random_in(rng, 0, 15), sets[k % len(sets)](random_in(rng, -7, 6)))
+    return planter.build()
+
+
 CASES = [
     ("random", case_random),
     ("planted", case_planted),
@@ -137,6 +415,16 @@ CASES = [
     ("random", case_random),
     ("boundary_ties", case_boundary_ties),
     ("last_rows", case_last_rows),
+    ("split_phase0", case_split_phase(0)),
+    ("split_phase1", case_split_phase(1)),
+    ("split_phase2", case_split_phase(2)),
+    ("split_phase3", case_split_phase(3)),
+    ("quarter_ties", case_quarter_ties),
+    ("head_tail", case_head_tail),
+    ("passes_cost", case_passes_cost),
+    ("passes_equal", case_passes_equal),
+    ("cost_one", case_cost_one),
+    ("range_ends", case_range_ends),
 ]
 
 
@@ -148,19 +436,20 @@ def winning_blocks(window, source):
     """Columns and rows of each subblock's best block, and the columns of
     every block that shares its SAD."""
     sads = ame_model.search_sads(window, source).reshape(256, 256)
+    field = ame_model.search(window, source)
     blocks = []
     for index in range(256):
         by, bx = divmod(index, 16)
         least = sads[:, index].min()
         tied = np.nonzero(sads[:, index] == least)[0]
-        dyi, dxi = divmod(int(tied[0]), 16)
+        dxi, dyi = field[index][0] + 8, field[index][1] + 8
         blocks.append({"columns": set(range(4 * bx + dxi, 4 * bx + dxi + 4)),
                        "rows": set(range(4 * by + dyi, 4 * by + dyi + 4)),
                        "tied": [set(range(4 * bx + c % 16, 4 * bx + c % 16 + 4)) for c in tied]})
     return blocks
 
 
-def boundary_reach(window, source):
+def boundary_reach(window, source, plan):
     boundary = set(BOUNDARY_COLUMNS)
     blocks = winning_blocks(window, source)
     columns = set().union(*(block["columns"] & boundary for block in blocks))
@@ -171,7 +460,7 @@ def boundary_reach(window, source):
     return text, not missing and ties >= 64
 
 
-def last_reach(window, source):
+def last_reach(window, source, plan):
     blocks = winning_blocks(window, source)
     rows = sum(max(block["rows"]) >= 75 for block in blocks)
     word_five = sum(max(block["columns"]) >= 65 for block in blocks)
@@ -179,7 +468,130 @@ def last_reach(window, source):
     return text, rows >= 16 and word_five >= 16
 
 
-REACH = {"boundary_ties": boundary_reach, "last_rows": last_reach}
+def flat_reach(window, source, plan):
+    sads = ame_model.search_sads(window, source).reshape(256, 256)
+    field = ame_model.search(window, source)
+    all_tied = int((sads == sads.min(axis=0)).all(axis=0).sum())
+    at_zero = sum(vector[:2] == (0, 0) for vector in field)
+    least = {int(value) for value in sads.min(axis=0)}
+    text = f"{all_tied} subblocks tie all 256 candidates at SAD {sorted(least)}, {at_zero} report (0, 0)"
+    return text, all_tied == 256 and at_zero == 256
+
+
+def largest_reach(window, source, plan):
+    text, enough = flat_reach(window, source, plan)
+    sads = ame_model.search_sads(window, source)
+    return text, enough and int(sads.min()) == 16 * 255
+
+
+def tied_sets(window, source, plan):
+    """Plan entries whose least SAD is shared by exactly the planted set and
+    whose model winner follows the order; the others as a list of faults."""
+    sads = ame_model.search_sads(window, source).reshape(256, 256)
+    field = ame_model.search(window, source)
+    good, wrong = [], []
+    for entry in plan:
+        index = 16 * entry["by"] + entry["bx"]
+        least = sads[:, index].min()
+        tied = {(int(c) % 16 - 8, int(c) // 16 - 8) for c in np.nonzero(sads[:, index] == least)[0]}
+        winner = min(entry["tied"], key=tie_order)
+        if tied != set(entry["tied"]) or field[index][:2] != winner:
+            wrong.append((entry["bx"], entry["by"], sorted(tied), field[index]))
+        else:
+            good.append(dict(entry, winner=winner, old=min(entry["tied"], key=old_order)))
+    return good, wrong
+
+
+def tie_reach(requirement):
+    """Every planted set must tie exactly, at least one winner must differ
+    from release 1.1's order, and the case's own requirement must hold."""
+    def reach(window, source, plan):
+        good, wrong = tied_sets(window, source, plan)
+        differ = sum(entry["winner"] != entry["old"] for entry in good)
+        text, enough = requirement(good)
+        text = (f"{len(good)} planted ties exact, {len(wrong)} not, {differ} winners differ from "
+                f"release 1.1's order; {text}")
+        if wrong:
+            text += f"; first fault {wrong[0]}"
+        return text, not wrong and differ > 0 and enough
+    return reach
+
+
+def node_counts(nodes, least):
+    def requirement(entries):
+        counts = {node: 0 for node in nodes}
+        for entry in entries:
+            node = split_node(entry["bx"], entry["tied"])
+            counts[node] = counts.get(node, 0) + 1
+        text = ", ".join(f"{node} {count}" for node, count in counts.items())
+        return text, all(counts[node] >= least for node in nodes)
+    return requirement
+
+
+def phase_nodes(phase):
+    return sorted({SPLIT_NODES[key] for key in SPLIT_PHASES[phase]})
+
+
+def head_tail_requirement(entries):
+    heads = {0: {3}, 1: {2, 3}, 2: {1, 2, 3}}
+    counts = {}
+    for entry in entries:
+        quarters = {(dx + 8) // 4 for dx, _ in entry["tied"]}
+        head = heads[entry["bx"] % 3]
+        if len({dy for _, dy in entry["tied"]}) == 1 and quarters & head and quarters - head:
+            side = "head" if (entry["winner"][0] + 8) // 4 in head else "tail"
+            key = (entry["bx"] % 3, side)
+            counts[key] = counts.get(key, 0) + 1
+    text = ", ".join(f"class {c} to the {side} {n}" for (c, side), n in sorted(counts.items()))
+    return text, all(counts.get((c, side), 0) >= 2 for c in range(3) for side in ("head", "tail"))
+
+
+def passes_cost_requirement(entries):
+    later = sum(entry["winner"][1] > min(dy for _, dy in entry["tied"]) for entry in entries)
+    return f"{later} won by a later dy of smaller cost", later == len(entries) and later >= 16
+
+
+def passes_equal_requirement(entries):
+    kept = sum(any(dy > entry["winner"][1] and tie_order((dx, dy))[0] == tie_order(entry["winner"])[0]
+                   for dx, dy in entry["tied"]) for entry in entries)
+    after_decoy = sum(entry["winner"][1] > min(dy for _, dy in entry["tied"]) for entry in entries)
+    text = f"{kept} keep the earlier of equal costs, {after_decoy} of them after a costlier earlier candidate"
+    return text, kept == len(entries) and kept >= 16 and after_decoy >= 8
+
+
+def cost_one_requirement(entries):
+    four = sum(set(entry["tied"]) >= {(1, 0), (0, 1), (-1, 0), (0, -1)} for entry in entries)
+    pairs = {}
+    for entry in entries:
+        if (-1, 0) in entry["tied"] and (1, 0) in entry["tied"]:
+            pairs[entry["bx"] % 3] = pairs.get(entry["bx"] % 3, 0) + 1
+    text = f"{four} with all four of cost 1, (-1, 0) with (1, 0) in classes {sorted(pairs.items())}"
+    return text, four >= 3 and all(pairs.get(c, 0) >= 2 for c in range(3))
+
+
+def range_ends_requirement(entries):
+    ends = sum(all(dx in (-8, 7) or dy in (-8, 7) for dx, dy in entry["tied"]) for entry in entries)
+    corners = sum(all(dx in (-8, 7) and dy in (-8, 7) for dx, dy in entry["tied"]) for entry in entries)
+    return f"{ends} sets at the range ends, {corners} at its corners", ends == len(entries) and corners >= 8
+
+
+REACH = {
+    "boundary_ties": boundary_reach,
+    "last_rows": last_reach,
+    "flat_zero": flat_reach,
+    "flat_max": largest_reach,
+    "flat_mid": flat_reach,
+    "split_phase0": tie_reach(node_counts(phase_nodes(0), 3)),
+    "split_phase1": tie_reach(node_counts(phase_nodes(1), 3)),
+    "split_phase2": tie_reach(node_counts(phase_nodes(2), 3)),
+    "split_phase3": tie_reach(node_counts(phase_nodes(3), 3)),
+    "quarter_ties": tie_reach(node_counts(sorted(QUAD_NODES.values()), 2)),
+    "head_tail": tie_reach(head_tail_requirement),
+    "passes_cost": tie_reach(passes_cost_requirement),
+    "passes_equal": tie_reach(passes_equal_requirement),
+    "cost_one": tie_reach(cost_one_requirement),
+    "range_ends": tie_reach(range_ends_requirement),
+}
 
 
 # --------------------------------------------------------------------------
@@ -196,7 +608,9 @@ def main():
     failed = False
     even, odd, src, fld, names = [], [], [], [], []
     for name, make in CASES:
-        window, source = make(rng)
+        made = make(rng)
+        window, source = made[:2]
+        plan = made[2] if len(made) > 2 else None
         window = np.asarray(window, dtype=np.uint8)
         source = np.asarray(source, dtype=np.uint8)
         bank_even, bank_odd = ame_model.window_banks(window)
@@ -206,7 +620,7 @@ def main():
         fld += ame_model.pack_field(ame_model.search(window, source))
         names.append(name)
         if name in REACH:
-            text, enough = REACH[name](window, source)
+            text, enough = REACH[name](window, source, plan)
             print(f"{name}: {text}")
             if not enough:
                 print(f"{name}: the case does not reach what it is for")
