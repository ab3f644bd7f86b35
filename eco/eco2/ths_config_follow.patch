diff --git a/rtl/ths_config_sync.sv b/rtl/ths_config_sync.sv
index 21adc95..c21f2b6 100644
--- a/rtl/ths_config_sync.sv
+++ b/rtl/ths_config_sync.sv
@@ -3,8 +3,16 @@
 // cfg_next is taken when the synchronized toggle differs from the one last copied, and
 // once after this domain's reset. cfg_apply_now tells the units to switch at once,
 // after that first copy and whenever the sys apply toggle changes.
+// With FOLLOW_SYS (the core's copy) the first copy after a reset is applied but reported
+// as not applied, because the sys domain may still hold it pending. The sys domain
+// changes the apply toggle when the interfaces open again with no update pending, or
+// sets the apply flag of the next fill marker when one is pending, and the report
+// follows that apply. The synchronizer's refill after reset is not taken for a change.
 module ths_config_sync
   import ths_pkg::*;
+#(
+  parameter bit FOLLOW_SYS = 1'b0
+)
 (
   input  logic clk,
   input  logic rst_n,
@@ -77,8 +85,16 @@ module ths_config_sync
   logic apply_pending;
   logic apply_issue;
 
+  logic apply_pending_next;
+
   assign apply_issue = apply_pending & (load | ~fresh);
 
+  if (FOLLOW_SYS) begin : follow
+    assign apply_pending_next = ((apply_toggle != apply_seen) & ~fresh) | (apply_pending & ~apply_issue);
+  end else begin : first
+    assign apply_pending_next = (apply_toggle != apply_seen) | (apply_pending & ~apply_issue);
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       apply_seen <= 1'b0;
@@ -86,16 +102,23 @@ module ths_config_sync
       cfg_apply_now <= 1'b0;
     end else begin
       apply_seen <= apply_toggle;
-      apply_pending <= (apply_toggle != apply_seen) | (apply_pending & ~apply_issue);
+      apply_pending <= apply_pending_next;
       cfg_apply_now <= apply_issue;
     end
   end
 
-  // Applied toggle back to the ring
+  // Applied toggle back to the ring. The core's copy reports an apply toggle change as
+  // it issues the apply, and cfg_applied comes from the matcher for markers only.
+  logic report;
+
+  assign report = FOLLOW_SYS ? (apply_issue & ~fresh) | cfg_applied : cfg_applied;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       applied_toggle <= 1'b0;
-    end else if (cfg_applied) begin
+    end else if (FOLLOW_SYS && load && fresh) begin
+      applied_toggle <= ~toggle_synced;
+    end else if (report) begin
       applied_toggle <= loaded_toggle;
     end
   end
diff --git a/rtl/ths_core.sv b/rtl/ths_core.sv
index 26e3785..208ebbf 100644
--- a/rtl/ths_core.sv
+++ b/rtl/ths_core.sv
@@ -52,6 +52,7 @@ module ths_core
   logic open_sys;
   logic keep_core;
   logic keep_sys;
+  logic reopen_sys;
   logic soft_reset_core;
   logic soft_reset_sys;
 
@@ -70,7 +71,8 @@ module ths_core
     .open_core(open_core),
     .open_sys(open_sys),
     .keep_core(keep_core),
-    .keep_sys(keep_sys)
+    .keep_sys(keep_sys),
+    .reopen_sys(reopen_sys)
   );
 
   // Register ring
@@ -121,6 +123,7 @@ module ths_core
     .rst_n(rst_sys_n),
     .rst_pad_n(rst_sys_pad_n),
     .open(open_sys),
+    .reopen(reopen_sys),
     .fill_sync(fill_sync),
     .cfg_loaded(cfg_loaded_sys),
     .fill_pulse(fill_pulse),
@@ -157,9 +160,13 @@ module ths_core
     .q(apply_toggle_core)
   );
 
-  // The core switches on markers and apply-now only, so its load pulse is not needed.
+  // The core switches on markers and apply-now only, so its load pulse is not needed. After
+  // a core reset it reports what the sys domain decides (FOLLOW_SYS): at once when the
+  // interfaces open with no update pending, else at the next apply-flagged marker.
   /* verilator lint_off PINCONNECTEMPTY */
-  ths_config_sync u_config_core (
+  ths_config_sync #(
+    .FOLLOW_SYS(1'b1)
+  ) u_config_core (
     .clk(clk_core),
     .rst_n(rst_core_n),
     .test_mode(test_mode),
diff --git a/rtl/ths_fill_control.sv b/rtl/ths_fill_control.sv
index 216d865..787c976 100644
--- a/rtl/ths_fill_control.sv
+++ b/rtl/ths_fill_control.sv
@@ -2,12 +2,16 @@
 // A rising fill_sync while the interfaces are open starts a fill: a one-cycle pulse
 // with the new fill number and the apply flag, which is set when a loaded update is
 // still pending. An update loaded while no fill runs is applied at once, and the
-// apply toggle tells both domains so.
+// apply toggle tells both domains so. It also changes when the interfaces open again
+// after a reset with no update pending, so that a core just out of reset takes the
+// configuration that the sys domain runs; with one pending, the core waits for the
+// apply-flagged marker.
 module ths_fill_control (
   input  logic clk,
   input  logic rst_n,
   input  logic rst_pad_n,
   input  logic open,
+  input  logic reopen,
   input  logic fill_sync,
   input  logic cfg_loaded,
   output logic fill_pulse,
@@ -83,7 +87,7 @@ module ths_fill_control (
       cfg_applied <= 1'b0;
     end else begin
       pending <= cfg_loaded | (pending & ~fill_start & ~apply_now);
-      if (apply_now) begin
+      if (apply_now | (reopen & ~pending)) begin
         apply_toggle <= ~apply_toggle;
       end
       cfg_applied <= apply_now | (fill_start & pending);
diff --git a/rtl/ths_matcher.sv b/rtl/ths_matcher.sv
index 59d5691..967f21f 100644
--- a/rtl/ths_matcher.sv
+++ b/rtl/ths_matcher.sv
@@ -184,7 +184,8 @@ module ths_matcher
   logic [15:0]             energy_field;
   logic [9:0]              crystal_field;
 
-  // Active configuration
+  // Active configuration. cfg_applied reports apply-flagged markers only, and the
+  // configuration copy reports its own applies at once.
   assign cfg_load = cfg_apply_now || (fill_done && item_apply);
 
   // Flops with a reset value stay on the free clock. A reset that is already
@@ -202,7 +203,7 @@ module ths_matcher
         cfg_active_post <= cfg_next.cal_post;
         cfg_active_timeout <= cfg_next.cal_timeout;
       end
-      cfg_applied <= cfg_load;
+      cfg_applied <= fill_done && item_apply;
     end
   end
 
diff --git a/rtl/ths_reset.sv b/rtl/ths_reset.sv
index edf9a27..14ea990 100644
--- a/rtl/ths_reset.sv
+++ b/rtl/ths_reset.sv
@@ -20,7 +20,8 @@ module ths_reset (
   output logic open_core,
   output logic open_sys,
   output logic keep_core,
-  output logic keep_sys
+  output logic keep_sys,
+  output logic reopen_sys
 );
 
   // Pad reset release per domain
@@ -133,16 +134,22 @@ module ths_reset (
     .q(core_run_at_sys)
   );
 
+  logic open_sys_next;
+
   always_ff @(posedge clk_sys or negedge sys_base_n) begin
     if (!sys_base_n) begin
       sys_run <= 1'b0;
       open_sys <= 1'b0;
     end else begin
       sys_run <= ~(sys_request_at_sys & ~core_open_at_sys);
-      open_sys <= sys_run & core_run_at_sys & ~sys_request_at_sys & ~core_request_at_sys;
+      open_sys <= open_sys_next;
     end
   end
 
+  // One clk_sys cycle before the interfaces open again after any reset
+  assign open_sys_next = sys_run & core_run_at_sys & ~sys_request_at_sys & ~core_request_at_sys;
+  assign reopen_sys = open_sys_next & ~open_sys;
+
   assign rst_sys_n = test_mode ? rst_n : sys_run;
   assign keep_sys = open_sys | core_open_at_sys;
 
