# ==========================================================================
# reload_guard.patch  Reload guard in RTL, reference model and bench
# ==========================================================================
--- a/rtl/fim_config.sv
+++ b/rtl/fim_config.sv
@@ -28,12 +28,34 @@
   output logic [KEY_WIDTH-1:0]  fence_key
 );
 
-  // Level enable mask
+  // Fence level of a LOAD_FENCE
+  logic [1:0] fence_level;
+
+  assign fence_level = request_fence[9:8];
+
+  // Reload guard, bit 4 of SET_LEVELS
+  logic reload_guard;
+
   always_ff @(posedge clk) begin
     if (reset) begin
-      level_enable <= '0;
+      reload_guard <= 1'b0;
     end else if (set_levels_valid) begin
-      level_enable <= request_page[LEVELS-1:0];
+      reload_guard <= request_page[4];
+    end
+  end
+
+  // Level enable mask. A guarded fence write clears its level, ahead of a
+  // SET_LEVELS write: the two never come in one cycle, but the gates of
+  // the change on metal alone give the clear priority.
+  always_ff @(posedge clk) begin
+    for (int l = 0; l < LEVELS; l++) begin
+      if (reset) begin
+        level_enable[l] <= 1'b0;
+      end else if (reload_guard & load_fence_valid & (fence_level == 2'(l))) begin
+        level_enable[l] <= 1'b0;
+      end else if (set_levels_valid) begin
+        level_enable[l] <= request_page[l];
+      end
     end
   end
 
@@ -49,10 +71,6 @@
   end
 
   // Fence write staging
-  logic [1:0] fence_level;
-
-  assign fence_level = request_fence[9:8];
-
   always_ff @(posedge clk) begin
     for (int l = 0; l < LEVELS; l++) begin
       if (reset) begin
