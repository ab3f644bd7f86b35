--- a/rtl/ths_core.sv
+++ b/rtl/ths_core.sv
@@ -46,6 +46,7 @@
   // Resets
   logic rst_core_n;
   logic rst_sys_n;
+  logic rst_core_pad_n;
   logic rst_sys_pad_n;
   logic rst_ring_n;
   logic open_core;
@@ -66,6 +67,7 @@
     .soft_reset_sys(soft_reset_sys),
     .rst_core_n(rst_core_n),
     .rst_sys_n(rst_sys_n),
+    .rst_core_pad_n(rst_core_pad_n),
     .rst_sys_pad_n(rst_sys_pad_n),
     .rst_ring_n(rst_ring_n),
     .open_core(open_core),
@@ -440,6 +442,7 @@
   ) u_snapshot_core (
     .clk(clk_core),
     .rst_n(rst_core_n),
+    .rst_pad_n(rst_core_pad_n),
     .test_mode(test_mode),
     .snapshot_request(snapshot_request),
     .status(core_counters),
@@ -452,6 +455,7 @@
   ) u_snapshot_sys (
     .clk(clk_sys),
     .rst_n(rst_sys_n),
+    .rst_pad_n(rst_sys_pad_n),
     .test_mode(test_mode),
     .snapshot_request(snapshot_request),
     .status(sys_counters),
--- a/rtl/ths_reset.sv
+++ b/rtl/ths_reset.sv
@@ -15,6 +15,7 @@
   input  logic soft_reset_sys,
   output logic rst_core_n,
   output logic rst_sys_n,
+  output logic rst_core_pad_n,
   output logic rst_sys_pad_n,
   output logic rst_ring_n,
   output logic open_core,
@@ -57,6 +58,7 @@
   assign rst_ring_n = test_mode ? rst_n : ring_released;
   assign core_base_n = test_mode ? rst_n : core_released;
   assign sys_base_n = test_mode ? rst_n : sys_released;
+  assign rst_core_pad_n = core_base_n;
   assign rst_sys_pad_n = sys_base_n;
 
   // Core side
--- a/rtl/ths_snapshot.sv
+++ b/rtl/ths_snapshot.sv
@@ -1,9 +1,13 @@
-// Status snapshot of one clock domain, copied when the ring's request toggle changes
+// Status snapshot of one clock domain, copied when the ring's request toggle changes.
+// The request is followed through a soft reset of the domain, and the acknowledge is
+// then held unequal to it, so the ring reads snapshot_done 0 while the copy is cleared.
+// A trigger that arrives in reset is owed a copy, taken in the first cycle after the reset.
 module ths_snapshot #(
   parameter int WIDTH = 1
 ) (
   input  logic clk,
   input  logic rst_n,
+  input  logic rst_pad_n,
   input  logic test_mode,
   input  logic snapshot_request,
   input  logic [WIDTH-1:0] status,
@@ -12,16 +16,20 @@
 );
 
   logic request_synced;
+  logic request_seen;
+  logic trigger;
+  logic copy_owed;
   logic take;
 
   ths_sync u_request_sync (
     .clk(clk),
-    .rst_n(rst_n),
+    .rst_n(rst_pad_n),
     .d(snapshot_request),
     .q(request_synced)
   );
 
-  assign take = (request_synced != snapshot_ack);
+  assign trigger = (request_synced != request_seen);
+  assign take = rst_n & (trigger | copy_owed);
 
   // Held word, loaded through its clock gate on the edge that also moves the
   // acknowledge. The gate also opens in reset, so that a simulation starting with
@@ -43,11 +51,21 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      snapshot_ack <= 1'b0;
+  // Trigger state and acknowledge, cleared by the pad reset only. The acknowledge
+  // starts at 1, unequal to the request, because no copy has been taken yet.
+  always_ff @(posedge clk or negedge rst_pad_n) begin
+    if (!rst_pad_n) begin
+      request_seen <= 1'b0;
+      copy_owed <= 1'b0;
+      snapshot_ack <= 1'b1;
     end else begin
-      snapshot_ack <= request_synced;
+      request_seen <= request_synced;
+      copy_owed <= ~rst_n & (copy_owed | trigger);
+      if (!rst_n) begin
+        snapshot_ack <= ~request_synced;
+      end else if (take) begin
+        snapshot_ack <= request_synced;
+      end
     end
   end
 
