--- a/rtl/ths_matcher.sv
+++ b/rtl/ths_matcher.sv
@@ -190,13 +190,45 @@
   logic [9:0]              crystal_field;
 
   // Active configuration. cfg_applied reports apply-flagged markers only, and the
-  // configuration copy reports its own applies at once. A marker that a later
-  // boundary ends was queued before a sys reset, whose end applied the update
-  // at once, so its apply flag is stale and a newer update must wait for its
-  // own marker.
-  assign fill_apply = fill_done && item_apply && !fill_passed;
+  // configuration copy reports its own applies at once. An apply at once comes
+  // only as a reset ends, and it serves the apply flags of the markers then in
+  // the queue, the fetch stage and the item, which were all queued before it:
+  // however such a marker ends, it neither loads nor reports the configuration,
+  // and a newer update waits for its own marker. Markers leave in queue order,
+  // so a count of those left to finish marks them.
+  logic [4:0] markers_inside;
+  logic [4:0] markers_inside_next;
+  logic [4:0] served_markers;
+  logic       item_served;
+
+  assign markers_inside_next = markers_inside + {4'd0, cand_valid && cand_is_fill} - {4'd0, fill_done};
+  assign item_served = served_markers != 5'd0;
+  assign fill_apply = fill_done && item_apply && !item_served && !cfg_apply_now;
   assign cfg_load = cfg_apply_now || fill_apply;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      markers_inside <= '0;
+      served_markers <= '0;
+    end else begin
+      markers_inside <= markers_inside_next;
+      if (cfg_apply_now) begin
+        served_markers <= markers_inside_next;
+      end else if (fill_done && item_served) begin
+        served_markers <= served_markers - 5'd1;
+      end
+    end
+  end
+
+  // Every finished marker was counted in, and the queue, fetch stage and item
+  // hold at most 18
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!fill_done || markers_inside != 5'd0);
+      assert (markers_inside <= 5'd18);
+    end
+  end
+
   // Flops with a reset value stay on the free clock. A reset that is already
   // low at time zero has no edge, so a flop behind a closed gate would miss it
   // in simulation.
--- a/rtl/ths_window.sv
+++ b/rtl/ths_window.sv
@@ -522,9 +522,13 @@
       fill_discarded <= '0;
     end else begin
       flushing <= flushing_now & ~marker_emit;
+      // An apply at once comes only as a reset ends and serves the apply flag
+      // of a marker held here, which was queued before it.
       if (resolve_fill) begin
         marker_number <= resolve_time[TIME_BITS-1:TIME_BITS-FILL_BITS];
-        marker_apply <= resolve_time[TIME_BITS-FILL_BITS-1];
+        marker_apply <= resolve_time[TIME_BITS-FILL_BITS-1] & ~cfg_apply_now;
+      end else if (cfg_apply_now) begin
+        marker_apply <= 1'b0;
       end
       if (marker_done) begin
         fill_hits <= '0;
