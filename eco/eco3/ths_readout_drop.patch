--- a/rtl/ths_readout.sv
+++ b/rtl/ths_readout.sv
@@ -83,10 +83,12 @@
 
   // Record FIFO
   // The single port serves one access per cycle. A read ahead for the
-  // serializer goes first, and the crossing's head waits for that cycle.
+  // serializer goes first, and a head with room waits for that cycle. A head
+  // without room is dropped at once, because a drop needs no port and a
+  // waiting drop would hold up the sort.
   assign used = wr_ptr - rd_ptr;
   assign read_issue = (used != '0) & ~read_pending & ~spare_valid;
-  assign head_ready = ~read_issue & open_sys;
+  assign head_ready = (~read_issue | ~room) & open_sys;
   assign head_take = head_valid & head_ready;
   assign room = (head[63:62] == RECORD_TRAILER) ? (used != ENTRIES) : (used < ENTRIES - 10'd1);
   assign record_write = head_take & room;
