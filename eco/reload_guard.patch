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
--- a/model/fim_model_pkg.sv
+++ b/model/fim_model_pkg.sv
@@ -65,8 +65,8 @@
     return pack_request(OP_LOOKUP, {112'd0, tag, key, 64'd0}, {112'd0, {80{1'b1}}, 64'd0}, noise);
   endfunction
 
-  function automatic request_t set_levels_request(logic [3:0] mask, request_t noise);
-    return pack_request(OP_SET_LEVELS, {252'd0, mask}, {252'd0, 4'hF}, noise);
+  function automatic request_t set_levels_request(logic [3:0] mask, logic guard, request_t noise);
+    return pack_request(OP_SET_LEVELS, {251'd0, guard, mask}, {251'd0, 5'h1F}, noise);
   endfunction
 
   function automatic request_t set_page_request(logic [31:0] page, request_t noise);
@@ -140,6 +140,7 @@
   // ========================================================================
   class fim_model;
     logic [LEVELS-1:0] level_mask;
+    logic              reload_guard;
     logic [63:0]       fence        [LEVELS][RUN_ENTRIES];
     bit                fence_loaded [LEVELS][RUN_ENTRIES];
     logic [31:0]       page_register;
@@ -160,6 +161,7 @@
     // Memories keep their contents through reset, but a level must be loaded again before use
     function void reset();
       level_mask    = '0;
+      reload_guard  = 1'b0;
       page_register = '0;
       filling.delete();
       closed.delete();
@@ -192,7 +194,8 @@
           return 1;
         end
         OP_SET_LEVELS: begin
-          level_mask = request[LEVELS-1:0];
+          level_mask   = request[LEVELS-1:0];
+          reload_guard = request[4];
         end
         OP_SET_PAGE: begin
           page_register = request[31:0];
@@ -202,6 +205,9 @@
           if (int'(level) < LEVELS) begin
             fence[level][request[135:128]]        = request[127:64];
             fence_loaded[level][request[135:128]] = 1;
+            // A guarded fence write also disables its level
+            if (reload_guard)
+              level_mask[level] = 1'b0;
           end
         end
         OP_SEAL: begin
--- a/tb/abelia_fim_tb.sv
+++ b/tb/abelia_fim_tb.sv
@@ -112,6 +112,7 @@
   int           last_lookup_record;
   int           previous_lookup_record;
   longint       last_insert_edge;
+  longint       last_fence_edge;
   bit           check_spacing;
   int           flush_reading;
   int           flush_high_edges;
@@ -157,6 +158,7 @@
   int     spacing_errors;
   int     idle_checks;
   int     either_lookups;
+  int     guard_disables;
   longint workload_first_arrival;
   longint workload_last_accept;
   int     workload_inserts;
@@ -210,8 +212,8 @@
       $display("run did not reach its end (edge %0d)", edge_number);
     $display("summary: test %s, %0d edges, %0d results, %0d hits, %0d beats, %0d resets, %0d mismatches",
              test_name, edge_number, results_checked, hits_seen, beats_checked, resets_applied, log.count);
-    $display("checks: %0d first requests after reset, %0d lookup spacings (%0d held for the flush, %0d open with no flush read), %0d idle ready, %0d lookups in a swap window",
-             release_checks, spacing_checks, spacing_holds, spacing_idle, idle_checks, either_lookups);
+    $display("checks: %0d first requests after reset, %0d lookup spacings (%0d held for the flush, %0d open with no flush read), %0d idle ready, %0d lookups in a swap window, %0d levels disabled by a guarded fence",
+             release_checks, spacing_checks, spacing_holds, spacing_idle, idle_checks, either_lookups, guard_disables);
     if (spacing_errors > 8)
       $display("%0d lookup spacing mismatches, the first 8 listed", spacing_errors);
     if (log.count == 0 && test_done)
@@ -228,6 +230,8 @@
     queued_request request_queue [$];
     logic [63:0]   fence_plan [LEVELS][RUN_ENTRIES];
     logic [3:0]    mask_plan;
+    bit            guard_plan;
+    logic [31:0]   guard_state;
     int            entry_serial;
     logic [15:0]   tag_serial;
     longint        now;
@@ -236,6 +240,8 @@
     function new(fim_model model);
       this.model   = model;
       mask_plan    = 4'd0;
+      guard_plan   = 1'b0;
+      guard_state  = 32'd1;
       entry_serial = 0;
       tag_serial   = 16'd0;
       now          = 0;
@@ -295,9 +301,17 @@
       push(lookup_request(tag_serial, 64'd0, noise()), arrival, hit_percent, workload);
     endfunction
 
-    function void push_set_levels(logic [3:0] mask);
-      mask_plan = mask;
-      push(set_levels_request(mask, noise()));
+    function void push_set_levels(logic [3:0] mask, bit guard = 1'b0);
+      mask_plan  = mask;
+      guard_plan = guard;
+      push(set_levels_request(mask, guard, noise()));
+    endfunction
+
+    // Guard choices come from a generator of their own, so that each seed's traffic stays as in
+    // release 1.3 and only bit 4 of SET_LEVELS and the outcomes change.
+    function bit draw_guard();
+      guard_state = guard_state * 32'd1664525 + 32'd1013904223;
+      return guard_state[31];
     endfunction
 
     function void push_set_page(logic [31:0] page);
@@ -415,7 +429,7 @@
         push_fence(level, i, fence_plan[level][i]);
     endfunction
 
-    function void load_all_levels(int style_0, int style_1, int style_2, logic [3:0] mask);
+    function void load_all_levels(int style_0, int style_1, int style_2, logic [3:0] mask, bit guard = 1'b0);
       plan_level(0, style_0);
       plan_level(1, style_1);
       plan_level(2, style_2);
@@ -423,7 +437,7 @@
         plan_level(3, (style_0 + 1) % 3);
       for (int n = 0; n < LEVELS; n++)
         push_level(n);
-      push_set_levels(mask);
+      push_set_levels(mask, guard);
     endfunction
 
     // Traffic patterns
@@ -483,6 +497,7 @@
     expected_result head;
     int             closed_before;
     int             sent_before;
+    logic [3:0]     mask_before;
 
     n       = edge_number + 1;
     log.now = n;
@@ -694,10 +709,13 @@
       end
       if (opcode == OP_INSERT)
         last_insert_edge = n;
+      if (opcode == OP_LOAD_FENCE)
+        last_fence_edge = n;
       if (!judging || in_drop || hold_low) begin
         dropped_requests++;
       end else begin
         closed_before = model.runs_closed;
+        mask_before   = model.level_mask;
         if (model.take(offered.data)) begin
           expected          = new();
           expected.taken    = n;
@@ -709,6 +727,8 @@
             either_lookups++;
           result_queue.push_back(expected);
         end
+        if (opcode == OP_LOAD_FENCE && model.level_mask != mask_before)
+          guard_disables++;
         if (model.runs_closed != closed_before) begin
           close_edge = n;
           close_edges.push_back(n);
@@ -786,6 +806,7 @@
       orphan_reported = 0;
       judging         = 1;
       host.mask_plan       = 4'd0;
+      host.guard_plan      = 1'b0;
     end
 
     edge_number = n;
@@ -1512,7 +1533,7 @@
     endtask
 
     // Configuration: SET_LEVELS, LOAD_FENCE reloads, SET_PAGE around a run's close, reserved codes,
-    // then SET_PAGE at the edge after each kind of close
+    // then SET_PAGE at the edge after each kind of close, and the reload guard
     task test_config();
       logic [63:0] key;
       wait_release();
@@ -1599,6 +1620,7 @@
       close_phase();
 
       page_boundary_phase();
+      reload_guard_phase();
       finish_run();
     endtask
 
@@ -1679,7 +1701,8 @@
       wait_release();
       for (int i = 0; i < 16; i++)
         pool[i] = host.random_key();
-      host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'b1111);
+      host.guard_state = 32'(seed);
+      host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'b1111, host.draw_guard());
       reset_at   = edge_number + 8000 + $urandom_range(20000);
       flush_mode = FLUSH_WANDER;
       while (edge_number < 40000) begin
@@ -1687,7 +1710,8 @@
           apply_reset(RESET_EDGES + $urandom_range(3));
           host.request_queue.delete();
           reset_at = 0;
-          host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'($urandom_range(15)));
+          host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'($urandom_range(15)),
+                               host.draw_guard());
         end
         choice = $urandom_range(99);
         if (choice < 50)
@@ -1699,7 +1723,7 @@
         else if (choice < 80)
           host.push_lookup(pool[$urandom_range(15)]);
         else if (choice < 83)
-          host.push_set_levels(4'($urandom_range(15)));
+          host.push_set_levels(4'($urandom_range(15)), host.draw_guard());
         else if (choice < 86)
           host.push_set_page($urandom);
         else if (choice < 88)
@@ -1715,12 +1739,15 @@
           if (high - low > 64'd2)
             host.push_fence(level, index, low + 64'd1 + (high - low - 64'd2) / 2);
         end else if (choice < 95) begin
-          // full reload of a disabled level
+          // full reload of a level, disabled first, or with the guard set at times by its first fence
           level = $urandom_range(LEVELS - 1);
-          host.push_set_levels(host.mask_plan & ~(4'd1 << level));
+          if (host.guard_plan && host.draw_guard())
+            host.push_set_levels(host.mask_plan, 1'b1);
+          else
+            host.push_set_levels(host.mask_plan & ~(4'd1 << level), host.guard_plan);
           host.plan_level(level, $urandom_range(3));
           host.push_level(level);
-          host.push_set_levels(host.mask_plan | (4'd1 << level));
+          host.push_set_levels(host.mask_plan | (4'd1 << level), host.guard_plan);
         end
         cycles($urandom_range(6));
         while (host.request_queue.size() > 48)
@@ -1814,6 +1841,229 @@
                            last_page_edge, close_edge));
     endtask
 
+    // Reload guard: ordered updates with the guard clear and set, guarded reloads with lookups in
+    // flight, a SET_LEVELS inside a reload, and a reset in mid-reload
+    task reload_guard_phase();
+      logic [63:0] key;
+      logic [63:0] top_key;
+      logic [63:0] old_keys [RUN_ENTRIES];
+      longint      lookup_edge;
+      open_phase("reload guard");
+      top_key = FILLER_KEY - 64'd1;
+      host.load_all_levels(0, 1, 2, 4'b1111);
+      wait_requests();
+
+      // Ordered update with the guard clear
+      phase_name = "reload guard, update with guard clear";
+      key = host.fence_plan[0][255];
+      host.push_fence(0, 255, key + 64'h100);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b1, 8'd254);
+      wait_results();
+
+      // Ordered update with the guard set
+      phase_name = "reload guard, update with guard set";
+      host.push_set_levels(4'b1111, 1'b1);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b1, 8'd254);
+      key = host.fence_plan[0][255];
+      host.push_fence(0, 255, key + 64'h100);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b0, 8'd0);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1110);
+      wait_results();
+
+      // LOAD_FENCE to the disabled level
+      phase_name = "reload guard, fence to a disabled level";
+      host.push_fence(0, 254, host.fence_plan[0][254]);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1110);
+      wait_results();
+
+      // Level 0 enabled again, then updated
+      phase_name = "reload guard, update after the level is enabled again";
+      host.push_set_levels(4'b1111, 1'b1);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b1, 8'd254);
+      key = host.fence_plan[0][0];
+      host.push_fence(0, 0, key - 64'h100);
+      host.push_lookup(key - 64'h80);
+      wait_requests();
+      check_summary(0, 1'b0, 8'd0);
+      wait_results();
+      host.push_set_levels(4'b1111, 1'b1);
+
+      // Guarded reload of level 1, first fence
+      phase_name = "reload guard, first fence of a reload";
+      for (int i = 0; i < RUN_ENTRIES; i++)
+        old_keys[i] = host.fence_plan[1][i];
+      host.plan_level(1, 3);
+      host.push_lookup(old_keys[200]);
+      wait_requests();
+      check_summary(1, 1'b1, 8'd200);
+
+      // The port closes for 7 edges after a lookup, so the nearest lookup ahead of the fence is 8
+      // edges before it.
+      lookup_edge = result_queue[$].taken;
+      host.push_fence(1, 0, host.fence_plan[1][0]);
+      host.push_lookup(host.fence_plan[1][100]);
+      wait_requests();
+      check_summary(1, 1'b0, 8'd0);
+      if (last_fence_edge != lookup_edge + LOOKUP_SPACING || result_queue[$].taken != last_fence_edge + 1)
+        mismatch($sformatf("bench misuse: lookups at edges %0d and %0d around the fence at edge %0d, 8 before and 1 after expected",
+                           lookup_edge, result_queue[$].taken, last_fence_edge));
+      wait_results();
+
+      // Rest of the reload, one lookup in 12 requests
+      phase_name = "reload guard, reload with lookups";
+      for (int i = 1; i < RUN_ENTRIES; i++) begin
+        host.push_fence(1, i, host.fence_plan[1][i]);
+        if (i % 11 == 0)
+          push_reload_lookup(1, i, old_keys);
+      end
+
+      // Long after the first fence
+      host.push_lookup(host.fence_plan[1][100]);
+      wait_requests();
+      check_summary(1, 1'b0, 8'd0);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1101);
+      wait_results();
+
+      // Level 1 enabled again on its new keys
+      phase_name = "reload guard, enabled again after the reload";
+      host.push_set_levels(4'b1111, 1'b1);
+      host.push_lookup(host.fence_plan[1][100]);
+      wait_requests();
+      check_summary(1, 1'b1, 8'd100);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1111);
+      for (int i = 0; i < 24; i++)
+        host.push_lookup(host.fence_neighbour_key());
+      wait_requests();
+      wait_results();
+
+      // Guarded reload of level 2 with level 3 off
+      phase_name = "reload guard, reload before a SET_LEVELS";
+      host.push_set_levels(4'b0111, 1'b1);
+      for (int i = 0; i < RUN_ENTRIES; i++)
+        old_keys[i] = host.fence_plan[2][i];
+      host.plan_level(2, 1);
+      for (int i = 0; i < RUN_ENTRIES / 2; i++) begin
+        host.push_fence(2, i, host.fence_plan[2][i]);
+        if (i % 11 == 0)
+          push_reload_lookup(2, i, old_keys);
+      end
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b0011);
+      wait_results();
+
+      // SET_LEVELS halfway that enables level 3
+      phase_name = "reload guard, SET_LEVELS in a reload";
+      host.push_set_levels(4'b1011, 1'b1);
+      host.push_lookup(top_key);
+      host.push_fence(2, RUN_ENTRIES / 2, host.fence_plan[2][RUN_ENTRIES / 2]);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1011);
+      for (int i = RUN_ENTRIES / 2 + 1; i < RUN_ENTRIES; i++) begin
+        host.push_fence(2, i, host.fence_plan[2][i]);
+        if (i % 11 == 0)
+          push_reload_lookup(2, i, old_keys);
+      end
+      host.push_set_levels(4'b1111, 1'b1);
+      host.push_lookup(host.fence_plan[2][100]);
+      wait_requests();
+      check_summary(2, 1'b1, 8'd100);
+      wait_results();
+
+      // Guard cleared again
+      phase_name = "reload guard, cleared again";
+      host.push_set_levels(4'b1111, 1'b0);
+      key = host.fence_plan[0][255];
+      host.push_fence(0, 255, key + 64'h100);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b1, 8'd254);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1111);
+      wait_results();
+
+      // Reset in a guarded reload of level 3
+      phase_name = "reload guard, reset in a reload";
+      host.push_set_levels(4'b1111, 1'b1);
+      for (int i = 0; i < RUN_ENTRIES; i++)
+        old_keys[i] = host.fence_plan[3][i];
+      host.plan_level(3, 0);
+      for (int i = 0; i < RUN_ENTRIES; i++) begin
+        host.push_fence(3, i, host.fence_plan[3][i]);
+        if (i % 11 == 0)
+          push_reload_lookup(3, i, old_keys);
+      end
+      while (host.request_queue.size() > RUN_ENTRIES / 2)
+        @(posedge clk);
+      apply_reset(RESET_EDGES);
+      host.request_queue.delete();
+
+      // Levels loaded and updated after the reset. Reset clears the guard with the mask, and only a
+      // SET_LEVELS, which writes both, enables a level again, so the guard's reset value never shows.
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b0000);
+      host.load_all_levels(0, 1, 2, 4'b1111);
+      key = host.fence_plan[0][255];
+      host.push_fence(0, 255, key + 64'h100);
+      host.push_lookup(key + 64'h80);
+      wait_requests();
+      check_summary(0, 1'b1, 8'd254);
+      host.push_lookup(top_key);
+      wait_requests();
+      check_enables(4'b1111);
+      close_phase();
+    endtask
+
+    // Lookup inside a reload: a new key, an old key, the key below all ones or a fence's neighbour
+    function void push_reload_lookup(int level, int index, logic [63:0] old_keys [RUN_ENTRIES]);
+      case ((index / 11) % 4)
+        0:       host.push_lookup(host.fence_plan[level][$urandom_range(RUN_ENTRIES - 1)]);
+        1:       host.push_lookup(old_keys[$urandom_range(RUN_ENTRIES - 1)]);
+        2:       host.push_lookup(FILLER_KEY - 64'd1);
+        default: host.push_lookup(host.fence_neighbour_key());
+      endcase
+    endfunction
+
+    // The model's summary fields for the last lookup taken, against values worked out by hand
+    function void check_summary(int level, bit valid, logic [7:0] segment);
+      expected_result last;
+      if (result_queue.size() == 0) begin
+        mismatch("bench misuse: no lookup outstanding to check");
+        return;
+      end
+      last = result_queue[$];
+      foreach (last.alternatives[i])
+        if (last.alternatives[i][32 + level] !== valid || last.alternatives[i][8 * level +: 8] !== segment)
+          mismatch($sformatf("model gives the lookup taken at edge %0d valid %b and segment %0d at level %0d, %b and %0d expected",
+                             last.taken, last.alternatives[i][32 + level], last.alternatives[i][8 * level +: 8],
+                             level, valid, segment));
+    endfunction
+
+    // A lookup of the key below all ones finds fence 255 at every enabled level
+    function void check_enables(logic [3:0] enabled);
+      for (int n = 0; n < LEVELS; n++)
+        check_summary(n, enabled[n], enabled[n] ? 8'd255 : 8'd0);
+    endfunction
+
     // Inserts back to back from reset: every closed run must keep a merge target
     task rotation_phase();
       longint start;
@@ -1961,6 +2211,7 @@
     last_lookup_record     = -1;
     previous_lookup_record = -1;
     last_insert_edge       = 0;
+    last_fence_edge        = 0;
     check_spacing          = 0;
     flush_reading          = READ_UNKNOWN;
     flush_high_edges       = 0;
@@ -1996,6 +2247,7 @@
     spacing_errors         = 0;
     idle_checks            = 0;
     either_lookups         = 0;
+    guard_disables         = 0;
     workload_first_arrival = 0;
     workload_last_accept   = 0;
     workload_inserts       = 0;
