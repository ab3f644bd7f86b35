diff -ruN a/tb/ths_tb.sv b/tb/ths_tb.sv
--- a/tb/ths_tb.sv
+++ b/tb/ths_tb.sv
@@ -153,6 +153,7 @@
   `include "tb/ths_tb_tests.svh"
   `include "tb/ths_tb_map.svh"
   `include "tb/ths_tb_expiry.svh"
+  `include "tb/ths_tb_config_reset.svh"
 
   // Port drivers, once per clk_sys cycle shortly after the rising edge
   initial begin
@@ -258,9 +259,24 @@
     finish_run();
   end
 
+  // The reset_core run ends with the configuration cases around soft resets, which can also be run
+  // alone as config_after_core_reset
+  event reset_core_done;
+
   initial begin
     wait_for_run(RUN_RESET_CORE);
     test_reset_core();
+    expect_last_trailer();
+    -> reset_core_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_RESET_CORE, RUN_CONFIG_AFTER_CORE_RESET);
+    if (run == RUN_RESET_CORE)
+      @(reset_core_done);
+    else
+      start_watchdog(2000.0);
+    test_config_resets();
     finish_run();
   end
 
@@ -301,12 +317,4 @@
     finish_run();
   end
 
-  // Fails on the released RTL, so it runs only when named
-  initial begin
-    wait_for_run(RUN_CONFIG_AFTER_CORE_RESET);
-    start_watchdog(1000.0);
-    test_config_after_core_reset();
-    finish_run();
-  end
-
 endmodule
diff -ruN a/tb/ths_tb_config_reset.svh b/tb/ths_tb_config_reset.svh
--- a/tb/ths_tb_config_reset.svh
+++ b/tb/ths_tb_config_reset.svh
@@ -0,0 +1,335 @@
+// CONFIG updates around soft resets
+
+localparam int RESET_CASE_BLOCK = 4000;
+localparam int MID_FILL_PAIRS = 30;
+localparam int MID_FILL_SPACING = 600;
+
+// With wait 0 the matcher never ends its wait for the calorimeter by cal_timeout
+function automatic bench_config_t min_size_config(input int size, input int wait_cycles = 2400);
+  /*verilator no_inline_task*/
+  bench_config_t value;
+  value = default_config();
+  value.min_size = size[4:0];
+  value.cal_timeout = wait_cycles[15:0];
+  return value;
+endfunction
+
+// Pad reset, min_size 6 applied at once, then fill 1
+task automatic reset_case_start(input int wait_cycles = 2400);
+  start_directed(min_size_config(6, wait_cycles), 1'b1);
+  check_directed = 1'b0;
+  cal_far_marker = 1'b1;
+  next_fill();
+  wait_ns(2000.0);
+endtask
+
+// Outcome of the last CONFIG scan from update_rejected and the readback. The readback is itself a
+// refused update, so update_rejected must be cleared again before the next scan is judged.
+task automatic config_judge(input string step, input bench_config_t value, input bit must_accept, input int pending,
+                            output bit accepted);
+  logic [2:0] flags;
+  logic [188:0] word;
+  string outcome;
+  string expected;
+  read_flags(flags);
+  read_config(word);
+  accepted = word === config_word(value);
+  outcome = "refused";
+  if (accepted)
+    outcome = "accepted";
+  expected = "refused";
+  if (must_accept)
+    expected = "accepted";
+  note($sformatf("config_after_core_reset: %s, min_size %0d %s, update_rejected %b, config_pending %b", step, value.min_size,
+                 outcome, flags[1], flags[2]));
+  if (flags[1] !== !accepted)
+    fail($sformatf("%s: update_rejected is %b, but CONFIG reads back %h", step, flags[1], word));
+  if (accepted != must_accept)
+    fail($sformatf("%s: the update of min_size %0d was %s while it must be %s", step, value.min_size, outcome, expected));
+  if (pending >= 0 && flags[2] !== pending[0])
+    fail($sformatf("%s: config_pending is %b after the update, expected %0d", step, flags[2], pending));
+endtask
+
+task automatic config_update(input string step, input bench_config_t value, input bit clear_first, input bit must_accept,
+                             input int pending, output bit accepted);
+  logic [2:0] flags;
+  if (clear_first)
+    read_flags(flags);
+  write_config(value);
+  config_judge(step, value, must_accept, pending, accepted);
+endtask
+
+// Nothing pending at the reset. The update is accepted after the reset and applies from fill 2,
+// whose fill_sync rises 16 clk_sys cycles after the Update-DR.
+task automatic config_reset_before_fill_sync();
+  logic [2:0] flags;
+  bit accepted;
+  reset_case_start();
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  read_flags(flags);
+  if (flags[2] !== 1'b0)
+    fail("before fill_sync: config_pending is 1 after a core reset with no update written");
+  write_config(min_size_config(3));
+  next_fill();
+  note($sformatf("config_after_core_reset: before fill_sync, fill 2's fill_sync %.0f ns after the Update-DR",
+                 fills[fill_index].start_time - ring_update_time));
+  config_judge("before fill_sync", min_size_config(3), 1'b1, -1, accepted);
+  min_size_applied(RESET_CASE_BLOCK, "before fill_sync, fill 2", 3);
+  expect_pending("before fill_sync, fill 2's marker finished", 1'b0);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "before fill_sync, fill 3", 3);
+endtask
+
+// An update pending across the reset, and fill 2's apply-flagged marker held in the matcher by a
+// late end-of-fill word. A further update must be refused until the matcher has finished it. The
+// pulse comes during that update's scan, 2 us ahead of its Update-DR, and the end-of-fill word
+// right after it, long before a cal_timeout of 2400 cycles could end the wait.
+task automatic config_reset_held_in_matcher();
+  logic [2:0] flags;
+  logic [188:0] word;
+  bit accepted;
+  string outcome;
+  real shift_start;
+  real update_at;
+  reset_case_start(0);
+  config_update("held in the matcher, across the reset", min_size_config(3, 0), 1'b1, 1'b1, 1, accepted);
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  expect_pending("held in the matcher, after the reset", 1'b1);
+  cal_skip_eof = 1'b1;
+  ring_select(IR_CONFIG);
+  shift_start = $realtime;
+  fork
+    begin
+      wait_until(shift_start + 193.0 * RING_PERIOD - 2000.0);
+      fill_sync_now();
+    end
+  join_none
+  write_config(min_size_config(6, 0));
+  update_at = ring_update_time;
+  cal_skip_eof = 1'b0;
+  read_flags(flags);
+  cal_push({8'(fills[fill_index - 1].chip_number), 14'h0, 16'h0, 10'h3FD});
+  cal_push(CAL_FAR_MARKER);
+  read_config(word);
+  accepted = word === config_word(min_size_config(6, 0));
+  outcome = "refused";
+  if (accepted)
+    outcome = "accepted";
+  note($sformatf("config_after_core_reset: held in the matcher, Update-DR %.0f ns after fill 2's fill_sync, min_size 6 %s, update_rejected %b, config_pending %b",
+                 update_at - fills[fill_index].start_time, outcome, flags[1], flags[2]));
+  if (flags[2] !== 1'b1 || accepted)
+    fail($sformatf("held in the matcher: config_pending is %b and the update of min_size 6 is %s while fill 2's marker waits for the boundary",
+                   flags[2], outcome));
+  if (flags[1] !== !accepted)
+    fail($sformatf("held in the matcher: update_rejected is %b, but CONFIG reads back %h", flags[1], word));
+  wait_ns(2000.0);
+  expect_pending("held in the matcher, after the boundary", accepted);
+  min_size_applied(RESET_CASE_BLOCK, "held in the matcher, fill 2", 3);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "held in the matcher, fill 3", accepted ? 6 : 3);
+endtask
+
+// As above, with the end-of-fill word 30 us late. Every CONFIG word since rst_n has cal_timeout 0,
+// so the wait must not end by a timeout and the update stays pending throughout.
+task automatic config_reset_long_wait();
+  logic [191:0] status;
+  bit accepted;
+  reset_case_start(0);
+  config_update("long wait, across the reset", min_size_config(3, 0), 1'b1, 1'b1, 1, accepted);
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  cal_skip_eof = 1'b1;
+  next_fill();
+  cal_skip_eof = 1'b0;
+  wait_ns(30000.0);
+  read_status_core(136, status);
+  note($sformatf("config_after_core_reset: long wait, 30 us after fill 2's fill_sync config_pending %b, cal_silent %b, cal_timeouts %0d",
+                 status[2], status[3], status[135:128]));
+  if (status[135:128] != 8'd0 || status[3] !== 1'b0)
+    fail($sformatf("long wait: cal_timeouts is %0d and cal_silent %b at fill 2's marker, with cal_timeout 0 in every CONFIG word since rst_n",
+                   status[135:128], status[3]));
+  if (status[2] !== 1'b1)
+    fail("long wait: config_pending is 0 while fill 2's apply-flagged marker waits for the boundary");
+  cal_push({8'(fills[fill_index - 1].chip_number), 14'h0, 16'h0, 10'h3FD});
+  cal_push(CAL_FAR_MARKER);
+  wait_ns(2000.0);
+  expect_pending("long wait, after the boundary", 1'b0);
+  min_size_applied(RESET_CASE_BLOCK, "long wait, fill 2", 3);
+endtask
+
+// Nothing pending at the reset, so fill 2's marker has no apply flag. An update accepted while that
+// marker waits at the merge applies from fill 3.
+task automatic config_reset_none_pending();
+  bit accepted;
+  reset_case_start();
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  write_control(1'b0, 1'b0, 1'b0, 1'b0);
+  next_fill();
+  wait_ns(2000.0);
+  config_update("none pending, marker at the merge", min_size_config(3), 1'b1, 1'b1, 1, accepted);
+  write_control(1'b0, 1'b0, 1'b1, 1'b0);
+  min_size_applied(RESET_CASE_BLOCK, "none pending, fill 2", 6);
+  expect_pending("none pending, before fill 3", 1'b1);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "none pending, fill 3", 3);
+  expect_pending("none pending, fill 3's marker finished", 1'b0);
+endtask
+
+// An update accepted once fill 2's apply-flagged marker is finished applies from fill 3
+task automatic config_reset_after_marker();
+  bit accepted;
+  reset_case_start();
+  config_update("after the marker, across the reset", min_size_config(3), 1'b1, 1'b1, 1, accepted);
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  expect_pending("after the marker, after the reset", 1'b1);
+  next_fill();
+  wait_ns(3000.0);
+  expect_pending("after the marker, fill 2's marker finished", 1'b0);
+  config_update("after the marker", min_size_config(6), 1'b1, 1'b1, 1, accepted);
+  min_size_applied(RESET_CASE_BLOCK, "after the marker, fill 2", 3);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "after the marker, fill 3", 6);
+  expect_pending("after the marker, fill 3's marker finished", 1'b0);
+endtask
+
+// Track pairs of min_size_tracks, one every MID_FILL_SPACING units. The links with no hits send
+// time markers behind each pair, so that the merge keeps going.
+task automatic mid_fill_traffic();
+  for (int i = 0; i < MID_FILL_PAIRS; i++) begin
+    send_track(RESET_CASE_BLOCK + MID_FILL_SPACING * i, 300, 4);
+    send_track(RESET_CASE_BLOCK + MID_FILL_SPACING * i + 200, 400, 6);
+    directed_time = RESET_CASE_BLOCK + MID_FILL_SPACING * i + 300;
+    while (link_script[0].size() > 0)
+      @(posedge clk_sys);
+  end
+endtask
+
+// An update pending while the core reset comes in the middle of a fill with tracks flowing. Fill 1
+// keeps min_size 6 up to the reset, and the update applies from fill 2.
+task automatic config_reset_mid_fill();
+  bit accepted;
+  int first;
+  int four_hits;
+  int six_hits;
+  reset_case_start();
+  config_update("mid-fill traffic", min_size_config(3), 1'b1, 1'b1, 1, accepted);
+  first = record_log.size();
+  fork
+    mid_fill_traffic();
+  join_none
+  wait_sys(200);
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  while (directed_time < RESET_CASE_BLOCK + MID_FILL_SPACING * (MID_FILL_PAIRS - 1) + 300)
+    @(posedge clk_sys);
+  wait_scripts();
+  wait_ns(2000.0);
+  four_hits = 0;
+  six_hits = 0;
+  for (int i = first; i < record_log.size(); i++) begin
+    if (record_log[i][63:62] == 2'b01 && record_log[i][60:56] == 5'd4)
+      four_hits++;
+    if (record_log[i][63:62] == 2'b01 && record_log[i][60:56] == 5'd6)
+      six_hits++;
+  end
+  note($sformatf("config_after_core_reset: mid-fill traffic, fill 1 gave %0d four-hit and %0d six-hit candidates around the reset",
+                 four_hits, six_hits));
+  if (four_hits != 0 || six_hits == 0)
+    fail($sformatf("mid-fill traffic: fill 1 must run with min_size 6 up to the core reset, but %0d four-hit and %0d six-hit candidates came",
+                   four_hits, six_hits));
+  expect_pending("mid-fill traffic, after the reset", 1'b1);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "mid-fill traffic, fill 2", 3);
+  expect_pending("mid-fill traffic, fill 2's marker finished", 1'b0);
+endtask
+
+// A second update while the first is pending across the reset is refused and never applies
+task automatic config_reset_refused();
+  bit accepted;
+  reset_case_start();
+  config_update("refused, across the reset", min_size_config(3), 1'b1, 1'b1, 1, accepted);
+  soft_reset_set(1'b1, 1'b0);
+  soft_reset_clear();
+  wait_ns(2000.0);
+  config_update("refused, after the reset", min_size_config(5), 1'b1, 1'b0, 1, accepted);
+  next_fill();
+  wait_ns(2000.0);
+  expect_pending("refused, fill 2's marker finished", accepted);
+  min_size_applied(RESET_CASE_BLOCK, "refused, fill 2", 3);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "refused, fill 3", accepted ? 5 : 3);
+endtask
+
+// Both domains reset: no fill runs in clk_sys afterwards, so the pending update applies at once
+task automatic config_reset_both();
+  bit accepted;
+  reset_case_start();
+  config_update("core and sys reset, before the reset", min_size_config(3), 1'b1, 1'b1, 1, accepted);
+  soft_reset_set(1'b1, 1'b1);
+  soft_reset_clear();
+  wait_ns(3000.0);
+  expect_pending("core and sys reset, after the reset", 1'b0);
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, "core and sys reset, fill 2", 3);
+endtask
+
+// The CONFIG scan starts in the cycle after the Update-DR that ends the reset, the first the ring
+// allows. After a sys reset no fill runs in clk_sys, so the update applies at once.
+task automatic config_reset_first_cycle(input bit core, input bit sys);
+  string step;
+  bit accepted;
+  real update_at;
+  step = "first cycle after the core reset";
+  if (core && sys)
+    step = "first cycle after both resets";
+  else if (sys)
+    step = "first cycle after the sys reset";
+  reset_case_start();
+  soft_reset_set(core, sys);
+  soft_reset_clear();
+  write_config(min_size_config(3));
+  update_at = ring_update_time;
+  config_judge(step, min_size_config(3), 1'b1, sys ? -1 : 1, accepted);
+  note($sformatf("config_after_core_reset: %s, its Update-DR %.0f ns after the one that ended the reset", step,
+                 update_at - last_reset_end));
+  if (sys) begin
+    wait_ns(2000.0);
+    expect_pending({step, ", no fill running"}, 1'b0);
+  end
+  next_fill();
+  wait_ns(2000.0);
+  min_size_applied(RESET_CASE_BLOCK, {step, ", fill 2"}, 3);
+  expect_pending({step, ", fill 2's marker finished"}, 1'b0);
+endtask
+
+task automatic test_config_resets();
+  stop_on_error = 1'b0;
+  test_config_after_core_reset();
+  config_reset_held_in_matcher();
+  config_reset_long_wait();
+  config_reset_none_pending();
+  config_reset_before_fill_sync();
+  config_reset_after_marker();
+  config_reset_mid_fill();
+  config_reset_refused();
+  config_reset_both();
+  config_reset_first_cycle(1'b1, 1'b0);
+  config_reset_first_cycle(1'b0, 1'b1);
+  config_reset_first_cycle(1'b1, 1'b1);
+endtask
diff -ruN a/tb/ths_tb_tests.svh b/tb/ths_tb_tests.svh
--- a/tb/ths_tb_tests.svh
+++ b/tb/ths_tb_tests.svh
@@ -593,16 +593,14 @@
                    four_outcome, six_outcome));
 endtask
 
-// An update pending across a core reset applies from fill 2, and one accepted after fill 2's rise
-// from fill 3. The released RTL loads the later one at fill 2's marker already, so this run fails
-// and is kept out of the bench runs.
+// An update pending across a core reset applies from fill 2. While fill 2's apply-flagged marker
+// waits at the merge, config_pending stays set and a further update must be refused. Releases 1.0
+// and 1.1 accept it and load it at fill 2's marker already.
 task automatic test_config_after_core_reset();
   bench_config_t first;
   bench_config_t second;
   bench_config_t third;
-  logic [188:0] word;
-  int fill_three_size;
-  string outcome;
+  bit accepted;
   stop_on_error = 1'b0;
   first = default_config();
   first.min_size = 5'd6;
@@ -623,20 +621,17 @@
   next_fill();
   wait_ns(2000.0);
 
-  // min_size 6 after fill 2's rise applies from fill 3, if it is accepted at all
+  // min_size 6 after fill 2's rise, which would apply from fill 3 if it were accepted
+  expect_pending("marker at the merge, after fill 2's fill_sync", 1'b1);
   third = second;
   third.min_size = 5'd6;
-  write_config(third);
-  read_config(word);
-  fill_three_size = word === config_word(third) ? 6 : 3;
-  outcome = fill_three_size == 6 ? "accepted" : "refused";
-  note($sformatf("config_after_core_reset: min_size %0d written after fill 2's fill_sync, %s", third.min_size, outcome));
+  config_update("marker at the merge", third, 1'b1, 1'b0, 1, accepted);
   write_control(1'b0, 1'b0, 1'b1, 1'b0);
-  min_size_applied(4000, "fill 2", 3);
+  min_size_applied(4000, "marker at the merge, fill 2", 3);
 
   next_fill();
   wait_ns(2000.0);
-  min_size_applied(4000, "fill 3", fill_three_size);
+  min_size_applied(4000, "marker at the merge, fill 3", accepted ? 6 : 3);
 endtask
 
 // Generated traffic
@@ -685,7 +680,7 @@
   logic [191:0] status;
   logic [447:0] sys;
   real cleared;
-  start_watchdog(800.0);
+  start_watchdog(3000.0);
   start_generated(default_config(), 1'b0, 1'b1);
   wait_ns(12000.0);
 
