diff --git a/model/murphi/merge_pipeline.m b/model/murphi/merge_pipeline.m
index 4a85551..12b6701 100644
--- a/model/murphi/merge_pipeline.m
+++ b/model/murphi/merge_pipeline.m
@@ -476,7 +476,9 @@ begin
     entry[tail].time := c5.time;
     entry[tail].straw := c5.straw;
     entry[tail].tag := chosen;
-    entry[tail].expired := false;
+    -- The item in c4 is timed against the hit being written, through the
+    -- bypass compare, since the entry does not hold it yet
+    entry[tail].expired := c4.valid & c4.kind != FILL_MARKER & c4.time > c5.time + ASSOC;
     count := count + 1;
     last_tag := chosen;
   end;
@@ -673,6 +675,15 @@ invariant "window entries in time order"
     (entry[p].valid & entry[q].valid & age(p) < age(q)) -> entry[p].time <= entry[q].time
   endforall endforall;
 
+-- Checked while c5 holds a timed item, which is the newest item that the flags
+-- have seen. Times only rise within a fill, so each flag must equal the compare
+-- with that item, in both directions.
+invariant "an entry expires once a hit or time marker passes its time plus the window"
+  (c5.valid & c5.kind != FILL_MARKER)
+  -> forall p : pos_t do
+       entry[p].valid -> entry[p].expired = (c5.time > entry[p].time + ASSOC)
+     endforall;
+
 invariant "window count matches the valid entries"
   count = valid_entries();
 
