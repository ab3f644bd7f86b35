diff --git a/tb/ths_tb.sv b/tb/ths_tb.sv
index 7d1aa23..ce0526c 100644
--- a/tb/ths_tb.sv
+++ b/tb/ths_tb.sv
@@ -152,6 +152,7 @@ module ths_tb;
   `include "tb/ths_tb_daq.svh"
   `include "tb/ths_tb_tests.svh"
   `include "tb/ths_tb_map.svh"
+  `include "tb/ths_tb_expiry.svh"
 
   // Port drivers, once per clk_sys cycle shortly after the rising edge
   initial begin
@@ -170,7 +171,7 @@ module ths_tb;
   // Run selection; each run is its own process, which keeps the compiled processes small. A run's
   // steps stay at the top level of its process, where Verilator can split the process into functions.
   typedef enum int {RUN_NONE, RUN_CASE, RUN_WINDOW, RUN_MATCHER, RUN_CONFIG, RUN_RING_MAP, RUN_RESET_CORE, RUN_RESET_SYS,
-                    RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET} run_t;
+                    RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET, RUN_EXPIRY} run_t;
   run_t run = RUN_NONE;
 
   // The processes of the other runs stop here for good. They wait for a change of run rather than
@@ -189,6 +190,7 @@ module ths_tb;
     case (test_name)
       "fill_start", "saturate", "boundaries", "offsets": run = RUN_CASE;
       "window": run = RUN_WINDOW;
+      "expiry": run = RUN_EXPIRY;
       "matcher": run = RUN_MATCHER;
       "config": run = RUN_CONFIG;
       "ring_map": run = RUN_RING_MAP;
@@ -212,9 +214,22 @@ module ths_tb;
     finish_run();
   end
 
+  // The window run ends with the expiry cases, which can also be run alone as expiry
+  event window_done;
+
   initial begin
     wait_for_run(RUN_WINDOW);
     test_window();
+    -> window_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_WINDOW, RUN_EXPIRY);
+    if (run == RUN_WINDOW)
+      @(window_done);
+    else
+      start_watchdog(1000.0);
+    test_expiry();
     finish_run();
   end
 
diff --git a/tb/ths_tb_expiry.svh b/tb/ths_tb_expiry.svh
new file mode 100644
index 0000000..2108170
--- /dev/null
+++ b/tb/ths_tb_expiry.svh
@@ -0,0 +1,216 @@
+// Expiry of the newest window entry
+
+localparam real EXPIRY_CLOSE_NS = 4000.0;
+localparam real EXPIRY_RECORD_NS = 300.0;
+localparam int EXPIRY_BLOCK = 10000;
+localparam int EXPIRY_FAR = 5000;
+
+int expiry_fill_hits = 0;
+int expiry_fill_candidates = 0;
+
+function automatic void send_marker(input int s, input int marker_time);
+  link_script[s].push_back({marker_time[21:0], 10'h3FF});
+endfunction
+
+function automatic void expiry_hit(input int s, input int hit_time, input int straw);
+  send_hit(s, hit_time, straw);
+  expiry_fill_hits++;
+endfunction
+
+function automatic void expiry_expect(input int hits, input int last_time, input int duration);
+  directed_expected.push_back(candidate_word(1'b0, hits, last_time, duration, 0, 0));
+  expiry_fill_candidates++;
+endfunction
+
+// Every stream except stream 1 ends its list with a marker far ahead, so the merge stops once
+// stream 1's last item has gone
+function automatic void expiry_far(input int far_time);
+  for (int s = 0; s < 8; s++)
+    if (s != 1)
+      send_marker(s, far_time);
+endfunction
+
+// The lists wait in the stream buffers with sorting stopped, so the merge passes their items one
+// per cycle in time order once sorting resumes. A candidate closed by expiry reaches the DAQ
+// port well within EXPIRY_CLOSE_NS.
+task automatic expiry_resume(input string step, input bit closes);
+  int waiting;
+  real resumed;
+  wait_scripts();
+  directed_step = step;
+  waiting = directed_expected.size();
+  write_control(1'b0, 1'b0, 1'b1, 1'b0);
+  resumed = ring_update_time;
+  wait_until(resumed + EXPIRY_CLOSE_NS + EXPIRY_RECORD_NS * real'(waiting));
+  if (closes && directed_expected.size() > 0)
+    fail($sformatf("%s: %s still open %.0f ns after sorting resumed, %0d of %0d records missing", step,
+                   record_text(directed_expected[0]), $realtime - resumed, directed_expected.size(), waiting));
+  if (!closes && directed_expected.size() < waiting)
+    fail($sformatf("%s: the candidate closed before any item past its expiry", step));
+endtask
+
+// Stream 1 sends on, the merge passes the far markers, and whatever is still open closes
+task automatic expiry_release(input int far_time);
+  send_marker(1, far_time);
+  wait_directed(10000.0);
+endtask
+
+// A time marker one unit past the hit's expiry in the cycle right after it
+task automatic expiry_next_cycle(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(0, base + 100, 100);
+  send_marker(1, base + 100 + window + 1);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(1, base + 100, 0);
+  expiry_resume("expiry: marker at time + assoc_window + 1 in the cycle after the hit", 1'b1);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+// A hit in place of the marker expires the entry just as well, and stays open itself
+task automatic expiry_hit_next_cycle(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(0, base + 100, 150);
+  expiry_hit(1, base + 100 + window + 1, 600);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(1, base + 100, 0);
+  expiry_resume("expiry: hit at time + assoc_window + 1 in the cycle after the hit", 1'b1);
+  expiry_expect(1, base + 100 + window + 1, 0);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+// The same marker at exactly the hit's time + assoc_window keeps it, the next unit closes it
+task automatic expiry_at_window(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(0, base + 100, 110);
+  send_marker(1, base + 100 + window);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(1, base + 100, 0);
+  expiry_resume("expiry: marker at exactly time + assoc_window in the cycle after the hit", 1'b0);
+  send_marker(1, base + 100 + window + 1);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+// A marker at exactly the expiry passes in between, the marker past it comes two cycles after the hit
+task automatic expiry_two_cycles(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(0, base + 100, 120);
+  send_marker(2, base + 100 + window);
+  send_marker(1, base + 100 + window + 1);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(1, base + 100, 0);
+  expiry_resume("expiry: marker at time + assoc_window + 1 two cycles after the hit", 1'b1);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+// The hit joins the candidate of an older one, and the marker right after it expires both entries
+task automatic expiry_after_join(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(2, base + 100, 200);
+  expiry_hit(0, base + 110, 201);
+  send_marker(1, base + 110 + window + 1);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(2, base + 110, 10);
+  expiry_resume("expiry: marker in the cycle after a hit that joined an older candidate", 1'b1);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+// WINDOW_ENTRIES one-hit candidates fill the window, the next hit displaces the oldest, and the
+// marker right after that hit expires every entry, the new one included
+task automatic expiry_full_window(input int base);
+  int window;
+  int last;
+  logic [191:0] earlier;
+  logic [191:0] later;
+  window = int'(active_config.assoc_window);
+  last = base + 100 + WINDOW_ENTRIES + 6;
+  read_status_core(96, earlier);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  for (int k = 0; k < WINDOW_ENTRIES; k++) begin
+    expiry_hit(k % 8, base + 100 + k, 10 + 40 * k);
+    expiry_expect(1, base + 100 + k, 0);
+  end
+  expiry_hit(0, last, 970);
+  expiry_expect(1, last, 0);
+  send_marker(1, last + window + 1);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_resume("expiry: marker in the cycle after a hit that displaced the oldest of a full window", 1'b1);
+  expiry_release(base + EXPIRY_FAR);
+  read_status_core(96, later);
+  if (int'(later[95:88]) != int'(earlier[95:88]) + 1)
+    fail($sformatf("%s: displaced went from %0d to %0d for one hit into a full window", directed_step, earlier[95:88], later[95:88]));
+endtask
+
+// The fill marker in the cycle after the hit: the flush closes the candidate ahead of the trailer
+task automatic expiry_flush_next_cycle(input int base);
+  int logged;
+  int ended;
+  logic [63:0] trailer;
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  expiry_hit(0, base + 100, 130);
+  expiry_expect(1, base + 100, 0);
+  wait_scripts();
+  logged = record_log.size();
+  ended = fills[fill_index].chip_number;
+  trailer = {2'b10, 8'(ended), 24'(expiry_fill_hits), 16'(expiry_fill_candidates), 14'd0};
+  next_fill();
+  expiry_fill_hits = 0;
+  expiry_fill_candidates = 0;
+  expiry_resume("expiry: fill marker in the cycle after the hit", 1'b1);
+  wait_ns(2000.0);
+  if (record_log.size() != logged + 2)
+    fail($sformatf("%s: %0d records after the candidate, expected the trailer %s alone", directed_step,
+                   record_log.size() - logged - 1, record_text(trailer)));
+  else if (record_log[logged + 1] !== trailer)
+    fail($sformatf("%s: expected %s after the candidate, seen %s", directed_step, record_text(trailer),
+                   record_text(record_log[logged + 1])));
+endtask
+
+// The first hit of a fill enters as the flush ends, with the time marker right behind it
+task automatic expiry_after_flush(input int base);
+  int window;
+  window = int'(active_config.assoc_window);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  next_fill();
+  expiry_fill_hits = 0;
+  expiry_fill_candidates = 0;
+  expiry_hit(0, base + 100, 140);
+  send_marker(1, base + 100 + window + 1);
+  expiry_far(base + EXPIRY_FAR);
+  expiry_expect(1, base + 100, 0);
+  expiry_resume("expiry: marker in the cycle after the first hit behind a fill's flush", 1'b1);
+  expiry_release(base + EXPIRY_FAR);
+endtask
+
+task automatic test_expiry();
+  bench_config_t value;
+  stop_on_error = 1'b0;
+  value = default_config();
+  value.min_size = 5'd1;
+  value.dead_timeout = 16'd0;
+  start_directed(value, 1'b1);
+  directed_markers = 1'b0;
+  cal_far_marker = 1'b1;
+  next_fill();
+  expiry_fill_hits = 0;
+  expiry_fill_candidates = 0;
+  expiry_next_cycle(1000);
+  expiry_at_window(1000 + EXPIRY_BLOCK);
+  expiry_two_cycles(1000 + 2 * EXPIRY_BLOCK);
+  expiry_after_join(1000 + 3 * EXPIRY_BLOCK);
+  expiry_full_window(1000 + 4 * EXPIRY_BLOCK);
+  expiry_hit_next_cycle(1000 + 5 * EXPIRY_BLOCK);
+  expiry_flush_next_cycle(1000 + 6 * EXPIRY_BLOCK);
+  expiry_after_flush(1000);
+  next_fill();
+  wait_ns(4000.0);
+endtask
diff --git a/tb/ths_tb_map.svh b/tb/ths_tb_map.svh
index 7cf3ef4..51292d8 100644
--- a/tb/ths_tb_map.svh
+++ b/tb/ths_tb_map.svh
@@ -406,8 +406,9 @@ function automatic void map_hit(input int s, input int hit_time, input int straw
   send_hit(s, hit_time - int'(map_effect.offset[s]), straw);
 endfunction
 
-// Markers past every hit sent so far. A marker in the cycle right behind a hit does not expire
-// that hit's entry, so a second marker follows.
+// Markers past every hit sent so far. The released RTL needed the second marker, because a marker
+// in the cycle right behind a hit did not expire that hit's entry. With ECO 1 the entry expires at
+// once, so the second marker is no longer needed, but it stays so that the rest of the run is unchanged.
 task automatic map_close(input int after);
   wait_scripts();
   directed_time = after;
