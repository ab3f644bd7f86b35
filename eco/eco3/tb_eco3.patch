diff -ruN a/tb/ths_tb.sv b/tb/ths_tb.sv
--- a/tb/ths_tb.sv
+++ b/tb/ths_tb.sv
@@ -154,6 +154,8 @@
   `include "tb/ths_tb_map.svh"
   `include "tb/ths_tb_expiry.svh"
   `include "tb/ths_tb_config_reset.svh"
+  `include "tb/ths_tb_overload.svh"
+  `include "tb/ths_tb_soft_reset.svh"
 
   // Port drivers, once per clk_sys cycle shortly after the rising edge
   initial begin
@@ -172,7 +174,8 @@
   // Run selection; each run is its own process, which keeps the compiled processes small. A run's
   // steps stay at the top level of its process, where Verilator can split the process into functions.
   typedef enum int {RUN_NONE, RUN_CASE, RUN_WINDOW, RUN_MATCHER, RUN_CONFIG, RUN_RING_MAP, RUN_RESET_CORE, RUN_RESET_SYS,
-                    RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET, RUN_EXPIRY} run_t;
+                    RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET, RUN_EXPIRY,
+                    RUN_RECORD_OVERLOAD, RUN_MATCHER_AFTER_SYS_RESET, RUN_SNAPSHOT_IN_RESET} run_t;
   run_t run = RUN_NONE;
 
   // The processes of the other runs stop here for good. They wait for a change of run rather than
@@ -202,6 +205,9 @@
       "limits": run = RUN_LIMITS;
       "record_full": run = RUN_RECORD_FULL;
       "config_after_core_reset": run = RUN_CONFIG_AFTER_CORE_RESET;
+      "record_overload": run = RUN_RECORD_OVERLOAD;
+      "matcher_after_sys_reset": run = RUN_MATCHER_AFTER_SYS_RESET;
+      "snapshot_in_reset": run = RUN_SNAPSHOT_IN_RESET;
       default: begin
         fail($sformatf("unknown run %s", test_name));
         finish_run();
@@ -212,6 +218,8 @@
   initial begin
     wait_for_run(RUN_CASE);
     run_case(test_name);
+    if (test_name == "fill_start")
+      full_rate_figures();
     finish_run();
   end
 
@@ -280,9 +288,37 @@
     finish_run();
   end
 
+  // The reset_sys run ends with the matcher and snapshot cases around soft resets, which can also be
+  // run alone as matcher_after_sys_reset and snapshot_in_reset
+  event reset_sys_done;
+  event matcher_reset_done;
+
   initial begin
     wait_for_run(RUN_RESET_SYS);
     test_reset_sys();
+    expect_last_trailer();
+    -> reset_sys_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_RESET_SYS, RUN_MATCHER_AFTER_SYS_RESET);
+    if (run == RUN_RESET_SYS)
+      @(reset_sys_done);
+    else
+      start_watchdog(500.0);
+    test_matcher_after_sys_reset();
+    if (run == RUN_MATCHER_AFTER_SYS_RESET)
+      finish_run();
+    -> matcher_reset_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_RESET_SYS, RUN_SNAPSHOT_IN_RESET);
+    if (run == RUN_RESET_SYS)
+      @(matcher_reset_done);
+    else
+      start_watchdog(500.0);
+    test_snapshot_in_reset();
     finish_run();
   end
 
@@ -298,8 +334,10 @@
     finish_run();
   end
 
-  // The limits run ends with the record FIFO case, which can also be run alone as record_full
+  // The limits run ends with the record FIFO cases, which can also be run alone as record_full and
+  // record_overload
   event limits_done;
+  event record_full_done;
 
   initial begin
     wait_for_run(RUN_LIMITS);
@@ -314,6 +352,18 @@
     else
       start_watchdog(3000.0);
     test_record_full();
+    if (run == RUN_RECORD_FULL)
+      finish_run();
+    -> record_full_done;
+  end
+
+  initial begin
+    wait_for_run(RUN_LIMITS, RUN_RECORD_OVERLOAD);
+    if (run == RUN_LIMITS)
+      @(record_full_done);
+    else
+      start_watchdog(2000.0);
+    test_record_overload();
     finish_run();
   end
 
diff -ruN a/tb/ths_tb_overload.svh b/tb/ths_tb_overload.svh
--- a/tb/ths_tb_overload.svh
+++ b/tb/ths_tb_overload.svh
@@ -0,0 +1,100 @@
+// Record path in a sustained overload
+
+localparam int OVERLOAD_HITS = 16000;
+localparam int OVERLOAD_FIRST_TIME = 1000;
+localparam int OVERLOAD_SPACING = 10;
+
+// Every received record must be one of the one-hit candidates, in time order
+task automatic overload_records(input int first, output int received);
+  int previous;
+  bit reported;
+  received = record_log.size() - first;
+  previous = -1;
+  reported = 1'b0;
+  for (int i = first; i < record_log.size() && !reported; i++) begin
+    int index;
+    logic [63:0] record;
+    record = record_log[i];
+    index = (int'(record[55:34]) - OVERLOAD_FIRST_TIME) / OVERLOAD_SPACING;
+    if (index <= previous || index >= OVERLOAD_HITS
+        || record !== candidate_word(1'b0, 1, OVERLOAD_FIRST_TIME + OVERLOAD_SPACING * index, 0, 0, 0)) begin
+      fail($sformatf("record_overload: record %0d is %s, not a later one-hit candidate of the overload", i - first,
+                     record_text(record)));
+      reported = 1'b1;
+    end
+    previous = index;
+  end
+endtask
+
+// Eight links back to back give one hit per clk_sys cycle, and each hit is a candidate of its own,
+// far more than the DAQ port carries. The record FIFO stays full, so records are dropped, but no
+// hit may be lost before the sort.
+task automatic test_record_overload();
+  bench_config_t value;
+  logic [447:0] sys;
+  logic [191:0] earlier;
+  logic [191:0] later;
+  logic [63:0] trailer;
+  string overflow;
+  int first;
+  int received;
+  int lost;
+  int trailers;
+  stop_on_error = 1'b0;
+  value = default_config();
+  value.min_size = 5'd1;
+  value.assoc_window = 12'd4;
+  value.straw_distance = 4'd0;
+  value.dead_timeout = 16'd0;
+  value.cal_timeout = 16'd60000;
+  start_directed(value, 1'b1);
+  check_directed = 1'b0;
+  cal_far_marker = 1'b1;
+  next_fill();
+  read_status_core(128, earlier);
+  first = record_log.size();
+
+  // Hit k on link k mod 8, then a marker at the top of the time range on every link
+  while (links_busy(0))
+    @(posedge clk_sys);
+  for (int k = 0; k < OVERLOAD_HITS; k++)
+    send_hit(k % 8, OVERLOAD_FIRST_TIME + OVERLOAD_SPACING * k, k % 1000);
+  for (int s = 0; s < 8; s++)
+    link_script[s].push_back({22'h3FFFFF, 10'h3FF});
+  wait_scripts();
+  wait_daq_quiet(5000.0);
+
+  read_status_sys(STATUS_SYS_BITS, sys);
+  read_status_core(128, later);
+  overload_records(first, received);
+  overflow = "";
+  lost = 0;
+  for (int s = 0; s < 8; s++) begin
+    overflow = {overflow, $sformatf(" %0d", stream_counter_of(sys, s, 2))};
+    lost += int'(stream_counter_of(sys, s, 2));
+  end
+  note($sformatf("record_overload: %0d hits, %0d candidate records received, record_drops %0d, overflow_drops%s",
+                 OVERLOAD_HITS, received, record_drops_of(sys), overflow));
+  if (lost != 0)
+    fail($sformatf("record_overload: overflow_drops are%s on streams 0 to 7, so %0d hits were lost while the record FIFO was full",
+                   overflow, lost));
+  if (merged_hits_of(later) - merged_hits_of(earlier) != 32'(OVERLOAD_HITS))
+    fail($sformatf("record_overload: merged_hits went up by %0d for %0d hits", merged_hits_of(later) - merged_hits_of(earlier),
+                   OVERLOAD_HITS));
+  if (records_built_of(later) - records_built_of(earlier) != 16'(OVERLOAD_HITS))
+    fail($sformatf("record_overload: records_built went up by %0d for %0d one-hit candidates",
+                   records_built_of(later) - records_built_of(earlier), OVERLOAD_HITS));
+  if (int'(record_drops_of(sys)) != int'(records_built_of(later) - records_built_of(earlier)) - received)
+    fail($sformatf("record_overload: record_drops is %0d, but %0d records were built and %0d received", record_drops_of(sys),
+                   records_built_of(later) - records_built_of(earlier), received));
+
+  // The trailer counts every hit and every candidate of the fill
+  trailers = trailer_log.size();
+  next_fill();
+  for (int i = 0; i < 20 && trailer_log.size() == trailers; i++)
+    wait_ns(1000.0);
+  trailer = trailer_word(1, OVERLOAD_HITS, OVERLOAD_HITS, 0);
+  if (trailer_log.size() != trailers + 1 || trailer_log[trailers] !== trailer)
+    fail($sformatf("record_overload: fill 1 must end with %s, seen %s", record_text(trailer),
+                   trailer_log.size() > trailers ? record_text(trailer_log[trailers]) : "no trailer"));
+endtask
diff -ruN a/tb/ths_tb_soft_reset.svh b/tb/ths_tb_soft_reset.svh
--- a/tb/ths_tb_soft_reset.svh
+++ b/tb/ths_tb_soft_reset.svh
@@ -0,0 +1,281 @@
+// Matcher and status snapshots across soft resets
+
+localparam int HANG_FILLS = 4;
+
+// Two hits on link 0 that make one candidate and one on link 1, then a time marker on every link
+task automatic hang_hits(input int first_time);
+  send_hit(0, first_time, 10);
+  send_hit(0, first_time + 1, 10);
+  send_hit(1, first_time + 500, 20);
+  wait_scripts();
+  directed_time = first_time + 3000;
+endtask
+
+function automatic void hang_expect(ref logic [63:0] expected [$], input int first_time);
+  expected.push_back(candidate_word(1'b0, 2, first_time + 1, 1, 0, 0));
+  expected.push_back(candidate_word(1'b0, 1, first_time + 500, 0, 0, 0));
+endfunction
+
+// The records from index first on must be exactly the expected ones. They are waited for up to the
+// limit, and for a further 2 us in case more come.
+task automatic expect_records(input string step, input int first, ref logic [63:0] expected [$], input real limit);
+  real deadline;
+  deadline = $realtime + limit;
+  while (record_log.size() - first < expected.size() && $realtime < deadline)
+    @(posedge clk_sys);
+  wait_ns(2000.0);
+  for (int i = 0; i < expected.size(); i++) begin
+    if (first + i >= record_log.size()) begin
+      fail($sformatf("%s: %0d of %0d records arrived, the next expected is %s", step, i, expected.size(),
+                     record_text(expected[i])));
+      return;
+    end
+    if (record_log[first + i] !== expected[i]) begin
+      fail($sformatf("%s: record %0d is %s, expected %s", step, i, record_text(record_log[first + i]), record_text(expected[i])));
+      return;
+    end
+  end
+  if (record_log.size() - first > expected.size())
+    fail($sformatf("%s: %0d more records than the %0d expected, the first %s", step, record_log.size() - first - expected.size(),
+                   expected.size(), record_text(record_log[first + expected.size()])));
+endtask
+
+// Fill 2's marker waits in the matcher for its boundary when a minimum sys reset comes, with
+// cal_timeout 0. With queued set, fill 1 has no calorimeter time marker, so its first candidate
+// waits and the marker is still in the candidate queue behind it. After the reset the boundaries
+// carry later numbers, and every record the core holds must still come out in order.
+task automatic matcher_sys_reset(input bit queued);
+  bench_config_t value;
+  logic [63:0] expected [$];
+  string step;
+  int first;
+  step = queued ? "matcher_after_sys_reset, marker queued" : "matcher_after_sys_reset, marker in the matcher";
+  value = default_config();
+  value.min_size = 5'd1;
+  value.assoc_window = 12'd20;
+  value.straw_distance = 4'd0;
+  value.dead_timeout = 16'd0;
+  value.cal_timeout = 16'd0;
+  start_directed(value, 1'b1);
+  check_directed = 1'b0;
+  cal_far_marker = !queued;
+  first = record_log.size();
+  next_fill();
+  hang_hits(1000);
+  wait_ns(10000.0);
+  if (!queued)
+    hang_expect(expected, 1000);
+  expect_records({step, ", fill 1"}, first, expected, 0.0);
+  first = record_log.size();
+
+  // Fill 2 without its end-of-fill word, then the reset 30 clk_sys cycles after its rise
+  cal_skip_eof = 1'b1;
+  next_fill();
+  cal_skip_eof = 1'b0;
+  while (sys_cycle < fills[fill_index].start_cycle + 30)
+    @(posedge clk_sys);
+  soft_reset_set(1'b0, 1'b1);
+  soft_reset_clear();
+  wait (cal_hold === 1'b0);
+  wait_until(last_reset_end + RESET_TAIL_NS);
+
+  // Fills 3 to 6 with their boundaries, and one more fill_sync that ends fill 6
+  cal_far_marker = 1'b1;
+  for (int fill = 3; fill < 3 + HANG_FILLS; fill++) begin
+    next_fill();
+    hang_hits(2000);
+    wait_ns(2000.0);
+  end
+  next_fill();
+
+  expected.delete();
+  if (queued)
+    hang_expect(expected, 1000);
+  expected.push_back(trailer_word(1, 3, 2, 0));
+  expected.push_back(trailer_word(2, 0, 0, 0));
+  for (int fill = 3; fill < 3 + HANG_FILLS; fill++) begin
+    hang_expect(expected, 2000);
+    expected.push_back(trailer_word(fill, 3, 2, 0));
+  end
+  expect_records({step, ", from fill 2's fill_sync on"}, first, expected, 10000.0);
+endtask
+
+// update_rejected and config_pending come from Capture-DR, so the read does not wait for the
+// snapshot. A value of -1 is not checked.
+task automatic expect_update_flags(input string step, input int rejected, input int pending);
+  scan_t flags;
+  ring_read(IR_STATUS_CORE, 0, 3, flags);
+  if (rejected >= 0 && flags[1] !== 1'(rejected))
+    fail($sformatf("%s: update_rejected is %b, expected %0d", step, flags[1], rejected));
+  if (pending >= 0 && flags[2] !== 1'(pending))
+    fail($sformatf("%s: config_pending is %b, expected %0d", step, flags[2], pending));
+endtask
+
+// The end-of-fill word that cal_skip_eof held back at the last fill_sync
+task automatic late_end_of_fill();
+  cal_push({8'(fills[fill_index - 1].chip_number), 14'h0, 16'h0, 10'h3FD});
+endtask
+
+// One configuration per fill across a sys reset. An update of cal_post to 300 is pending when
+// fill 2's apply-flagged marker stops in the matcher, and the end of the reset applies it at once.
+// The next update (cal_post 50) is written after fill 3's fill_sync, before fill 3's boundary ends
+// the old marker's wait. That marker must neither load it nor report it applied, so fill 3 keeps
+// cal_post 300 and the update stays pending until the matcher has finished fill 4's marker.
+task automatic matcher_sys_reset_update();
+  bench_config_t value;
+  bench_config_t across;
+  bench_config_t later;
+  bench_config_t refused;
+  logic [188:0] word;
+  logic [63:0] expected [$];
+  string step;
+  int first;
+  step = "matcher_after_sys_reset, update after the reset";
+  value = default_config();
+  value.min_size = 5'd1;
+  value.assoc_window = 12'd20;
+  value.straw_distance = 4'd0;
+  value.dead_timeout = 16'd0;
+  value.cal_timeout = 16'd0;
+  value.cal_post = 12'd200;
+  start_directed(value, 1'b1);
+  check_directed = 1'b0;
+  cal_far_marker = 1'b1;
+  first = record_log.size();
+  next_fill();
+  hang_hits(1000);
+  wait_ns(10000.0);
+  hang_expect(expected, 1000);
+  expect_records({step, ", fill 1"}, first, expected, 0.0);
+
+  // cal_post 300 pending at fill 2's fill_sync, then the reset while fill 2's marker waits
+  across = value;
+  across.cal_post = 12'd300;
+  write_config(across);
+  expect_update_flags({step, ", cal_post 300 written in fill 1"}, 0, 1);
+  first = record_log.size();
+  cal_skip_eof = 1'b1;
+  next_fill();
+  cal_skip_eof = 1'b0;
+  while (sys_cycle < fills[fill_index].start_cycle + 30)
+    @(posedge clk_sys);
+  soft_reset_set(1'b0, 1'b1);
+  soft_reset_clear();
+  wait (cal_hold === 1'b0);
+  wait_until(last_reset_end + RESET_TAIL_NS);
+  expect_update_flags({step, ", after the reset"}, 0, 0);
+
+  // cal_post 50 after fill 3's fill_sync, with fill 3's boundary held back until it is accepted
+  cal_skip_eof = 1'b1;
+  next_fill();
+  cal_skip_eof = 1'b0;
+  later = across;
+  later.cal_post = 12'd50;
+  write_config(later);
+  expect_update_flags({step, ", cal_post 50 written in fill 3"}, 0, 1);
+
+  // With cal_post 300 the window of the candidate ending at 2001 reaches 2301, so the cluster at
+  // 2101 matches it
+  late_end_of_fill();
+  cal_push(cluster_word(2101, 'h123, 5));
+  cal_push(CAL_FAR_MARKER);
+  hang_hits(2000);
+  expected.delete();
+  expected.push_back(trailer_word(1, 3, 2, 0));
+  expected.push_back(trailer_word(2, 0, 0, 0));
+  expected.push_back(candidate_word(1'b1, 2, 2001, 1, 'h123, 5));
+  expected.push_back(candidate_word(1'b0, 1, 2500, 0, 0, 0));
+  expect_records({step, ", fill 3"}, first, expected, 10000.0);
+
+  // Fill 4's marker waits for its boundary, so cal_post 50 is still pending and cal_post 10 refused
+  first = record_log.size();
+  cal_skip_eof = 1'b1;
+  next_fill();
+  cal_skip_eof = 1'b0;
+  wait_ns(2000.0);
+  expect_update_flags({step, ", fill 4's marker waiting"}, 0, 1);
+  refused = later;
+  refused.cal_post = 12'd10;
+  write_config(refused);
+  expect_update_flags({step, ", cal_post 10 written in fill 4"}, 1, 1);
+  read_config(word);
+  if (word !== config_word(later))
+    fail($sformatf("%s, fill 4: CONFIG reads back %h, expected the cal_post 50 word %h", step, word, config_word(later)));
+
+  // With cal_post 50 the cluster at 2101 is later than the first candidate's window [1961, 2051].
+  // The one at 2520 is inside the second's [2460, 2550], but not inside it with cal_post 10.
+  late_end_of_fill();
+  cal_push(cluster_word(2101, 'h124, 6));
+  cal_push(cluster_word(2520, 'h125, 7));
+  cal_push(CAL_FAR_MARKER);
+  hang_hits(2000);
+  wait_ns(2000.0);
+  expect_update_flags({step, ", fill 4's marker finished"}, -1, 0);
+  next_fill();
+  expected.delete();
+  expected.push_back(trailer_word(3, 3, 2, 0));
+  expected.push_back(candidate_word(1'b0, 2, 2001, 1, 0, 0));
+  expected.push_back(candidate_word(1'b1, 1, 2500, 0, 'h125, 7));
+  expected.push_back(trailer_word(4, 3, 2, 0));
+  expect_records({step, ", fills 4 and 5"}, first, expected, 10000.0);
+endtask
+
+task automatic test_matcher_after_sys_reset();
+  stop_on_error = 1'b0;
+  matcher_sys_reset(1'b0);
+  matcher_sys_reset(1'b1);
+  matcher_sys_reset_update();
+endtask
+
+// A typical read of a domain's status while that domain is held in reset. The held copy and
+// snapshot_done must read 0; update_rejected and config_pending come straight from Capture-DR.
+task automatic snapshot_read_in_reset(input bit core, input bit extra_trigger, output bit done);
+  scan_t seen;
+  logic [447:0] mask;
+  string register;
+  string step;
+  int length;
+  register = core ? "STATUS_CORE" : "STATUS_SYS";
+  length = core ? STATUS_CORE_BITS : STATUS_SYS_BITS;
+  step = extra_trigger ? "in reset after one more trigger" : "in reset";
+  soft_reset_set(core, !core);
+  if (extra_trigger)
+    write_control(core, !core, 1'b1, 1'b1);
+  wait_ns(3000.0);
+  ring_read(core ? IR_STATUS_CORE : IR_STATUS_SYS, 8, length, seen);
+  soft_reset_clear();
+  done = seen[0];
+  mask = '0;
+  for (int i = 0; i < length; i++)
+    mask[i] = !(core && (i == 1 || i == 2));
+  compare_status(register, step, seen[447:0], '0, mask, length);
+endtask
+
+// Triggers since rst_n in this order: two for each read and one for each extra trigger, so the
+// four reads meet the request toggle at both values
+task automatic test_snapshot_in_reset();
+  logic [447:0] sys;
+  logic [191:0] core;
+  bit [3:0] done;
+  stop_on_error = 1'b0;
+  start_directed(default_config(), 1'b0);
+  check_directed = 1'b0;
+  cal_far_marker = 1'b1;
+  repeat (3) begin
+    next_fill();
+    wait_ns(2000.0);
+  end
+  snapshot_read_in_reset(1'b0, 1'b0, done[0]);
+  snapshot_read_in_reset(1'b1, 1'b0, done[1]);
+  snapshot_read_in_reset(1'b0, 1'b1, done[2]);
+  snapshot_read_in_reset(1'b1, 1'b1, done[3]);
+  note($sformatf("snapshot_in_reset: snapshot_done %b, %b, %b and %b in the reads of STATUS_SYS, STATUS_CORE, then both after one more trigger",
+                 done[0], done[1], done[2], done[3]));
+
+  // Out of reset, the next trigger gives a finished copy, and the sys reset kept the fill number
+  wait_ns(2000.0);
+  read_status_sys(400, sys);
+  if (sys[399:392] != 8'd3)
+    fail($sformatf("snapshot_in_reset: STATUS_SYS fill_number is %0d after three fills and two sys resets", sys[399:392]));
+  read_status_core(8, core);
+endtask
diff -ruN a/tb/ths_tb_tests.svh b/tb/ths_tb_tests.svh
--- a/tb/ths_tb_tests.svh
+++ b/tb/ths_tb_tests.svh
@@ -252,6 +252,39 @@
   compare_records = 1'b0;
 endtask
 
+// The power window of fill_start, its full-rate frames: from the clk_sys edge after which the first
+// nibble of the first hit word is driven to the edge that samples the last nibble of the last one.
+// Line c of links.hex is driven in the cycle that starts at edge cycle0 + c.
+task automatic full_rate_figures();
+  logic [31:0] word;
+  int first;
+  int last;
+  real from_ns;
+  real to_ns;
+  first = -1;
+  last = -1;
+  for (int line = 0; line + 8 <= LINK_LINES && !links_mem[line][43]; line++)
+    for (int s = 0; s < 8; s++)
+      if (links_mem[line][1 + s]) begin
+        for (int n = 0; n < 8; n++)
+          word[31 - 4 * n -: 4] = links_mem[line + n][9 + 4 * s +: 4];
+        if (word[9:4] != 6'h3F) begin
+          if (first < 0)
+            first = line;
+          last = line + 8;
+        end
+      end
+  if (first < 0 || cycle0 < 0) begin
+    fail("fill_start: no hit word in links.hex, so the full-rate frames are not known");
+    return;
+  end
+  from_ns = SYS_PHASE + SYS_PERIOD * real'(cycle0 + longint'(first) - 1);
+  to_ns = SYS_PHASE + SYS_PERIOD * real'(cycle0 + longint'(last) - 1);
+  note($sformatf("fill_start: hit words from case line %0d to line %0d, %.3f ns to %.3f ns", first, last, from_ns, to_ns));
+  $display("FIGURE full_rate_from_ns %0d", longint'($floor(from_ns)));
+  $display("FIGURE full_rate_to_ns %0d", longint'($ceil(to_ns)));
+endtask
+
 // Ring rules on top of the config case
 
 task automatic read_flags(output logic [2:0] flags);
@@ -1866,7 +1899,7 @@
 
 task automatic test_limits();
   bench_config_t value;
-  start_watchdog(4000.0);
+  start_watchdog(5000.0);
   value = default_config();
   value.dead_timeout = 16'd0;
   start_directed(value, 1'b1);
