--- a/tb/ths_tb.sv
+++ b/tb/ths_tb.sv
@@ -156,6 +156,7 @@
   `include "tb/ths_tb_config_reset.svh"
   `include "tb/ths_tb_overload.svh"
   `include "tb/ths_tb_soft_reset.svh"
+  `include "tb/ths_tb_served_apply.svh"
 
   // Port drivers, once per clk_sys cycle shortly after the rising edge
   initial begin
@@ -175,7 +176,8 @@
   // steps stay at the top level of its process, where Verilator can split the process into functions.
   typedef enum int {RUN_NONE, RUN_CASE, RUN_WINDOW, RUN_MATCHER, RUN_CONFIG, RUN_RING_MAP, RUN_RESET_CORE, RUN_RESET_SYS,
                     RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET, RUN_EXPIRY,
-                    RUN_RECORD_OVERLOAD, RUN_MATCHER_AFTER_SYS_RESET, RUN_SNAPSHOT_IN_RESET} run_t;
+                    RUN_RECORD_OVERLOAD, RUN_MATCHER_AFTER_SYS_RESET, RUN_SNAPSHOT_IN_RESET,
+                    RUN_SERVED_APPLY_AFTER_SYS_RESET} run_t;
   run_t run = RUN_NONE;
 
   // The processes of the other runs stop here for good. They wait for a change of run rather than
@@ -208,6 +210,7 @@
       "record_overload": run = RUN_RECORD_OVERLOAD;
       "matcher_after_sys_reset": run = RUN_MATCHER_AFTER_SYS_RESET;
       "snapshot_in_reset": run = RUN_SNAPSHOT_IN_RESET;
+      "served_apply_after_sys_reset": run = RUN_SERVED_APPLY_AFTER_SYS_RESET;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -288,10 +291,12 @@
     finish_run();
   end
 
-  // The reset_sys run ends with the matcher and snapshot cases around soft resets, which can also be
-  // run alone as matcher_after_sys_reset and snapshot_in_reset
+  // The reset_sys run ends with the matcher, snapshot and served apply cases around soft resets,
+  // which can also be run alone as matcher_after_sys_reset, snapshot_in_reset and
+  // served_apply_after_sys_reset
   event reset_sys_done;
   event matcher_reset_done;
+  event snapshot_reset_done;
 
   initial begin
     wait_for_run(RUN_RESET_SYS);
@@ -319,6 +324,18 @@
     else
       start_watchdog(500.0);
     test_snapshot_in_reset();
+    if (run == RUN_SNAPSHOT_IN_RESET)
+      finish_run();
+    -> snapshot_reset_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_RESET_SYS, RUN_SERVED_APPLY_AFTER_SYS_RESET);
+    if (run == RUN_RESET_SYS)
+      @(snapshot_reset_done);
+    else
+      start_watchdog(600.0);
+    test_served_apply_after_sys_reset();
     finish_run();
   end
 
--- a/tb/ths_tb_served_apply.svh
+++ b/tb/ths_tb_served_apply.svh
@@ -0,0 +1,203 @@
+// Apply flags that the end of a sys reset has served
+
+localparam int SERVED_QUEUED = 20;
+
+function automatic bench_config_t served_config(input int cal_timeout);
+  /*verilator no_inline_task*/
+  bench_config_t value;
+  value = default_config();
+  value.min_size = 5'd1;
+  value.assoc_window = 12'd20;
+  value.straw_distance = 4'd0;
+  value.dead_timeout = 16'd0;
+  value.cal_timeout = cal_timeout[15:0];
+  return value;
+endfunction
+
+// fill_sync, and the update 10 clk_sys cycles after the rise while the links still pause
+task automatic served_fill_then_config(input bench_config_t value);
+  int index;
+  index = fill_index + 1;
+  fork
+    next_fill();
+  join_none
+  while (fill_index < index || sys_cycle < fills[fill_index].start_cycle + 10)
+    @(posedge clk_sys);
+  write_config(value);
+endtask
+
+// Fill 2 rises 5 us after the update, with its end-of-fill word held back, and a sys reset of
+// minimum length starts 30 clk_sys cycles after the rise
+task automatic served_reset_in_fill_two(input string step, input real accepted);
+  wait_until(accepted + 5000.0 - 16.0 * SYS_PERIOD);
+  cal_skip_eof = 1'b1;
+  next_fill();
+  while (sys_cycle < fills[fill_index].start_cycle + 30)
+    @(posedge clk_sys);
+  soft_reset_set(1'b0, 1'b1);
+  soft_reset_clear();
+  wait (cal_hold === 1'b0);
+  wait_until(last_reset_end + RESET_TAIL_NS);
+  expect_update_flags({step, ", after the reset"}, -1, 0);
+endtask
+
+// Fill 4 runs with the merge stopped, so its apply-flagged marker stays in the stream buffers
+// while config_pending is read. Then the merge runs again and fill 5 ends fill 4.
+task automatic served_fill_four(input string step, input bit second_hit, ref logic [63:0] expected [$]);
+  int first;
+  first = record_log.size();
+  cal_far_marker = 1'b0;
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  next_fill();
+  cal_push(cluster_word(3100, 'h124, 'h56));
+  send_hit(1, 3000, 20);
+  if (second_hit)
+    send_hit(1, 3010, 20);
+  directed_time = 6000;
+  wait_scripts();
+  expect_update_flags({step, ", fill 4's marker in the stream buffers"}, -1, 1);
+  write_control(1'b0, 1'b0, 1'b1, 1'b0);
+  wait_ns(4000.0);
+  next_fill();
+  expect_records({step, ", fills 4 and 5"}, first, expected, 10000.0);
+  expect_update_flags({step, ", fill 4's marker finished"}, -1, 0);
+endtask
+
+// Fill 2's apply-flagged marker waits in the matcher for its boundary when the sys reset comes,
+// and the reset's end applies cal_timeout 12000 at once. The marker ends by that timeout 100 us
+// into its wait, after cal_post 10 has been accepted in fill 3. Fill 3 must keep cal_post 200,
+// whose window [1960, 2200] holds the cluster at 2100, and cal_post 10 applies from fill 4.
+task automatic served_apply_timeout();
+  bench_config_t value;
+  bench_config_t across;
+  bench_config_t later;
+  logic [191:0] status;
+  logic [63:0] expected [$];
+  string step;
+  int first;
+  real accepted;
+  step = "served_apply_after_sys_reset, marker ended by cal_timeout";
+  value = served_config(60000);
+  start_directed(value, 1'b1);
+  check_directed = 1'b0;
+  cal_far_marker = 1'b1;
+  first = record_log.size();
+  next_fill();
+  send_hit(1, 1000, 20);
+  directed_time = 4000;
+  wait_scripts();
+  expected.push_back(candidate_word(1'b0, 1, 1000, 0, 0, 0));
+  expect_records({step, ", fill 1"}, first, expected, 10000.0);
+
+  across = value;
+  across.cal_timeout = 16'd12000;
+  write_config(across);
+  accepted = ring_update_time;
+  expect_update_flags({step, ", cal_timeout 12000 written in fill 1"}, 0, 1);
+  first = record_log.size();
+  served_reset_in_fill_two(step, accepted);
+
+  later = across;
+  later.cal_post = 12'd10;
+  served_fill_then_config(later);
+  expect_update_flags({step, ", cal_post 10 written in fill 3"}, 0, 1);
+  cal_skip_eof = 1'b0;
+
+  // Fill 3's boundary and traffic once the old marker has timed out
+  wait_until(fills[fill_index - 1].start_time + 130000.0);
+  read_status_core(136, status);
+  if (status[135:128] != 8'd1)
+    fail($sformatf("%s, 130 us after fill 2's fill_sync: cal_timeouts is %0d, expected 1 for fill 2's marker", step,
+                   status[135:128]));
+  late_end_of_fill();
+  cal_push(cluster_word(2100, 'h123, 'h55));
+  cal_push(CAL_FAR_MARKER);
+  send_hit(1, 2000, 20);
+  directed_time = 5000;
+  wait_scripts();
+  expected.delete();
+  expected.push_back(trailer_word(1, 1, 1, 0));
+  expected.push_back(trailer_word(2, 0, 0, 0));
+  expected.push_back(candidate_word(1'b1, 1, 2000, 0, 'h123, 'h55));
+  expect_records({step, ", fills 2 and 3"}, first, expected, 10000.0);
+  expect_update_flags({step, ", fill 3's records out"}, -1, 1);
+
+  // With cal_post 10 the window [2960, 3010] ends before the cluster at 3100
+  expected.delete();
+  expected.push_back(trailer_word(3, 1, 1, 0));
+  expected.push_back(candidate_word(1'b0, 1, 3000, 0, 0, 0));
+  expected.push_back(trailer_word(4, 1, 1, 0));
+  served_fill_four(step, 1'b0, expected);
+endtask
+
+// Fill 2's apply-flagged marker is still in the window when the sys reset comes. Fill 1's first
+// candidate waits in the matcher with cal_timeout 0 and no calorimeter time, and the rest fill
+// the candidate queue behind it, so the flush stops before the marker can leave. The reset's
+// end applies cal_post 300 at once. The update to assoc_window 4 and cal_post 10 comes in fill 3
+// before fill 3's boundary frees the queue, and must not reach the window or the matcher until
+// fill 4. In fill 3 the hits at 2000 and 2010 form one candidate.
+task automatic served_apply_window();
+  bench_config_t value;
+  bench_config_t across;
+  bench_config_t later;
+  logic [63:0] expected [$];
+  string step;
+  int first;
+  real accepted;
+  step = "served_apply_after_sys_reset, marker held in the window";
+  value = served_config(0);
+  start_directed(value, 1'b1);
+  check_directed = 1'b0;
+  first = record_log.size();
+  next_fill();
+  for (int i = 0; i < SERVED_QUEUED; i++)
+    send_hit(i % 8, 1000 + i, 100 + 10 * i);
+  wait_scripts();
+  expect_records({step, ", fill 1"}, first, expected, 0.0);
+
+  across = value;
+  across.cal_post = 12'd300;
+  write_config(across);
+  accepted = ring_update_time;
+  expect_update_flags({step, ", cal_post 300 written in fill 1"}, 0, 1);
+  first = record_log.size();
+  served_reset_in_fill_two(step, accepted);
+
+  later = across;
+  later.assoc_window = 12'd4;
+  later.cal_post = 12'd10;
+  served_fill_then_config(later);
+  expect_update_flags({step, ", assoc_window 4 and cal_post 10 written in fill 3"}, 0, 1);
+  cal_skip_eof = 1'b0;
+
+  // Fill 3's boundary ends the wait of fill 1's candidates and frees the queue
+  late_end_of_fill();
+  cal_push(cluster_word(2100, 'h123, 'h55));
+  cal_push(CAL_FAR_MARKER);
+  send_hit(1, 2000, 20);
+  send_hit(1, 2010, 20);
+  directed_time = 5000;
+  wait_scripts();
+  for (int i = 0; i < SERVED_QUEUED; i++)
+    expected.push_back(candidate_word(1'b0, 1, 1000 + i, 0, 0, 0));
+  expected.push_back(trailer_word(1, SERVED_QUEUED, SERVED_QUEUED, 0));
+  expected.push_back(trailer_word(2, 0, 0, 0));
+  expected.push_back(candidate_word(1'b1, 2, 2010, 10, 'h123, 'h55));
+  expect_records({step, ", fills 2 and 3"}, first, expected, 10000.0);
+  expect_update_flags({step, ", fill 3's records out"}, -1, 1);
+
+  // With assoc_window 4 the hits at 3000 and 3010 are two candidates, and with cal_post 10
+  // neither window reaches the cluster at 3100
+  expected.delete();
+  expected.push_back(trailer_word(3, 2, 1, 0));
+  expected.push_back(candidate_word(1'b0, 1, 3000, 0, 0, 0));
+  expected.push_back(candidate_word(1'b0, 1, 3010, 0, 0, 0));
+  expected.push_back(trailer_word(4, 2, 2, 0));
+  served_fill_four(step, 1'b1, expected);
+endtask
+
+task automatic test_served_apply_after_sys_reset();
+  stop_on_error = 1'b0;
+  served_apply_timeout();
+  served_apply_window();
+endtask
--- a/tb/ths_tb_tests.svh
+++ b/tb/ths_tb_tests.svh
@@ -820,7 +820,7 @@
   bit [5:0] daq_seen;
   logic [447:0] sys;
   int attempts;
-  start_watchdog(1500.0);
+  start_watchdog(2000.0);
   cal_back_to_back = 1'b1;
   start_generated(default_config(), 1'b0, 1'b1);
   wait_ns(8000.0);
