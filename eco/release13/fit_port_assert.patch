Release 1.3: the fit's read-port checker instantiated in the scheduler of the
patched copy, and listed with the copy's sources and file list

--- a/design.json
+++ b/design.json
@@ -23,6 +23,7 @@
     "rtl/ame_search_min.sv",
     "rtl/ame_search.sv",
     "rtl/ame_fit_context.sv",
+    "tests/assert/ame_fit_port_assert.sv",
     "rtl/ame_fit_sched.sv",
     "rtl/ame_fit_loader.sv",
     "rtl/ame_fit_regfile.sv",
--- a/rtl/ame_fit_sched.sv
+++ b/rtl/ame_fit_sched.sv
@@ -634,4 +634,27 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Read-port checks
+  // --------------------------------------------------------------------------
+
+  // A checker without outputs for simulation; the layout keeps release
+  // 1.2's netlist
+  ame_fit_port_assert u_port_assert (
+    .clk         (clk),
+    .rst         (rst),
+    .state       ({ctx_state[3], ctx_state[2], ctx_state[1], ctx_state[0]}),
+    .width       ({ctx_lw[3], ctx_lw[2], ctx_lw[1], ctx_lw[0]}),
+    .height      ({ctx_lh[3], ctx_lh[2], ctx_lh[1], ctx_lh[0]}),
+    .origin_x    ({ctx_x[3], ctx_x[2], ctx_x[1], ctx_x[0]}),
+    .origin_y    ({ctx_y[3], ctx_y[2], ctx_y[1], ctx_y[0]}),
+    .iss_valid   (iss_valid),
+    .iss_pass    (iss_pass),
+    .iss_ctx     (iss_ctx),
+    .iss_step    (iss_step),
+    .iss_last    (iss_last),
+    .iss_lane_en (iss_lane_en),
+    .rd_addr     (rd_addr)
+  );
+
 endmodule
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -20,6 +20,7 @@
 rtl/ame_search_min.sv
 rtl/ame_search.sv
 rtl/ame_fit_context.sv
+tests/assert/ame_fit_port_assert.sv
 rtl/ame_fit_sched.sv
 rtl/ame_fit_loader.sv
 rtl/ame_fit_regfile.sv
