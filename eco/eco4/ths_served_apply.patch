--- a/rtl/ths_matcher.sv
+++ b/rtl/ths_matcher.sv
@@ -190,13 +190,52 @@
   logic [9:0]              crystal_field;
 
   // Active configuration. cfg_applied reports apply-flagged markers only, and the
-  // configuration copy reports its own applies at once. A marker that a later
-  // boundary ends was queued before a sys reset, whose end applied the update
-  // at once, so its apply flag is stale and a newer update must wait for its
-  // own marker.
-  assign fill_apply = fill_done && item_apply && !fill_passed;
+  // configuration copy reports its own applies at once. An apply at once comes
+  // only as a reset ends, and it serves the apply flags of the entries then in
+  // the queue, the fetch stage and the item, which were all queued before it:
+  // however such a marker ends, it neither loads nor reports the configuration,
+  // and a newer update waits for its own marker. The queue's write pointer at
+  // the apply marks the served entries, and a flag follows each one through the
+  // fetch stage and the item, so that the late fill_done only gates the load.
+  logic [QUEUE_BITS:0] served_end;
+  logic                served_valid;
+  logic                slot_served;
+  logic                fetch_served;
+  logic                item_served;
+
+  assign slot_served = served_valid && (queue_read != served_end);
+  assign fill_apply = fill_done && item_apply && !item_served && !cfg_apply_now;
   assign cfg_load = cfg_apply_now || fill_apply;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      served_end <= '0;
+      served_valid <= 1'b0;
+      fetch_served <= 1'b0;
+      item_served <= 1'b0;
+    end else if (cfg_apply_now) begin
+      served_end <= queue_write_next;
+      served_valid <= 1'b1;
+      fetch_served <= 1'b1;
+      item_served <= 1'b1;
+    end else begin
+      served_valid <= slot_served;
+      if (pop) begin
+        fetch_served <= slot_served;
+      end
+      if (item_load) begin
+        item_served <= fetch_served;
+      end
+    end
+  end
+
+  // The served entries lie in the queue
+  always_ff @(posedge clk) begin
+    if (rst_n && served_valid) begin
+      assert (5'(served_end - queue_read) <= 5'(QUEUE_DEPTH));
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
