--- a/rtl/ths_matcher.sv
+++ b/rtl/ths_matcher.sv
@@ -5,8 +5,9 @@
 // item at a time against the oldest remaining cluster, which sits in the
 // capture flop at the macro pins: a cluster before the window is freed and the
 // next one read, otherwise the candidate leaves as a matched or unmatched
-// record. A fill marker frees the buffer through its own boundary, sends the
-// fill trailer and then switches the configuration.
+// record. A fill marker frees the buffer through its own boundary, or up to a
+// later fill's boundary, which it leaves for that fill. It then sends the fill
+// trailer and switches the configuration.
 module ths_matcher
   import ths_pkg::*;
 (
@@ -62,6 +63,7 @@
 
   // Active configuration
   logic        cfg_load;
+  logic        fill_apply;
   logic [11:0] cfg_active_pre;
   logic [11:0] cfg_active_post;
   logic [15:0] cfg_active_timeout;
@@ -137,7 +139,9 @@
   logic                    head_early;
   logic                    head_inside;
   logic                    head_own_boundary;
+  logic                    head_later_boundary;
   logic [FILL_BITS-1:0]    expected_fill;
+  logic [FILL_BITS-1:0]    boundary_distance;
 
   // Calorimeter time and fill state
   logic                    cal_time_load;
@@ -165,6 +169,7 @@
   logic                    candidate_timeout;
   logic                    fill_active;
   logic                    fill_found;
+  logic                    fill_passed;
   logic                    fill_lost;
   logic                    fill_done;
   logic                    fill_free;
@@ -185,8 +190,12 @@
   logic [9:0]              crystal_field;
 
   // Active configuration. cfg_applied reports apply-flagged markers only, and the
-  // configuration copy reports its own applies at once.
-  assign cfg_load = cfg_apply_now || (fill_done && item_apply);
+  // configuration copy reports its own applies at once. A marker that a later
+  // boundary ends was queued before a sys reset, whose end applied the update
+  // at once, so its apply flag is stale and a newer update must wait for its
+  // own marker.
+  assign fill_apply = fill_done && item_apply && !fill_passed;
+  assign cfg_load = cfg_apply_now || fill_apply;
 
   // Flops with a reset value stay on the free clock. A reset that is already
   // low at time zero has no edge, so a flop behind a closed gate would miss it
@@ -203,7 +212,7 @@
         cfg_active_post <= cfg_next.cal_post;
         cfg_active_timeout <= cfg_next.cal_timeout;
       end
-      cfg_applied <= fill_done && item_apply;
+      cfg_applied <= fill_apply;
     end
   end
 
@@ -417,6 +426,12 @@
   assign head_inside = !head_boundary && ({1'b0, head_time} <= item_high);
   assign head_own_boundary = head_boundary && (head_word[47:40] == expected_fill);
 
+  // A boundary of a later fill means that the expected one will never come, as
+  // after a sys reset, which restarts the receiver. Numbers wrap, so a boundary
+  // 1 to 127 fills ahead counts as later and one 1 to 128 fills behind as stale.
+  assign boundary_distance = head_word[47:40] - expected_fill;
+  assign head_later_boundary = head_boundary && !head_own_boundary && !boundary_distance[FILL_BITS-1];
+
   // Waiting on an empty buffer
   assign buffer_waiting = buffer_empty && !write_issue;
   assign cal_passed = {1'b0, cal_time} > item_high;
@@ -448,9 +463,10 @@
   // Fill marker outcomes
   assign fill_active = item_valid && item_is_fill;
   assign fill_found = fill_active && head_loaded && head_own_boundary;
+  assign fill_passed = fill_active && head_loaded && head_later_boundary;
   assign fill_lost = fill_active && buffer_waiting && (cal_silent || timed_out);
-  assign fill_done = (fill_found || fill_lost) && (out_free || !fill_running);
-  assign fill_free = fill_active && head_loaded && (!head_own_boundary || fill_done);
+  assign fill_done = (fill_found || fill_passed || fill_lost) && (out_free || !fill_running);
+  assign fill_free = fill_active && head_loaded && !head_later_boundary && (!head_own_boundary || fill_done);
   assign fill_timeout = fill_done && fill_lost && !cal_silent;
 
   assign free = candidate_free || fill_free;
@@ -460,7 +476,7 @@
   always_comb begin
     cal_time_load = 1'b1;
     cal_time_next = inbound_time;
-    if (fill_done && !fill_found) begin
+    if (fill_done && !fill_found && !fill_passed) begin
       cal_time_next = '0;
     end else if (write_issue && inbound_boundary) begin
       cal_time_next = '0;
@@ -491,7 +507,7 @@
         cal_silent <= 1'b1;
       end
       if (fill_done) begin
-        behind <= !fill_found;
+        behind <= !fill_found && !fill_passed;
         fill_running <= 1'b1;
         fill_number <= item_fill;
       end else if (write_issue && inbound_boundary) begin
