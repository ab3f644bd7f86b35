diff --git a/rtl/ths_window.sv b/rtl/ths_window.sv
index 25cbbe3..620f2bf 100644
--- a/rtl/ths_window.sv
+++ b/rtl/ths_window.sv
@@ -122,6 +122,7 @@ module ths_window
   logic [DEPTH-1:0]      in_time;
   logic [DEPTH-1:0]      in_straw;
   logic [DEPTH-1:0]      leaving;
+  logic                  bypass_in_time;
   logic                  bypass_match;
 
   assign item_time = hit_time(item_copy[0]);
@@ -151,7 +152,8 @@ module ths_window
   logic [STRAW_BITS-1:0]  resolve_high;
 
   // One-entry bypass against the hit one stage ahead
-  assign bypass_match = item_hit & resolve_hit & ({1'b0, item_time} <= resolve_expiry) & (item_straw >= resolve_low) & (item_straw <= resolve_high);
+  assign bypass_in_time = {1'b0, item_time} <= resolve_expiry;
+  assign bypass_match = item_hit & resolve_hit & bypass_in_time & (item_straw >= resolve_low) & (item_straw <= resolve_high);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -310,8 +312,10 @@ module ths_window
         entry_expired[p] <= 1'b0;
       end else begin
         entry_valid[p] <= entry_write[p] | (entry_valid[p] & ~(remove & head_onehot[p]));
+        // The item in c4 is timed against the hit being written, through
+        // the bypass compare, since the entry does not hold it yet.
         if (entry_write[p]) begin
-          entry_expired[p] <= 1'b0;
+          entry_expired[p] <= item_timed & ~bypass_in_time;
         end else if (item_timed & ~in_time[p]) begin
           entry_expired[p] <= 1'b1;
         end
