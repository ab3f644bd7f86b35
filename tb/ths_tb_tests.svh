// Runs

logic [191:0] config_mem [2];
logic [447:0] status_mem [4];
logic [31:0] run_mem [4];
logic [191:0] ring_mem [96];
logic [188:0] case_config = '0;
logic [15:0] case_control = '0;
localparam logic [47:0] UNREAD = {12{4'hA}};
localparam logic [447:0] UNREAD_STATUS = {112{4'hA}};

task automatic start_watchdog(input real limit_us);
  fork
    begin
      #(limit_us * 1000.0);
      fail($sformatf("watchdog: no verdict after %.0f us of simulated time", limit_us));
      finish_run();
    end
  join_none
endtask

task automatic expect_last_trailer();
  if (check_generated && trailers_expected.size() > 0)
    fail($sformatf("the trailer of bench fill %0d (number %0d) never arrived", trailers_expected[0], fills[trailers_expected[0]].chip_number));
endtask

// The binary exits with status 0 after $finish, so a failed run ends with $fatal instead
task automatic finish_run();
  expect_last_trailer();
  note($sformatf("%0d records (%0d candidates, %0d matched, %0d trailers), %0d clusters sent", records_received,
                 candidates_received, matched_received, trailers_received, cal_sent));
  if (check_generated)
    note($sformatf("%0d fills, %0d trailers and %0d matches compared exactly, worst latency %.0f ns", fills.size() - 1,
                   trailers_checked, matches_checked, latency_worst));
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end
  else begin
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $fatal(1, "run %s failed", test_name);
  end
endtask

// Pad reset, then the ring controller to Run-Test/Idle
task automatic chip_start();
  test_mode = 1'b0;
  ring_mode = 1'b1;
  pad_reset_assert();
  #(2000.0);
  pad_reset_release();
  ring_idle(2);
  ring_reset_tap();
endtask

// Case files

task automatic load_case(input string name);
  string folder;
  string root;
  if (!$value$plusargs("cases=%s", root))
    root = "tests/cases";
  folder = {root, "/", name, "/"};
  for (int i = 0; i < 2; i++)
    config_mem[i] = {4{UNREAD}};
  for (int i = 0; i < 4; i++)
    status_mem[i] = UNREAD_STATUS;
  for (int i = 0; i < 4; i++)
    run_mem[i] = UNREAD[31:0];
  for (int i = 0; i < LINK_LINES; i++)
    links_mem[i] = 44'h800_0000_0000;
  for (int i = 0; i < CLUSTER_LINES; i++)
    clusters_mem[i] = '1;
  for (int i = 0; i < RECORD_LINES; i++)
    records_mem[i] = {UNREAD, UNREAD[15:0]};
  $readmemh({folder, "config.hex"}, config_mem);
  $readmemh({folder, "links.hex"}, links_mem);
  $readmemh({folder, "clusters.hex"}, clusters_mem);
  $readmemh({folder, "records.hex"}, records_mem);
  $readmemh({folder, "status.hex"}, status_mem);
  $readmemh({folder, "run.hex"}, run_mem);
  for (int i = 0; i < 96; i++)
    ring_mem[i] = '1;
  begin
    int file;
    file = $fopen({folder, "ring.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "ring.hex"}, ring_mem);
    end
  end
  if (config_mem[1] == {4{UNREAD}})
    fail({folder, "config.hex is missing or short"});
  if (links_mem[0][43])
    fail({folder, "links.hex is missing or empty"});
  if (records_mem[0] == {UNREAD, UNREAD[15:0]})
    fail({folder, "records.hex is missing or empty"});
  if (status_mem[3] == UNREAD_STATUS)
    fail({folder, "status.hex is missing or short"});
  if (run_mem[2] == UNREAD[31:0])
    fail({folder, "run.hex is missing or short"});
  expected_count = -1;
  for (int i = 0; i < RECORD_LINES && expected_count < 0; i++)
    if (records_mem[i] == RECORD_END)
      expected_count = i;
  if (expected_count < 0)
    fail({folder, "records.hex has no end marker"});
  note($sformatf("case %s: %0d cycles, %0d records expected, ready seed %h, flags %h", name, run_mem[0], expected_count, run_mem[1][15:0], run_mem[2]));
endtask

typedef string message_list_t [$];

// One message for each field that differs under the mask
function automatic message_list_t field_mismatches(input string register_name, input string step, input logic [447:0] seen,
                                                   input logic [447:0] expected, input logic [447:0] mask, input int length);
  /*verilator no_inline_task*/
  message_list_t messages;
  int start;
  start = 0;
  for (int i = 1; i <= length; i++) begin
    string name;
    string next;
    name = register_field(register_name, start);
    next = i == length ? "" : register_field(register_name, i);
    if (next != name) begin
      logic [63:0] seen_field;
      logic [63:0] expected_field;
      logic [63:0] mask_field;
      seen_field = '0;
      expected_field = '0;
      mask_field = '0;
      for (int b = start; b < i; b++) begin
        seen_field[b - start] = seen[b];
        expected_field[b - start] = expected[b];
        mask_field[b - start] = mask[b];
      end
      if (((seen_field ^ expected_field) & mask_field) != 0)
        messages.push_back($sformatf("%s %s [%0d:%0d]%s: expected %0d, seen %0d (compared bits %h)", register_name, name, i - 1,
                                     start, step == "" ? "" : {" ", step}, expected_field & mask_field, seen_field & mask_field,
                                     mask_field));
      start = i;
    end
  end
  return messages;
endfunction

task automatic compare_status(input string register, input string step, input logic [447:0] seen, input logic [447:0] expected,
                              input logic [447:0] mask, input int length);
  message_list_t messages;
  messages = field_mismatches(register, step, seen, expected, mask, length);
  foreach (messages[i])
    fail(messages[i]);
endtask

// Status after the run: a fresh snapshot of each register, compared under the case's mask
task automatic case_status();
  logic [191:0] core;
  logic [447:0] sys;
  read_status_core(STATUS_CORE_BITS, core);
  read_status_sys(STATUS_SYS_BITS, sys);
  compare_status("STATUS_CORE", "", 448'(core), status_mem[0], status_mem[1], STATUS_CORE_BITS);
  compare_status("STATUS_SYS", "", sys, status_mem[2], status_mem[3], STATUS_SYS_BITS);
endtask

// Buffers filled while sorting is off, then two quick snapshots while they drain
task automatic saturate_figure();
  scan_t first;
  scan_t second;
  real first_time;
  real second_time;
  longint hits;
  longint cycles;
  real expected_cycles;
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  write_control(1'b0, 1'b0, 1'b1, 1'b1);
  ring_ir_scan(IR_STATUS_CORE);
  first_time = ring_update_time;
  ring_idle(8);
  ring_dr_scan(72, '0, first);
  second_time = ring_update_time;
  ring_idle(8);
  ring_dr_scan(72, '0, second);
  if (first[0] !== 1'b1 || second[0] !== 1'b1)
    fail($sformatf("saturate: snapshot_done is %b in the first and %b in the second snapshot", first[0], second[0]));
  hits = longint'(second[39:8]) - longint'(first[39:8]);
  cycles = longint'(second[71:40]) - longint'(first[71:40]);
  expected_cycles = (second_time - first_time) / core_period;
  note($sformatf("saturate: merged_hits %0d -> %0d, core_cycles %0d -> %0d, %.0f cycles between the triggers",
                 first[39:8], second[39:8], first[71:40], second[71:40], expected_cycles));
  if (cycles <= 0) begin
    fail("saturate: core_cycles did not advance between the snapshots");
    return;
  end
  if (real'(cycles) < 0.98 * expected_cycles - 8.0 || real'(cycles) > 1.02 * expected_cycles + 8.0)
    fail($sformatf("saturate: core_cycles advanced %0d between snapshots %.0f ns apart", cycles, second_time - first_time));
  $display("FIGURE hits_per_cycle %.4f", real'(hits) / real'(cycles));
endtask

// The watchdog allows for what a run does after its case
task automatic run_case(input string name, input real after_us = 0.0);
  load_case(name);
  start_watchdog(real'(run_mem[0]) * SYS_PERIOD / 1000.0 + 1000.0 + after_us);
  links_init();
  chip_start();
  case_config = config_mem[0][188:0];
  case_control = config_mem[1][15:0];
  write_config_word(case_config);
  active_config = config_fields(case_config);
  write_control_word(case_control);
  wait_sys(64);
  if (run_mem[1][15:0] != 16'h0) begin
    ready_mode = READY_LFSR;
    ready_lfsr = run_mem[1][15:0];
  end
  compare_records = 1'b1;
  link_mode = 1;
  case_armed = 1'b1;

  // Ring writes of the case and the saturate snapshots, in cycle order
  for (int row = 0; row + 2 < 96 && ring_mem[row][31:0] != 32'hFFFFFFFF; row += 3) begin
    if (run_mem[2][0] && run_mem[3] <= ring_mem[row][31:0]) begin
      while (case_cycle() < longint'(run_mem[3]))
        @(posedge clk_sys);
      saturate_figure();
      run_mem[2][0] = 1'b0;
    end
    while (case_cycle() < longint'(ring_mem[row][31:0]))
      @(posedge clk_sys);
    note($sformatf("case ring write of IR %h at cycle %0d", ring_mem[row + 1][3:0], case_cycle()));
    if (ring_mem[row + 1][3:0] == IR_CONFIG) begin
      case_config = ring_mem[row + 2][188:0];
      write_config_word(case_config);
    end
    else if (ring_mem[row + 1][3:0] == IR_CONTROL) begin
      case_control = ring_mem[row + 2][15:0];
      write_control_word(case_control);
    end
    else
      fail($sformatf("ring.hex names IR %h, which the bench cannot write", ring_mem[row + 1][7:0]));
  end
  if (run_mem[2][0]) begin
    while (case_cycle() < longint'(run_mem[3]))
      @(posedge clk_sys);
    saturate_figure();
  end
  while (case_cycle() < longint'(run_mem[0]))
    @(posedge clk_sys);
  case_status();
  if (expected_next < expected_count)
    fail($sformatf("%0d of %0d expected DAQ records arrived; the next expected is %s", expected_next, expected_count,
                   record_text(records_mem[expected_next])));
  compare_records = 1'b0;
endtask

// Ring rules on top of the config case

task automatic read_flags(output logic [2:0] flags);
  logic [191:0] status;
  read_status_core(8, status);
  flags = status[2:0];
endtask

task automatic expect_config(input string step, input logic [188:0] word);
  logic [188:0] seen;
  read_config(seen);
  if (seen !== word)
    fail($sformatf("config %s: CONFIG reads back %h, expected %h", step, seen, word));
endtask

task automatic expect_refused(input string step);
  logic [2:0] flags;
  read_flags(flags);
  if (flags[1] !== 1'b1)
    fail($sformatf("config %s: update_rejected is 0", step));
endtask

task automatic expect_pending(input string step, input bit pending);
  logic [2:0] flags;
  read_flags(flags);
  if (flags[2] !== pending)
    fail($sformatf("config %s: config_pending is %b, expected %b", step, flags[2], pending));
endtask

task automatic check_bypass(input string step);
  scan_t seen;
  scan_t pattern;
  pattern = scan_t'(9'b1_0110_1001);
  ring_dr_scan(9, pattern, seen);
  if (seen[0] !== 1'b0 || seen[8:1] !== pattern[7:0])
    fail($sformatf("config %s: after the ring reset the data register is not BYPASS (shifted %b, seen %b)", step, pattern[8:0], seen[8:0]));
endtask

// Part of a CONFIG scan, stopped in the named DR state, then five clocks with ring_mode high
task automatic ring_reset_from(input string state, input logic [188:0] word);
  int shifted;
  shifted = 150;
  ring_select(IR_CONFIG);
  ring_add(1'b1, 1'b0);
  if (state != "Select-DR") begin
    ring_add(1'b0, 1'b0);
    if (state != "Capture-DR") begin
      ring_add(1'b0, 1'b0);
      for (int i = 0; i < shifted; i++)
        ring_add(state != "Shift-DR" && i == shifted - 1, word[i]);
      if (state == "Pause-DR" || state == "Exit2-DR" || state == "Shift-DR after Pause-DR") begin
        ring_add(1'b0, 1'b0);
        ring_add(1'b0, 1'b0);
      end
      if (state == "Exit2-DR")
        ring_add(1'b1, 1'b0);
      if (state == "Shift-DR after Pause-DR") begin
        ring_add(1'b1, 1'b0);
        ring_add(1'b0, 1'b0);
        for (int i = shifted; i < shifted + 30; i++)
          ring_add(1'b0, word[i]);
      end
      if (state == "Update-DR")
        ring_add(1'b1, 1'b0);
    end
  end
  ring_add_reset();
  ring_run();
endtask

task automatic test_config();
  logic [188:0] base;
  logic [188:0] word_a;
  logic [188:0] word_b;
  logic [188:0] word_c;
  logic [188:0] bad;
  logic [15:0] control;
  scan_t seen;
  bench_config_t fields;
  string states [8] = '{"Select-DR", "Capture-DR", "Shift-DR", "Exit1-DR", "Pause-DR", "Exit2-DR", "Shift-DR after Pause-DR", "Update-DR"};

  run_case("config", 500.0);
  base = case_config;
  fields = config_fields(base);
  fields.cal_post = fields.cal_post + 12'd1;
  word_a = config_word(fields);
  fields.cal_pre = fields.cal_pre + 12'd1;
  word_b = config_word(fields);
  fields.min_size = fields.min_size + 5'd1;
  word_c = config_word(fields);

  // Readback of what the case wrote; records after this point are only checked for form
  expect_config("readback", base);
  read_control(control);
  if (control[7:0] !== (case_control[7:0] & 8'hF7))
    fail($sformatf("config readback: CONTROL reads %h, expected %h", control[7:0], case_control[7:0] & 8'hF7));

  // A fill runs from here on, so an accepted update waits for the next fill_sync
  link_mode = 2;
  next_fill();
  wait_ns(2000.0);

  // CRC wrong
  bad = word_a;
  bad[185] = ~bad[185];
  write_config_word(bad);
  expect_refused("CRC wrong");
  expect_config("CRC wrong", base);
  write_control_word(control_word(1'b0, 1'b0, 1'b0, 1'b0) ^ 16'h0100);
  expect_refused("CONTROL CRC wrong");
  read_control(control);
  if (control[2] !== 1'b1)
    fail("config CONTROL CRC wrong: sort_run was cleared by a refused update");

  // Short shift
  ring_select(IR_CONFIG);
  ring_dr_scan(CONFIG_BITS - 1, scan_t'(word_a), seen);
  expect_refused("short shift");
  expect_config("short shift", base);
  expect_pending("short shift", 1'b0);

  // Long shift of two lengths, as through a second chip in a chain: the last L bits load
  ring_select(IR_CONFIG);
  ring_dr_scan(2 * CONFIG_BITS, {scan_t'(word_a), 189'(word_c)} , seen);
  expect_pending("long shift", 1'b1);
  expect_config("long shift", word_a);

  // Refused while pending
  write_config_word(word_b);
  expect_refused("update while pending");
  expect_config("update while pending", word_a);
  next_fill();
  wait_ns(2000.0);
  expect_pending("after fill_sync", 1'b0);

  // One bit more than the length
  ring_select(IR_CONFIG);
  ring_dr_scan(CONFIG_BITS + 1, {scan_t'(word_b), 1'b1}, seen);
  expect_pending("L+1 shift", 1'b1);
  expect_config("L+1 shift", word_b);
  next_fill();
  wait_ns(2000.0);
  expect_pending("L+1 shift applied", 1'b0);

  // Ring reset from every DR state leaves the configuration alone
  foreach (states[i]) begin
    ring_reset_from(states[i], word_c);
    check_bypass(states[i]);
    expect_pending({"ring reset from ", states[i]}, 1'b0);
  end
  expect_config("after the ring resets", word_b);
  read_control(control);
  if (control[2:0] !== 3'b100)
    fail($sformatf("config ring resets: CONTROL reads %h", control[7:0]));
  snapshot_done_early(IR_STATUS_CORE);
  snapshot_done_early(IR_STATUS_SYS);
  config_in_fills();
endtask

// Capture-DR two clk_ring cycles after Update-IR comes before the acknowledge can have come
// back through its synchronizers, so snapshot_done must read 0 there
task automatic snapshot_done_early(input logic [3:0] ir);
  scan_t seen;
  ring_add(1'b1, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < 4; i++)
    ring_add(i == 3, ir[i]);
  ring_add(1'b1, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_run();
  ring_ir = ir;
  if (ring_step_seen[12] !== 1'b0)
    fail($sformatf("config: snapshot_done is 1 in a capture two clk_ring cycles after the trigger of %s",
                   ir == IR_STATUS_CORE ? "STATUS_CORE" : "STATUS_SYS"));
  ring_idle(8);
  read_status(ir, 8, seen);
endtask

// Updates against fills and resets, seen in the records of directed tracks
task automatic config_in_fills();
  bench_config_t stricter;
  bench_config_t relaxed;
  bench_config_t shifted;
  bench_config_t refused;
  int block;
  links_init();
  link_mode = 4;
  ready_mode = READY_ALWAYS;
  cal_far_marker = 1'b1;
  directed_markers = 1'b1;
  check_directed = 1'b1;
  directed_step = "config in fills";
  block = 4000;
  stricter = default_config();
  stricter.min_size = 5'd6;
  relaxed = stricter;
  relaxed.min_size = 5'd3;
  write_config(stricter);
  next_fill();
  active_config = stricter;
  wait_ns(2000.0);
  expect_pending("min_size 6 at the fill_sync", 1'b0);

  // A core reset leaves the configuration alone, and the core runs on with it
  soft_reset_set(1'b1, 1'b0);
  soft_reset_clear();
  wait_ns(2000.0);
  expect_pending("no update across a core reset", 1'b0);
  next_fill();
  min_size_tracks(block, 1'b0, "min_size 6 after a core reset");

  // After a sys reset no fill runs until the next fill_sync. An update accepted in the fill
  // after it waits for the next fill marker in the core too.
  soft_reset_set(1'b0, 1'b1);
  soft_reset_clear();
  wait_ns(2000.0);
  next_fill();
  write_config(relaxed);
  expect_pending("min_size 3 in a running fill", 1'b1);
  min_size_tracks(block, 1'b0, "min_size 3 pending");

  // The core has applied it only when the matcher has finished the apply-flagged marker, which
  // waits here for a late boundary
  cal_skip_eof = 1'b1;
  next_fill();
  cal_skip_eof = 1'b0;
  wait_ns(1000.0);
  expect_pending("min_size 3 while the matcher waits for the boundary", 1'b1);
  cal_push({8'h00, 14'h0, 16'h0, 10'h3FD});
  cal_push(CAL_FAR_MARKER);
  wait_ns(2000.0);
  expect_pending("min_size 3 after the boundary", 1'b0);
  active_config = relaxed;
  min_size_tracks(block, 1'b1, "min_size 3 applied");

  // New offsets for every stream: none in the fill that is running, all from the next one
  shifted = relaxed;
  for (int s = 0; s < 8; s++)
    shifted.offset[s] = 12'd500;
  write_config(shifted);
  offset_track(block + 2000, 0, "offsets pending");
  next_fill();
  active_config = shifted;
  offset_track(block, 500, "offsets applied");

  // Not applied in both domains until the sys domain applies it at the next fill_sync, so it
  // stays pending across a core reset and a second update is refused
  write_config(stricter);
  soft_reset_set(1'b1, 1'b0);
  soft_reset_clear();
  wait_ns(2000.0);
  expect_pending("update across a core reset", 1'b1);
  refused = stricter;
  refused.cal_post = refused.cal_post + 12'd1;
  write_config(refused);
  expect_refused("second update across a core reset");
  next_fill();
  wait_ns(2000.0);
  expect_pending("update across a core reset, after the fill_sync", 1'b0);
  expect_config("update across a core reset", config_word(stricter));
  active_config = stricter;
endtask

// A track of eight hits, one on each link
task automatic offset_track(input int block, input int offset, input string step);
  directed_step = {"config ", step};
  directed_time = block - 100;
  send_track(block, 500, 8);
  directed_expected.push_back(candidate_word(1'b0, 8, block + 70 + offset, 70, 0, 0));
  wait_scripts();
  directed_time = block + 1000;
  wait_directed(10000.0);
endtask

// A track of four hits, kept or discarded, then one of six, always kept
task automatic min_size_tracks(input int block, input bit four_kept, input string step);
  logic [191:0] earlier;
  logic [191:0] later;
  directed_step = {"config ", step};
  read_status_core(112, earlier);
  directed_time = block - 100;
  send_track(block, 300, 4);
  send_track(block + 200, 400, 6);
  if (four_kept)
    directed_expected.push_back(candidate_word(1'b0, 4, block + 30, 30, 0, 0));
  directed_expected.push_back(candidate_word(1'b0, 6, block + 250, 50, 0, 0));
  wait_scripts();
  directed_time = block + 1000;
  wait_directed(10000.0);
  read_status_core(112, later);
  if (later[111:96] != earlier[111:96] + (four_kept ? 16'd0 : 16'd1))
    fail($sformatf("%s: discarded went from %0d to %0d", directed_step, earlier[111:96], later[111:96]));
endtask

// The four-hit and six-hit tracks of min_size_tracks, judged from the records alone, so that a
// fill with the wrong min_size fails once
task automatic min_size_applied(input int block, input string fill, input int expected);
  logic [63:0] four;
  logic [63:0] six;
  bit four_kept;
  bit six_kept;
  string four_outcome;
  string six_outcome;
  int first;
  real deadline;
  four = candidate_word(1'b0, 4, block + 30, 30, 0, 0);
  six = candidate_word(1'b0, 6, block + 250, 50, 0, 0);
  first = record_log.size();
  directed_time = block - 100;
  send_track(block, 300, 4);
  send_track(block + 200, 400, 6);
  wait_scripts();
  directed_time = block + 1000;

  // The six-hit track is kept at either size and closes last
  four_kept = 1'b0;
  six_kept = 1'b0;
  deadline = $realtime + 10000.0;
  while (!six_kept && $realtime < deadline) begin
    @(posedge clk_sys);
    for (int i = first; i < record_log.size(); i++) begin
      four_kept |= record_log[i] === four;
      six_kept |= record_log[i] === six;
    end
  end
  four_outcome = four_kept ? "kept" : "discarded";
  six_outcome = six_kept ? "kept" : "not received";
  if (six_kept && four_kept == (expected <= 4))
    note($sformatf("config_after_core_reset: %s ran with min_size %0d", fill, expected));
  else
    fail($sformatf("%s must run with min_size %0d, but its four-hit track was %s and its six-hit track %s", fill, expected,
                   four_outcome, six_outcome));
endtask

// An update pending across a core reset applies from fill 2, and one accepted after fill 2's rise
// from fill 3. The released RTL loads the later one at fill 2's marker already, so this run fails
// and is kept out of the bench runs.
task automatic test_config_after_core_reset();
  bench_config_t first;
  bench_config_t second;
  bench_config_t third;
  logic [188:0] word;
  int fill_three_size;
  string outcome;
  stop_on_error = 1'b0;
  first = default_config();
  first.min_size = 5'd6;
  start_directed(first, 1'b1);
  check_directed = 1'b0;
  cal_far_marker = 1'b1;
  next_fill();
  wait_ns(2000.0);

  // min_size 3 pending across a core reset, then fill 2 starts with sorting stopped
  second = first;
  second.min_size = 5'd3;
  write_config(second);
  soft_reset_set(1'b1, 1'b0);
  soft_reset_clear();
  wait_ns(2000.0);
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  next_fill();
  wait_ns(2000.0);

  // min_size 6 after fill 2's rise applies from fill 3, if it is accepted at all
  third = second;
  third.min_size = 5'd6;
  write_config(third);
  read_config(word);
  fill_three_size = word === config_word(third) ? 6 : 3;
  outcome = fill_three_size == 6 ? "accepted" : "refused";
  note($sformatf("config_after_core_reset: min_size %0d written after fill 2's fill_sync, %s", third.min_size, outcome));
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  min_size_applied(4000, "fill 2", 3);

  next_fill();
  wait_ns(2000.0);
  min_size_applied(4000, "fill 3", fill_three_size);
endtask

// Generated traffic

task automatic start_generated(input bench_config_t value, input bit write, input bit early);
  links_init();
  check_generated = 1'b1;
  link_mode = 2;
  ready_mode = READY_MOSTLY;
  ready_lfsr = 16'hACE1;
  chip_start();
  active_config = default_config();
  if (write) begin
    write_config(value);
    active_config = value;
  end
  traffic_on = early;
  cal_traffic_on = early;
  wait_ns(1000.0);
  next_fill();
  traffic_on = 1'b1;
  cal_traffic_on = 1'b1;
endtask

// The last fill ends, and its trailer must arrive
task automatic end_generated();
  next_fill();
  for (int i = 0; i < 100 && trailers_expected.size() > 0; i++)
    wait_ns(1000.0);
endtask

// fill_sync from the next clk_sys cycle on, without the pause of the links
task automatic fill_sync_now();
  fill_sync_request = 4;
endtask

task automatic expect_no_merged_hits(input string step);
  logic [191:0] status;
  read_status_core(72, status);
  if (merged_hits_of(status) != 0)
    fail($sformatf("%s: merged_hits is %0d before the first fill_sync after the reset", step, merged_hits_of(status)));
endtask

task automatic test_reset_core();
  int words [8];
  logic [191:0] status;
  logic [447:0] sys;
  real cleared;
  start_watchdog(800.0);
  start_generated(default_config(), 1'b0, 1'b1);
  wait_ns(12000.0);

  // Minimum length mid-traffic: the two CONTROL updates are one scan apart (20 clk_ring cycles)
  soft_reset_set(1'b1, 1'b0);
  soft_reset_clear();
  cleared = ring_update_time;

  // First-cycle accesses: ring at once, DAQ ready, links and calorimeter keep going
  ready_mode = READY_ALWAYS;
  read_status_core(72, status);
  if (merged_hits_of(status) != 0)
    fail($sformatf("reset_core: merged_hits is %0d right after the core reset", merged_hits_of(status)));
  if (real'(core_cycles_of(status)) > ($realtime - soft_set_time) / core_period)
    fail($sformatf("reset_core: core_cycles %0d is more than the time since the reset allows", core_cycles_of(status)));
  if (real'(core_cycles_of(status)) < (status_trigger_time - cleared - 2000.0) / core_period)
    fail($sformatf("reset_core: core_cycles %0d did not count from the end of the reset", core_cycles_of(status)));
  ready_mode = READY_MOSTLY;
  wait_until(cleared + 2000.0);
  words = link_words;
  wait_ns(3000.0);
  expect_no_merged_hits("reset_core");
  for (int s = 0; s < 8; s++)
    words[s] = link_words[s] - words[s];
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++)
    if (int'(dead_drops_of(sys, s)) < (words[s] > 255 ? 255 : words[s]))
      fail($sformatf("reset_core: stream %0d dead_drops is %0d, but %0d words came after the reset", s, dead_drops_of(sys, s), words[s]));

  // A clean fill, then a long reset while records wait on the sys side of the DAQ port
  next_fill();
  wait_ns(15000.0);
  next_fill();
  wait_ns(6000.0);
  ready_mode = READY_LOW;
  wait_ns(4000.0);
  soft_reset_set(1'b1, 1'b0);
  wait_ns(3000.0);
  soft_reset_clear();
  ready_mode = READY_MOSTLY;
  wait_ns(3000.0);
  next_fill();
  wait_ns(15000.0);

  // Minimum length again, fill_sync in the first clk_sys cycle after the clearing update
  soft_reset_set(1'b1, 1'b0);
  soft_reset_clear();
  fill_sync_now();
  wait_ns(8000.0);
  next_fill();
  wait_ns(15000.0);
  end_generated();
endtask

// The chip's own number is read, because the resets before may leave the bench unsure of it
task automatic reset_sys_fill_number();
  logic [447:0] sys;
  logic [191:0] core;
  logic [7:0] number;
  logic [7:0] mismatches;
  int first_trailer;
  next_fill();
  wait_ns(8000.0);
  read_status_sys(400, sys);
  number = sys[399:392];
  read_status_core(88, core);
  mismatches = core[87:80];
  if (core[79:72] != number)
    fail($sformatf("reset_sys: STATUS_CORE fill_number is %0d in fill %0d", core[79:72], number));

  // Fill number kept through the reset
  soft_reset_set(1'b0, 1'b1);
  soft_reset_clear();
  first_trailer = trailer_log.size();
  read_status_sys(400, sys);
  if (sys[399:392] != number)
    fail($sformatf("reset_sys: STATUS_SYS fill_number went from %0d to %0d with a sys reset alone", number, sys[399:392]));

  // First fill after the reset takes the next number, in both domains
  wait_until(last_reset_end + RESET_TAIL_NS);
  next_fill();
  wait_ns(6000.0);
  read_status_sys(400, sys);
  read_status_core(88, core);
  if (sys[399:392] != number + 8'd1 || core[79:72] != number + 8'd1)
    fail($sformatf("reset_sys: fill %0d, a sys reset, then fill_sync: STATUS_SYS fill_number %0d and STATUS_CORE fill_number %0d",
                   number, sys[399:392], core[79:72]));
  if (core[87:80] != mismatches)
    fail($sformatf("reset_sys: fill_mismatches went from %0d to %0d over a sys reset", mismatches, core[87:80]));

  // Trailers after the reset close fill N, then fill N + 1
  next_fill();
  for (int i = 0; i < 20 && trailer_log.size() < first_trailer + 2; i++)
    wait_ns(1000.0);
  if (trailer_log.size() != first_trailer + 2)
    fail($sformatf("reset_sys: %0d trailers after the sys reset and two fill_sync pulses", trailer_log.size() - first_trailer));
  else if (trailer_log[first_trailer][61:54] != number || trailer_log[first_trailer + 1][61:54] != number + 8'd1)
    fail($sformatf("reset_sys: the trailers after the sys reset carry fills %0d and %0d, expected %0d and %0d",
                   trailer_log[first_trailer][61:54], trailer_log[first_trailer + 1][61:54], number, number + 8'd1));
endtask

task automatic test_reset_sys();
  bit [3:0] cal_seen;
  bit [5:0] daq_seen;
  logic [447:0] sys;
  int attempts;
  start_watchdog(1500.0);
  cal_back_to_back = 1'b1;
  start_generated(default_config(), 1'b0, 1'b1);
  wait_ns(8000.0);

  // Sys reset at every beat position of both ports. The DAQ side is placed exactly: after a backlog
  // has built up, the receiver takes beats up to the wanted position and then holds daq_ready low.
  // The calorimeter sends clusters back to back, so its position follows from the reset's timing.
  cal_seen = '0;
  daq_seen = '0;
  attempts = 0;
  while ((cal_seen != 4'hF || daq_seen != 6'h3F) && attempts < 40) begin
    ready_mode = READY_LOW;
    next_fill();
    wait_ns(4000.0);
    ready_hold_at = attempts % 6;
    ready_mode = READY_HOLD;
    wait_sys($urandom_range(11));
    ring_idle($urandom_range(6));
    cal_reset_beat = -1;
    daq_reset_beat = -1;
    soft_reset_set(1'b0, 1'b1);
    soft_reset_clear();
    if (cal_reset_beat >= 0)
      cal_seen[cal_reset_beat] = 1'b1;
    if (daq_reset_beat >= 0)
      daq_seen[daq_reset_beat] = 1'b1;
    if (trace)
      note($sformatf("reset_sys: reset %0d closed the calorimeter port at beat %0d and the DAQ port at beat %0d", attempts, cal_reset_beat, daq_reset_beat));
    attempts++;
    wait_ns(1000.0);
  end
  note($sformatf("reset_sys: %0d resets reached calorimeter beats %b and DAQ beats %b", attempts, cal_seen, daq_seen));
  if (cal_seen != 4'hF || daq_seen != 6'h3F)
    fail($sformatf("reset_sys: after %0d resets the calorimeter beat positions %b and DAQ beat positions %b were not all reached",
                   attempts, cal_seen, daq_seen));
  ready_mode = READY_MOSTLY;
  next_fill();
  wait_ns(10000.0);

  // Just after fill_sync: the pulse from 400 ns before to 200 ns after the Update-DR of the reset
  for (int offset = -400; offset <= 200; offset += 100) begin
    real update_at;
    next_fill();
    wait_ns(4000.0);
    ring_select(IR_CONTROL);
    ring_idle(1);
    update_at = $realtime + 20.0 * RING_PERIOD;
    fork
      begin
        wait_until(update_at + real'(offset));
        fill_sync_now();
      end
    join_none
    soft_reset_set(1'b0, 1'b1);
    soft_reset_clear();
    wait_ns(1000.0);
  end
  next_fill();
  wait_ns(10000.0);

  // First-cycle accesses after the reset ends
  soft_reset_set(1'b0, 1'b1);
  soft_reset_clear();
  fill_sync_now();
  wait_ns(8000.0);
  next_fill();
  wait_ns(10000.0);

  // Only rst_n clears the fill number, so a sys reset alone keeps N and the next fill is N + 1
  reset_sys_fill_number();

  // Calorimeter gap mid-cluster restarts it at beat 0
  cal_back_to_back = 1'b0;
  for (int beat = 1; beat < 4; beat++) begin
    cal_gap_at = beat;
    wait (cal_gap_at < 0);
    wait_ns(400.0);
  end
  wait_ns(5000.0);
  read_status_sys(STATUS_SYS_BITS, sys);
  if (sys[415:408] < 8'd3)
    fail($sformatf("reset_sys: cal_beat_errors is %0d after three clusters broken by a gap", sys[415:408]));
  end_generated();
endtask

task automatic test_reset_all();
  logic [188:0] word;
  logic [15:0] control;
  logic [191:0] status;
  logic [191:0] later;
  real trailer_delay;
  scan_t seen;
  start_watchdog(1500.0);
  links_init();
  check_generated = 1'b1;
  ready_mode = READY_MOSTLY;
  ready_lfsr = 16'h1D2B;

  // Random start: clocks and noise on every input with rst_n high, then the shortest reset
  rst_n = 1'b1;
  link_mode = 3;
  ring_mode = 1'b0;
  for (int i = 0; i < 30; i++) begin
    ring_mode = 1'($urandom_range(1));
    ring_in = 1'($urandom_range(1));
    wait_ns(RING_PERIOD);
  end
  wait_ns(real'($urandom_range(999)) / 10.0);
  link_mode = 2;
  pad_reset(1000.0);
  ring_idle(1);
  ring_reset_tap();
  read_config(word);
  if (word[180:0] !== config_word(default_config()) [180:0])
    fail($sformatf("reset_all: CONFIG reads %h after rst_n, expected the reset values %h", word[180:0], config_word(default_config()) [180:0]));
  read_control(control);
  if (control[7:0] !== 8'h04)
    fail($sformatf("reset_all: CONTROL reads %h after rst_n", control[7:0]));
  read_status_core(136, status);
  if (status[39:8] != 0 || status[135:72] != 0 || status[71:40] == 0)
    fail($sformatf("reset_all: STATUS_CORE after rst_n has merged_hits %0d, core_cycles %0d, fields [135:72] %h",
                   status[39:8], status[71:40], status[135:72]));

  // Traffic
  traffic_on = 1'b1;
  cal_traffic_on = 1'b1;
  next_fill();
  wait_ns(10000.0);

  // All resets together, at the minimum length
  soft_reset_set(1'b1, 1'b1);
  soft_reset_clear();
  wait_ns(2000.0);
  next_fill();
  wait_ns(8000.0);

  // Soft resets held, then rst_n, which clears them
  soft_reset_set(1'b1, 1'b1);
  pad_reset(1000.0);
  ring_idle(1);
  ring_reset_tap();
  read_control(control);
  if (control[7:0] !== 8'h04)
    fail($sformatf("reset_all: CONTROL reads %h after rst_n during soft resets", control[7:0]));
  next_fill();
  wait_ns(8000.0);

  // Ring controller reset mid-scan of a CONTROL value that would reset both domains; the first of the
  // five clocks still shifts, so 15 bits are in
  read_status_core(72, status);
  ring_select(IR_CONTROL);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < 14; i++)
    ring_add(1'b0, control_word(1'b1, 1'b1, 1'b0, 1'b0) [i]);
  ring_add_reset();
  ring_run();
  check_bypass("reset_all ring reset");
  wait_ns(3000.0);
  read_status_core(72, later);
  if (merged_hits_of(later) <= merged_hits_of(status) || core_cycles_of(later) <= core_cycles_of(status))
    fail($sformatf("reset_all: the ring reset stopped or reset the core (merged_hits %0d -> %0d, core_cycles %0d -> %0d)",
                   merged_hits_of(status), merged_hits_of(later), core_cycles_of(status), core_cycles_of(later)));
  read_control(control);
  if (control[7:0] !== 8'h04)
    fail($sformatf("reset_all: CONTROL reads %h after the ring reset", control[7:0]));

  // rst_n swept across the crossing of a stream-buffer word, in steps shorter than a clk_core cycle
  for (int step = 0; step < 24; step++) begin
    next_fill();
    wait_ns(1500.0);
    while (link_left[0] != 7)
      @(posedge clk_sys);
    wait_sys(8);
    wait_ns(real'(step) * 7.1);
    pad_reset(1000.0);
    if (step % 2 == 1)
      fill_sync_now();
    wait_ns(2000.0);
  end

  // rst_n swept across the crossing of the trailer record, found from a fill without reset
  next_fill();
  wait_ns(4000.0);
  trailer_delay = 0.0;
  begin
    int trailers_before;
    real pulse;
    trailers_before = trailers_received;
    next_fill();
    pulse = $realtime;
    wait (trailers_received > trailers_before);
    trailer_delay = rx_first_beat_time - pulse;
  end
  note($sformatf("reset_all: trailer's first beat %.0f ns after the fill_sync pulse ended", trailer_delay));
  for (int step = 0; step < 24; step++) begin
    real pulse;
    wait_ns(3000.0);
    next_fill();
    pulse = $realtime;
    wait_until(pulse + trailer_delay - 600.0 + 25.0 * real'(step));
    pad_reset(1000.0);
    wait_ns(2000.0);
    next_fill();
  end
  wait_ns(3000.0);
  next_fill();
  wait_ns(10000.0);
  end_generated();
endtask

// A word still under way on a link from the given one up
function automatic bit links_busy(input int first);
  for (int s = first; s < 8; s++)
    if (link_left[s] != 0)
      return 1'b1;
  return 1'b0;
endfunction

task automatic test_dead_link();
  bench_config_t value;
  logic [191:0] status;
  logic [191:0] silent;
  logic [447:0] sys;
  real stopped;
  real declared;
  int resumed_words [8];
  int timeouts;
  int matched_before;
  start_watchdog(1000.0);
  value = default_config();
  value.dead_timeout = 16'd300;
  start_generated(value, 1'b1, 1'b0);
  ready_mode = READY_ALWAYS;
  wait_ns(10000.0);

  // Every link pauses ten cycles short of dead_timeout from one frame start to the next, and all stay alive
  for (int s = 0; s < 8; s++)
    link_stopped[s] = 1'b1;
  while (links_busy(0))
    @(posedge clk_sys);
  wait_sys(int'(value.dead_timeout) - 8 - 10);
  for (int s = 0; s < 8; s++)
    link_stopped[s] = 1'b0;
  wait_ns(2000.0);
  read_status_core(144, status);
  if (status[143:136] !== 8'h00)
    fail($sformatf("dead_link: stream_dead is %b after the links paused for less than dead_timeout", status[143:136]));
  wait_ns(4000.0);

  // Links 1 to 7 stop mid-fill with frame and data low, link 0 goes on
  for (int s = 1; s < 8; s++)
    link_stopped[s] = 1'b1;
  while (links_busy(1))
    @(posedge clk_sys);
  stopped = $realtime;
  declared = stopped + real'(value.dead_timeout) * SYS_PERIOD;
  record_latency_limit = 8000.0;
  latency_from = declared + 15000.0;
  wait_until(declared + 4000.0);
  status = '0;
  read_status_core(144, status);
  if (status[143:136] !== 8'hFE)
    fail($sformatf("dead_link: stream_dead is %b after links 1 to 7 were quiet for dead_timeout", status[143:136]));

  // They come back while dead: their words are dropped and counted until the next fill. About
  // 37 words each, so every counter passes 32.
  for (int s = 0; s < 8; s++)
    resumed_words[s] = 0;
  for (int s = 1; s < 8; s++) begin
    link_dead_drop[s] = 1'b1;
    resumed_words[s] = link_words[s];
    link_stopped[s] = 1'b0;
  end
  wait_ns(12000.0);
  for (int s = 1; s < 8; s++)
    link_stopped[s] = 1'b1;
  while (links_busy(1))
    @(posedge clk_sys);
  for (int s = 1; s < 8; s++)
    resumed_words[s] = link_words[s] - resumed_words[s];
  wait_ns(1000.0);
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++)
    if (int'(dead_drops_of(sys, s)) != resumed_words[s])
      fail($sformatf("dead_link: stream %0d dead_drops is %0d, but it sent %0d words while dead", s, dead_drops_of(sys, s), resumed_words[s]));

  // Next fill: they rejoin
  for (int s = 1; s < 8; s++)
    link_stopped[s] = 1'b0;
  next_fill();
  link_forge[2] = 1'b1;
  wait_ns(6000.0);
  read_status_core(144, status);
  if (status[143:136] !== 8'h00)
    fail($sformatf("dead_link: stream_dead is %b after the fill marker", status[143:136]));
  timeouts = int'(status[135:128]);

  // Silent calorimeter: one timeout, then candidates go out unmatched at full rate
  wait_ns(4000.0);
  cal_stopped = 1'b1;
  fills[fill_index].silent = 1'b1;
  latency_from = $realtime + real'(value.cal_timeout) * core_period + 25000.0;
  record_latency_limit = 5000.0;
  wait_ns(real'(value.cal_timeout) * core_period + 35000.0);
  read_status_core(144, silent);
  if (silent[3] !== 1'b1)
    fail("dead_link: cal_silent is 0 while the calorimeter is quiet after a timeout");
  if (int'(silent[135:128]) != timeouts + 1)
    fail($sformatf("dead_link: cal_timeouts went from %0d to %0d during one silence", timeouts, silent[135:128]));
  matched_before = matched_received;
  cal_stopped = 1'b0;
  wait_ns(10000.0);
  read_status_core(144, status);
  if (status[3] !== 1'b0)
    fail("dead_link: cal_silent stays 1 after the calorimeter sent again");
  if (matched_received == matched_before)
    fail("dead_link: no matched record after the calorimeter sent again");
  next_fill();
  wait_ns(10000.0);
  end_generated();

  // Link counters over the whole run
  read_status_sys(STATUS_SYS_BITS, sys);
  for (int s = 0; s < 8; s++) begin
    logic [47:0] counters;
    counters = sys[8 + 48 * s +: 48];
    if (counters[7:0] != (s == 2 ? 8'd1 : 8'd0))
      fail($sformatf("dead_link: stream %0d ctrl_drops is %0d", s, counters[7:0]));
    if (counters[23:8] != 16'd0)
      fail($sformatf("dead_link: stream %0d late_drops %0d, overflow_drops %0d", s, counters[15:8], counters[23:16]));
    if (int'(counters[31:24]) != resumed_words[s])
      fail($sformatf("dead_link: stream %0d dead_drops is %0d at the end", s, counters[31:24]));
    if (counters[47:40] != 8'd0)
      fail($sformatf("dead_link: stream %0d frame_errors is %0d", s, counters[47:40]));
  end
  if (sys[447:432] != 16'd0)
    fail($sformatf("dead_link: record_drops is %0d", sys[447:432]));
  if (sys[415:408] != 8'd0 || sys[431:424] != 8'd0)
    fail($sformatf("dead_link: cal_beat_errors %0d, cal_eof_missing %0d", sys[415:408], sys[431:424]));
  status = '0;
  read_status_core(96, status);
  if (status[87:80] != 8'd0)
    fail($sformatf("dead_link: fill_mismatches is %0d", status[87:80]));
endtask

// Directed traffic

task automatic start_directed(input bench_config_t value, input bit write);
  links_init();
  check_generated = 1'b0;
  link_mode = 4;
  ready_mode = READY_ALWAYS;
  cal_skip_eof = 1'b0;
  cal_far_marker = 1'b0;
  chip_start();
  active_config = default_config();
  if (write) begin
    write_config(value);
    active_config = value;
  end
  directed_markers = 1'b1;
  check_directed = 1'b1;
endtask

// A track of adjacent straws, ten units apart, spread over the links
task automatic send_track(input int first_time, input int straw, input int length);
  for (int i = 0; i < length; i++)
    send_hit(i % 8, first_time + 10 * i, straw + i);
endtask

// The most recent matching entry wins wherever the window holds it. A period has eleven hits,
// prime to the window's 24 entries, so over 24 periods the matching entry takes every position,
// and at some of them the new hit is written past the wrap of the window.
task automatic window_positions();
  int block;
  directed_step = "window positions";
  cal_far_marker = 1'b1;
  next_fill();
  block = 1000;
  directed_time = block - 100;
  for (int period = 0; period < 24; period++) begin
    int straw;
    straw = 20 + 30 * period;
    send_hit(0, block, straw);
    for (int j = 1; j < 8; j++)
      send_hit(j, block + j, straw + 100 + 10 * j);
    send_hit(0, block + 8, straw);
    send_hit(1, block + 9, straw + 1);
    send_hit(2, block + 10, straw + 2);
    directed_expected.push_back(candidate_word(1'b0, 4, block + 10, 10, 0, 0));
    wait_scripts();
    directed_time = block + 300;
    block += 400;
    wait_sys(24);
  end
  wait_directed(20000.0);
endtask

// Window full and candidate queue full at once: every hit still leaves as its own candidate,
// exactly once and in time order, while the matcher holds the first one
localparam int WINDOW_ENTRIES = 24;

task automatic window_spill();
  bench_config_t value;
  logic [191:0] earlier;
  logic [191:0] later;
  int block;
  directed_step = "full window and queue";
  value = default_config();
  value.min_size = 5'd1;
  value.cal_timeout = 16'd0;
  write_config(value);
  cal_far_marker = 1'b0;
  next_fill();
  active_config = value;
  block = 20000;
  directed_time = block - 100;
  read_status_core(96, earlier);
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  for (int i = 0; i < 60; i++) begin
    send_hit(i % 8, block + i, 10 + 16 * i);
    directed_expected.push_back(candidate_word(1'b0, 1, block + i, 0, 0, 0));
  end
  wait_scripts();
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  wait_ns(4000.0);
  cal_push(CAL_FAR_MARKER);
  wait_ns(2000.0);
  directed_time = block + 1000;
  wait_directed(30000.0);
  read_status_core(96, later);
  if (int'(later[95:88]) - int'(earlier[95:88]) != 60 - WINDOW_ENTRIES)
    fail($sformatf("%s: displaced went from %0d to %0d for 60 hits in a window of %0d", directed_step, earlier[95:88],
                   later[95:88], WINDOW_ENTRIES));
endtask

// The first hit of a fill on straw 0x3EF opens a candidate of its own. With straw_distance 15 the
// straw range of the fill marker one stage ahead (straw 0x3FE) reaches 0x3EF, so the bypass
// against that stage must take hits only, or the hit joins the slot of the old fill's last hit.
task automatic window_first_hit();
  bench_config_t value;
  int number;
  directed_step = "first hit of a fill";
  value = default_config();
  value.straw_distance = 4'd15;
  value.min_size = 5'd1;
  write_config(value);
  cal_far_marker = 1'b1;
  next_fill();
  active_config = value;
  directed_time = 900;
  send_hit(1, 1000, 100);
  directed_expected.push_back(candidate_word(1'b0, 1, 1000, 0, 0, 0));
  wait_scripts();
  directed_time = 2000;
  wait_directed(10000.0);

  // Stream 0 at time 0 wins the tie against the other links' first markers
  number = fill_index;
  fork
    next_fill();
    begin
      wait (fill_index == number + 1);
      send_hit(0, 0, 10'h3EF);
    end
  join
  directed_expected.push_back(candidate_word(1'b0, 1, 0, 0, 0, 0));
  wait_scripts();
  directed_time = 300;
  wait_directed(10000.0);
endtask

task automatic test_window();
  run_case("window");
  start_directed(default_config(), 1'b0);
  window_positions();
  window_spill();
  window_first_hit();
endtask

// The wait timer starts when the buffer has no cluster left for the candidate, so the time
// spent freeing 250 early clusters does not count. Freeing takes at least one read per
// cluster, so the match below lands inside cal_timeout of the wait whatever the freeing rate.
task automatic matcher_wait_timer(input bench_config_t value);
  logic [191:0] status;
  int last;
  real raised;
  directed_step = "matcher wait timer";
  next_fill();
  last = 100000;
  for (int i = 0; i < 250; i++)
    cal_push(cluster_word(1000 + i, 1000 + i, 1));
  send_track(last - 20, 500, 3);
  directed_time = last;
  wait_cal_sent();
  wait_ns(1000.0);
  directed_expected.push_back(candidate_word(1'b1, 3, last, 20, 7777, 77));
  raised = $realtime;
  directed_time = last + 1000;
  wait_until(raised + real'(value.cal_timeout) * core_period + 1500.0);
  cal_push(cluster_word(last + 50, 7777, 77));
  wait_directed(20000.0);
  read_status_core(136, status);
  if (status[135:128] != 8'd0 || status[3] !== 1'b0)
    fail($sformatf("%s: cal_timeouts %0d, cal_silent %b", directed_step, status[135:128], status[3]));
endtask

// The boundary starts the new fill's calorimeter time: a new-fill candidate waits for its cluster
// although the old fill's calorimeter time lies far beyond its window
task automatic matcher_new_fill_time();
  int last;
  directed_step = "calorimeter time after the boundary";
  cal_push(cluster_word(22'h3FFF00, 0, 10'h3FF));
  wait_cal_sent();
  wait_ns(1000.0);
  next_fill();
  last = 2000;
  directed_time = last - 100;
  send_track(last - 20, 600, 3);
  wait_scripts();
  directed_expected.push_back(candidate_word(1'b1, 3, last, 20, 8888, 88));
  directed_time = last + 1000;
  wait_ns(3000.0);
  cal_push(cluster_word(last + 30, 8888, 88));
  wait_directed(20000.0);
endtask

// A full cluster buffer holds the calorimeter back and loses no cluster: of 300 clusters sent
// while no candidate is open, the second is still there for a candidate that needs it
task automatic matcher_full_buffer();
  int first;
  int last;
  directed_step = "full cluster buffer";
  next_fill();
  first = 10000;
  last = first + 44;
  directed_time = first - 100;
  for (int i = 0; i < 300; i++)
    cal_push(cluster_word(first + 4 * i, 3000 + i, 3));
  wait_ns(56000.0);
  send_track(last - 20, 700, 3);
  directed_expected.push_back(candidate_word(1'b1, 3, last, 20, 3001, 3));
  wait_scripts();
  directed_time = last + 1000;
  wait_directed(20000.0);
endtask

// The wait timer starts in the first cycle with no cluster left for the candidate, not when the
// candidate is loaded. Sorting is held while 250 early clusters fill the buffer, so freeing them
// (three cycles each, about 6 us) starts when sorting resumes. A timer running from the load would
// pass cal_timeout 600 (5 us) before the buffer is empty, and the matching cluster arrives about
// 2.5 us after it is.
task automatic matcher_timer_start(input bench_config_t value);
  int last;
  real resumed;
  directed_step = "matcher timer start";
  value.cal_timeout = 16'd600;
  write_config(value);
  next_fill();
  wait_ns(3000.0);
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  for (int i = 0; i < 250; i++)
    cal_push(cluster_word(1000 + i, 4000 + i, 4));
  wait_cal_sent();
  last = 200000;
  directed_time = last - 100;
  send_track(last - 20, 900, 3);
  wait_scripts();
  directed_time = last + 1000;
  wait_ns(2000.0);
  directed_time = last + 1001;
  wait_ns(2000.0);
  directed_expected.push_back(candidate_word(1'b1, 3, last, 20, 9999, 99));
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  resumed = ring_update_time;
  wait_until(resumed + 8700.0);
  cal_push(cluster_word(last + 30, 9999, 99));
  wait_directed(20000.0);
endtask

task automatic test_matcher();
  bench_config_t value;
  run_case("matcher");
  value = default_config();
  value.cal_timeout = 16'd1200;
  start_directed(value, 1'b1);
  matcher_wait_timer(value);
  matcher_new_fill_time();
  matcher_full_buffer();
  matcher_timer_start(value);
endtask

// Counters at saturation, buffers at their limit

function automatic logic [7:0] stream_counter_of(input logic [447:0] status, input int stream, input int counter);
  /*verilator no_inline_task*/
  return status[8 + 48 * stream + 8 * counter +: 8];
endfunction

// Input before the first fill_sync counts as dead; a snapshot keeps its word until captured
task automatic limits_dead_drops();
  logic [447:0] held;
  logic [447:0] sys;
  int words [8];
  scan_t seen;
  directed_step = "dead drops before the first fill";
  for (int i = 0; i < 270; i++) begin
    for (int s = 0; s < 8; s++)
      send_hit(s, 100 + 8 * i + s, 3 * i);
    cal_push(cluster_word(100 + i, i, 5));
  end
  while (link_words[0] < 100)
    @(posedge clk_sys);

  // The held word is loaded at the trigger, not at Capture-DR 4.8 us later
  ring_ir_scan(IR_STATUS_SYS);
  words = link_words;
  ring_idle(48);
  ring_dr_scan(8 + 48 * 8, '0, seen);
  held = seen[447:0];
  if (held[0] !== 1'b1)
    fail("limits: snapshot_done is 0 in STATUS_SYS");
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++) begin
    if (int'(dead_drops_of(held, s)) > words[s] + 1)
      fail($sformatf("limits: stream %0d dead_drops captured as %0d, but only %0d words had come at the snapshot", s,
                     dead_drops_of(held, s), words[s]));
    if (dead_drops_of(sys, s) <= dead_drops_of(held, s))
      fail($sformatf("limits: stream %0d dead_drops is %0d in two snapshots with traffic between them", s, dead_drops_of(sys, s)));
  end

  // 270 words each: the counters stop at 255, and so does the calorimeter's
  wait_scripts();
  wait_cal_sent();
  read_status_sys(STATUS_SYS_BITS, sys);
  for (int s = 0; s < 8; s++)
    if (dead_drops_of(sys, s) != 8'd255)
      fail($sformatf("limits: stream %0d dead_drops is %0d after 270 words before the first fill_sync", s, dead_drops_of(sys, s)));
  if (sys[423:416] != 8'd255)
    fail($sformatf("limits: cal_reset_drops is %0d after 270 clusters before the first fill_sync", sys[423:416]));
endtask

// 270 control words on every link in a running fill: ctrl_drops stops at 255
task automatic limits_link_control();
  logic [447:0] sys;
  directed_step = "link control words";
  for (int i = 0; i < 270; i++)
    for (int s = 0; s < 8; s++)
      link_script[s].push_back({22'(i), 10'h3F0 + 10'(s)});
  wait_scripts();
  wait_sys(16);
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++)
    if (stream_counter_of(sys, s, 0) != 8'd255)
      fail($sformatf("limits: stream %0d ctrl_drops is %0d after 270 control words", s, stream_counter_of(sys, s, 0)));
endtask

// Sorting stopped: every buffer fills, all eight keep the same number of words, and the fill
// marker still finds the entry kept for it
task automatic limits_full_buffers(input bench_config_t value);
  logic [447:0] sys;
  logic [191:0] core;
  bench_config_t shifted;
  int accepted;
  directed_step = "full stream buffers";
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  directed_markers = 1'b0;
  next_fill();
  for (int i = 0; i < 300; i++)
    for (int s = 0; s < 8; s++)
      send_hit(s, 1000 + 8 * i + s, 3 * i);
  wait_scripts();
  wait_sys(16);
  read_status_sys(8 + 48 * 8, sys);
  accepted = 300 - int'(stream_counter_of(sys, 0, 2));
  for (int s = 1; s < 8; s++)
    if (stream_counter_of(sys, s, 2) != stream_counter_of(sys, 0, 2))
      fail($sformatf("limits: stream %0d overflow_drops is %0d, stream 0 has %0d after the same 300 words", s,
                     stream_counter_of(sys, s, 2), stream_counter_of(sys, 0, 2)));
  if (accepted < 254 || accepted == 300)
    fail($sformatf("limits: a full stream buffer took %0d of 300 words", accepted));
  read_status_core(72, core);
  if (merged_hits_of(core) != 0)
    fail($sformatf("limits: merged_hits is %0d while sorting is stopped", merged_hits_of(core)));

  // The next fill marker goes into the kept entry and the one after it waits for room. An update
  // accepted then applies from the fill that the one further fill_sync starts.
  next_fill();
  next_fill();
  shifted = value;
  for (int s = 0; s < 8; s++)
    shifted.offset[s] = 12'd500;
  write_config(shifted);
  next_fill();

  // Everything drains, and the markers leave in fill order
  directed_markers = 1'b1;
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  wait_ns(30000.0);
  read_status_core(88, core);
  if (merged_hits_of(core) != 32'(8 * accepted))
    fail($sformatf("limits: merged_hits is %0d after the buffers held %0d words each", merged_hits_of(core), accepted));
  if (core[79:72] != 8'd4 || core[87:80] != 8'd0)
    fail($sformatf("limits: the merge shows fill %0d with %0d mismatches after four fill markers", core[79:72], core[87:80]));

  // Fill 4 runs with the new offset on every stream
  directed_step = "offsets from a fill started while markers waited";
  wait_daq_quiet(3000.0);
  check_directed = 1'b1;
  directed_time = 900;
  send_track(1000, 500, 8);
  directed_expected.push_back(candidate_word(1'b0, 8, 1570, 70, 0, 0));
  wait_scripts();
  directed_time = 3000;
  wait_directed(10000.0);
  check_directed = 1'b0;
endtask

// Links at full rate across fill_sync: the word that starts two cycles before the rise stays in
// the old fill, the next starts six cycles after it in the new fill, and none is late although
// the new fill's times are lower
task automatic limits_back_to_back();
  logic [447:0] earlier;
  logic [447:0] later;
  logic [191:0] core_earlier;
  logic [191:0] core_later;
  directed_step = "back to back across fill_sync";
  read_status_sys(8 + 48 * 8, earlier);
  read_status_core(40, core_earlier);
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);
  for (int i = 0; i < 20; i++)
    for (int s = 0; s < 8; s++)
      send_hit(s, 200000 + 8 * i + s, 40 * s + i);
  for (int i = 0; i < 20; i++)
    for (int s = 0; s < 8; s++)
      send_hit(s, 1000 + 8 * i + s, 40 * s + 20 + i);
  while (link_script[0].size() != 20 || link_left[0] != 6)
    @(posedge clk_sys);
  fill_sync_request = 4;
  wait_scripts();
  directed_time = 2000;
  directed_markers = 1'b1;
  wait_ns(3000.0);
  read_status_sys(8 + 48 * 8, later);
  read_status_core(40, core_later);
  for (int s = 0; s < 8; s++)
    if (stream_counter_of(later, s, 1) != stream_counter_of(earlier, s, 1) || stream_counter_of(later, s, 5) != stream_counter_of(earlier, s, 5))
      fail($sformatf("limits: stream %0d late_drops %0d -> %0d, frame_errors %0d -> %0d across fill_sync", s,
                     stream_counter_of(earlier, s, 1), stream_counter_of(later, s, 1), stream_counter_of(earlier, s, 5),
                     stream_counter_of(later, s, 5)));
  if (merged_hits_of(core_later) - merged_hits_of(core_earlier) != 32'd320)
    fail($sformatf("limits: %0d of 320 hits merged across fill_sync", merged_hits_of(core_later) - merged_hits_of(core_earlier)));
endtask

// fill_sync high two and low two clk_sys cycles, twice, while every link sends back to back with
// its words one cycle behind the link below, at three positions of link 0's word
task automatic limits_double_pulses();
  logic [447:0] earlier;
  logic [447:0] later;
  logic [191:0] core_earlier;
  logic [191:0] core_later;
  int pulses;
  int trailers_before;
  int last_time;
  directed_step = "double fill_sync pulses";
  read_status_sys(400, earlier);
  read_status_core(88, core_earlier);
  trailers_before = trailers_received;
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);
  pulses = 0;
  last_time = 0;
  for (int phase = 1; phase < 8; phase += 3) begin
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 12; i++)
        send_hit(s, 300000 + 1000 * phase + 8 * i + s, 40 * s + i);
      @(posedge clk_sys);
    end
    while (link_script[0].size() > 8 || link_left[0] != phase)
      @(posedge clk_sys);
    fill_sync_request = 2;
    wait_sys(4);
    fill_sync_request = 2;
    pulses += 2;
    wait_scripts();
    last_time = 300000 + 1000 * phase + 8 * 11 + 7;
  end
  directed_time = last_time + 100;
  directed_markers = 1'b1;
  for (int i = 0; i < 20 && trailers_received - trailers_before < pulses; i++)
    wait_ns(1000.0);
  read_status_sys(400, later);
  read_status_core(88, core_later);

  // Rules for pulses at the minimum high and low time: one marker and one trailer per pulse,
  // both domains at the same number, and no mismatch at any barrier
  if (later[399:392] != earlier[399:392] + 8'(pulses))
    fail($sformatf("limits: STATUS_SYS fill_number went %0d -> %0d over %0d short pulses", earlier[399:392], later[399:392], pulses));
  if (core_later[79:72] != later[399:392])
    fail($sformatf("limits: after short pulses STATUS_CORE fill_number is %0d and STATUS_SYS fill_number %0d", core_later[79:72],
                   later[399:392]));
  if (core_later[87:80] != 8'd0)
    fail($sformatf("limits: fill_mismatches is %0d after %0d short pulses", core_later[87:80], pulses));
  if (trailers_received - trailers_before != pulses)
    fail($sformatf("limits: %0d trailers for %0d short pulses", trailers_received - trailers_before, pulses));

  // No word is late or cut, and every one is merged
  for (int s = 0; s < 8; s++)
    if (stream_counter_of(later, s, 1) != stream_counter_of(earlier, s, 1) || stream_counter_of(later, s, 2) != stream_counter_of(earlier, s, 2)
        || stream_counter_of(later, s, 5) != stream_counter_of(earlier, s, 5))
      fail($sformatf("limits: stream %0d late_drops %0d -> %0d, overflow_drops %0d -> %0d, frame_errors %0d -> %0d over short pulses", s,
                     stream_counter_of(earlier, s, 1), stream_counter_of(later, s, 1), stream_counter_of(earlier, s, 2),
                     stream_counter_of(later, s, 2), stream_counter_of(earlier, s, 5), stream_counter_of(later, s, 5)));
  if (merged_hits_of(core_later) - merged_hits_of(core_earlier) != 32'd288)
    fail($sformatf("limits: %0d of 288 hits merged over short pulses", merged_hits_of(core_later) - merged_hits_of(core_earlier)));
endtask

// After an end-of-fill word is missed, the boundary of that fill goes in at the next fill_sync
// and the following end-of-fill word again makes a boundary
task automatic limits_missing_end_of_fill();
  logic [447:0] earlier;
  logic [447:0] later;
  logic [191:0] core;
  directed_step = "missing end-of-fill";
  read_status_sys(STATUS_SYS_BITS, earlier);
  cal_skip_eof = 1'b1;
  next_fill();
  wait_ns(2000.0);
  cal_skip_eof = 1'b0;
  next_fill();
  wait_ns(4000.0);
  read_status_sys(STATUS_SYS_BITS, later);
  if (later[431:424] != earlier[431:424] + 8'd1 || later[407:400] != earlier[407:400])
    fail($sformatf("limits: one missed end-of-fill moved cal_eof_missing %0d -> %0d and cal_ctrl_drops %0d -> %0d",
                   earlier[431:424], later[431:424], earlier[407:400], later[407:400]));
  read_status_core(136, core);
  if (core[135:128] != 8'd0)
    fail($sformatf("limits: cal_timeouts is %0d, so a fill marker waited in vain for its boundary", core[135:128]));
endtask

// A fill marker whose boundary does not come within cal_timeout: one timeout, and the calorimeter
// is marked silent
task automatic limits_boundary_timeout();
  logic [191:0] earlier;
  logic [191:0] later;
  directed_step = "boundary timeout";
  read_status_core(136, earlier);
  cal_skip_eof = 1'b1;
  next_fill();
  wait_ns(real'(active_config.cal_timeout) * core_period + 5000.0);
  read_status_core(136, later);
  if (later[135:128] != earlier[135:128] + 8'd1 || later[3] !== 1'b1)
    fail($sformatf("limits: after a boundary that never came cal_timeouts went %0d -> %0d and cal_silent is %b",
                   earlier[135:128], later[135:128], later[3]));
  cal_skip_eof = 1'b0;
  next_fill();
  wait_ns(2000.0);
endtask

// 260 fills without an end-of-fill word: cal_eof_missing stops at 255, every fill still ends
// with its trailer
task automatic limits_end_of_fill_count();
  logic [447:0] sys;
  logic [191:0] core;
  int trailers_before;
  int fills_ended;
  int timeouts;
  directed_step = "end-of-fill count";
  read_status_core(136, core);
  timeouts = int'(core[135:128]);
  trailers_before = trailers_received;
  directed_markers = 1'b0;
  cal_skip_eof = 1'b1;
  wait_sys(16);
  for (int i = 0; i < 260; i++) begin
    fill_sync_request = 2;
    wait_sys(4);
  end
  cal_skip_eof = 1'b0;
  next_fill();
  directed_markers = 1'b1;
  fills_ended = 261;
  for (int i = 0; i < 200 && trailers_received - trailers_before < fills_ended; i++)
    wait_ns(1000.0);
  if (trailers_received - trailers_before != fills_ended)
    fail($sformatf("limits: %0d trailers for %0d fills that ended", trailers_received - trailers_before, fills_ended));
  read_status_sys(STATUS_SYS_BITS, sys);
  if (sys[431:424] != 8'd255)
    fail($sformatf("limits: cal_eof_missing is %0d after 260 fills without an end-of-fill word", sys[431:424]));
  read_status_core(136, core);
  if (int'(core[135:128]) != timeouts)
    fail($sformatf("limits: cal_timeouts went %0d -> %0d over fills whose boundaries all came at the next fill_sync",
                   timeouts, core[135:128]));
endtask

// 270 calorimeter control words in a running fill: cal_ctrl_drops stops at 255
task automatic limits_cal_control();
  logic [447:0] sys;
  directed_step = "calorimeter control words";
  for (int i = 0; i < 270; i++)
    cal_push(cluster_word(i, i, 10'h3F5));
  wait_cal_sent();
  wait_ns(1000.0);
  read_status_sys(STATUS_SYS_BITS, sys);
  if (sys[407:400] != 8'd255)
    fail($sformatf("limits: cal_ctrl_drops is %0d after 270 control words", sys[407:400]));
endtask

// Sorting stopped with one stream buffer full, then five fill_sync pulses. The kept entry takes
// the first marker and three more wait, so the fifth pulse gets no marker in that stream. The
// barrier of fill N + 5 therefore waits for the stream's next marker, and from then on every
// barrier counts a mismatch and goes on with stream 0's number.
task automatic limits_waiting_markers();
  localparam int FULL = 3;
  logic [447:0] sys;
  logic [191:0] core;
  logic [7:0] number;
  logic [7:0] mismatches;
  int overflow;
  int accepted;
  int trailers_before;
  directed_step = "markers waiting at a full buffer";
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);
  wait_sys(16);
  read_status_sys(400, sys);
  number = sys[399:392];
  overflow = int'(stream_counter_of(sys, FULL, 2));
  read_status_core(88, core);
  mismatches = core[87:80];
  if (core[79:72] != number)
    fail($sformatf("limits: STATUS_CORE fill_number is %0d in fill %0d before the buffer fills", core[79:72], number));
  trailers_before = trailer_log.size();

  // Stream 3 alone fills its buffer
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  for (int i = 0; i < 300; i++)
    send_hit(FULL, 5000 + 8 * i + FULL, 3 * i);
  wait_scripts();
  wait_sys(16);
  read_status_sys(8 + 48 * 8, sys);
  accepted = 300 - (int'(stream_counter_of(sys, FULL, 2)) - overflow);
  if (accepted == 300)
    fail($sformatf("limits: stream %0d took 300 words with sorting stopped and dropped none", FULL));

  // Five pulses, then sorting again: fills N + 1 to N + 4 pass, the barrier of N + 5 waits
  repeat (5)
    next_fill();
  read_status_sys(400, sys);
  if (sys[399:392] != number + 8'd5)
    fail($sformatf("limits: STATUS_SYS fill_number went %0d -> %0d over five pulses", number, sys[399:392]));
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  directed_markers = 1'b1;
  wait_ns(30000.0);
  read_status_core(88, core);
  if (core[79:72] != number + 8'd4 || core[87:80] != mismatches || trailer_log.size() - trailers_before != 4)
    fail($sformatf("limits: after five pulses at a full buffer the merge is at fill %0d (expected %0d), fill_mismatches %0d -> %0d, %0d of 4 trailers",
                   core[79:72], number + 8'd4, mismatches, core[87:80], trailer_log.size() - trailers_before));
  else
    for (int k = 0; k < 4; k++)
      if (trailer_log[trailers_before + k][61:54] != number + 8'(k) || int'(trailer_log[trailers_before + k][53:30]) != (k == 0 ? accepted : 0))
        fail($sformatf("limits: the trailer of fill %0d is %s, expected %0d hits", number + 8'(k), record_text(trailer_log[trailers_before + k]),
                       k == 0 ? accepted : 0));

  // Every later barrier meets stream 3 one marker ahead: a mismatch each, stream 0's number goes on
  for (int k = 1; k <= 2; k++) begin
    next_fill();
    wait_ns(10000.0);
    read_status_core(88, core);
    if (core[79:72] != number + 8'(4 + k) || core[87:80] != mismatches + 8'(k) || trailer_log.size() - trailers_before != 4 + k)
      fail($sformatf("limits: after pulse %0d the merge is at fill %0d (expected %0d), fill_mismatches %0d -> %0d (expected %0d), %0d of %0d trailers",
                     5 + k, core[79:72], number + 8'(4 + k), mismatches, core[87:80], mismatches + 8'(k), trailer_log.size() - trailers_before, 4 + k));
  end
endtask

// A word whose first nibble came before a fill_sync pulse belongs to the old fill, also when it
// waits in the ingress holding slot while owed markers are written. Stream 7 fills its buffer with
// sorting stopped and owes two markers, then sorting resumes a few cycles after the next pulse, so
// the old fill's last word meets the two marker writes in the slot. The new fill's words have lower
// times, so a word put into the new fill shows as late drops. Each pass shifts the word phase
// against the resumed reads by two cycles.
localparam int HELD_STREAM = 7;
localparam int RESUME_TO_PULSE = 50;

task automatic limits_held_word(input int phase, inout int next_time, inout int band);
  int start;
  int lead;
  int queued;
  directed_step = $sformatf("word held behind owed markers, phase %0d", phase);

  // Buffer full with sorting stopped, then three pulses: one marker in the kept entry, two owed
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  for (int i = 0; i < 320; i++) begin
    send_hit(HELD_STREAM, next_time, 3 * (i % 300));
    next_time += 8;
  end
  while (link_script[HELD_STREAM].size() > 40)
    @(posedge clk_sys);
  repeat (3)
    next_fill();

  // Start the ring write at a fixed clk_ring phase (every fifth clk_sys cycle) and a chosen
  // nibble of the current word, and raise fill_sync a fixed number of cycles later
  forever begin
    @(posedge clk_sys);
    #1;
    if (sys_cycle % 5 == 0 && link_left[HELD_STREAM] == (phase + RESUME_TO_PULSE) % 8)
      break;
  end
  start = int'(sys_cycle);
  lead = link_left[HELD_STREAM] - RESUME_TO_PULSE;

  // Queued words start at start + lead + 8j cycles from the rise: the old fill up to one cycle
  // after it, either fill two cycles after it (a control word), the new fill from three on
  queued = link_script[HELD_STREAM].size();
  link_script[HELD_STREAM].delete();
  band -= 10000;
  for (int j = 0; j < queued + 40; j++) begin
    int offset;
    offset = lead + 8 * j;
    if (offset <= 1) begin
      link_script[HELD_STREAM].push_back({22'(next_time), 10'd7});
      next_time += 8;
    end
    else if (offset == 2)
      link_script[HELD_STREAM].push_back({22'(next_time), 10'h3F0});
    else begin
      link_script[HELD_STREAM].push_back({22'(band), 10'd9});
      band += 8;
    end
  end
  next_time = band;
  fork
    write_control(1'b0, 1'b0, 1'b1, 1'b0);
    begin
      while (int'(sys_cycle) < start + RESUME_TO_PULSE)
        @(posedge clk_sys);
      fill_sync_request = 4;
    end
  join
  wait_ns(8000.0);
endtask

task automatic limits_held_words();
  logic [447:0] earlier;
  logic [447:0] later;
  int next_time;
  int band;
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);

  // A fill marker behind every word left in the buffers, so the reads resume on stream 7 alone
  next_fill();
  wait_ns(2000.0);
  read_status_sys(8 + 48 * 8, earlier);
  next_time = 400000;
  band = 400000;
  for (int phase = 0; phase < 8; phase += 2)
    limits_held_word(phase, next_time, band);
  while (link_script[HELD_STREAM].size() > 0)
    @(posedge clk_sys);
  wait_sys(16);
  next_fill();
  read_status_sys(8 + 48 * 8, later);
  if (stream_counter_of(later, HELD_STREAM, 1) != stream_counter_of(earlier, HELD_STREAM, 1))
    fail($sformatf("limits: stream %0d late_drops went from %0d to %0d across fills started while a word waited behind owed markers",
                   HELD_STREAM, stream_counter_of(earlier, HELD_STREAM, 1), stream_counter_of(later, HELD_STREAM, 1)));
endtask

task automatic test_limits();
  bench_config_t value;
  start_watchdog(4000.0);
  value = default_config();
  value.dead_timeout = 16'd0;
  start_directed(value, 1'b1);

  // Records are checked for form only; the counters carry the checks
  check_directed = 1'b0;
  cal_far_marker = 1'b1;
  directed_markers = 1'b0;
  limits_dead_drops();
  limits_full_buffers(value);
  limits_link_control();
  limits_back_to_back();
  limits_double_pulses();
  limits_missing_end_of_fill();
  limits_boundary_timeout();
  limits_end_of_fill_count();
  limits_cal_control();
  limits_held_words();
  limits_waiting_markers();
endtask

// Record FIFO full

localparam int RECORD_FIFO_ENTRIES = 512;
localparam int FULL_KEPT = 513;
localparam int FULL_SINGLE_ROWS = 80;
localparam int FULL_TRACK_ROWS = 260;
localparam int FULL_BUFFERED_ROWS = 190;
localparam int FULL_ROW_UNITS = 200;

function automatic logic [63:0] trailer_word(input int fill, input int hits_merged, input int records, input int discarded);
  /*verilator no_inline_task*/
  return {2'b10, fill[7:0], hits_merged[23:0], records[15:0], discarded[13:0]};
endfunction

function automatic logic [15:0] record_drops_of(input logic [447:0] status);
  /*verilator no_inline_task*/
  return status[447:432];
endfunction

function automatic logic [15:0] records_built_of(input logic [191:0] status);
  /*verilator no_inline_task*/
  return status[127:112];
endfunction

// A hit on every link, link s at first_time + spacing * s on straw first_straw + straw_step * s.
// Rows are FULL_ROW_UNITS apart, more than assoc_window, so the next row closes this one.
function automatic void full_row(input int first_time, input int spacing, input int first_straw, input int straw_step);
  for (int s = 0; s < 8; s++)
    send_hit(s, first_time + spacing * s, first_straw + straw_step * s);
endfunction

// Tracks of eight adjacent straws, seven units long
task automatic full_tracks(input int first_time, input int rows, ref logic [63:0] expected [$]);
  for (int j = 0; j < rows; j++) begin
    full_row(first_time + FULL_ROW_UNITS * j, 1, 500, 1);
    expected.push_back(candidate_word(1'b0, 8, first_time + FULL_ROW_UNITS * j + 7, 7, 0, 0));
  end
endtask

// daq_ready stays low while one-hit candidates fill the record FIFO and tracks from buffers
// loaded with sorting stopped keep the merge at one hit per cycle. Two fills end while it is
// full, then daq_ready returns.
task automatic test_record_full();
  bench_config_t value;
  logic [63:0] expected [$];
  logic [63:0] second_fill [$];
  logic [447:0] sys;
  logic [191:0] core;
  scan_t first;
  scan_t second;
  real first_time;
  real second_time;
  longint hits_merged;
  longint cycles;
  int drops_stopped;
  int drops_held;
  int drops_expected;
  int built_held;
  int kept;
  logic [11:0] offered_beat;
  string offered;
  int fill_one;
  int fill_three;
  int fill_one_candidates;
  int received_before;
  stop_on_error = 1'b0;
  value = default_config();
  value.min_size = 5'd1;
  start_directed(value, 1'b1);
  check_directed = 1'b0;
  cal_far_marker = 1'b1;
  ready_mode = READY_LOW;
  record_log.delete();
  received_before = records_received;
  next_fill();
  fill_one = fills[fill_index].chip_number;

  // One-hit candidates, more than the FIFO holds
  for (int i = 0; i < FULL_SINGLE_ROWS; i++) begin
    full_row(1000 + FULL_ROW_UNITS * i, 5, 10, 100);
    for (int s = 0; s < 8; s++)
      expected.push_back(candidate_word(1'b0, 1, 1000 + FULL_ROW_UNITS * i + 5 * s, 0, 0, 0));
  end
  wait_scripts();
  wait_ns(2000.0);
  write_control(1'b0, 1'b0, 1'b0, 1'b0);
  wait_ns(2000.0);
  read_status_sys(STATUS_SYS_BITS, sys);
  drops_stopped = int'(record_drops_of(sys));
  note($sformatf("record_full: record_drops %0d after %0d one-hit candidates were sent with daq_ready low", drops_stopped,
                 8 * FULL_SINGLE_ROWS));
  if (drops_stopped == 0)
    fail($sformatf("record_full: record_drops is 0 after %0d one-hit candidates were sent with daq_ready low", 8 * FULL_SINGLE_ROWS));

  // Tracks into the stream buffers, then sorting resumes while the links go on
  full_tracks(1000 + FULL_ROW_UNITS * (FULL_SINGLE_ROWS + 5), FULL_TRACK_ROWS, expected);
  fill_one_candidates = expected.size();
  while (link_script[0].size() > FULL_TRACK_ROWS - FULL_BUFFERED_ROWS)
    @(posedge clk_sys);
  write_control(1'b0, 1'b0, 1'b1, 1'b0);
  ring_ir_scan(IR_STATUS_CORE);
  first_time = ring_update_time;
  ring_idle(8);
  ring_dr_scan(72, '0, first);
  second_time = ring_update_time;
  ring_idle(8);
  ring_dr_scan(72, '0, second);
  if (first[0] !== 1'b1 || second[0] !== 1'b1)
    fail($sformatf("record_full: snapshot_done is %b and %b in the merge snapshots", first[0], second[0]));
  hits_merged = longint'(second[39:8]) - longint'(first[39:8]);
  cycles = longint'(second[71:40]) - longint'(first[71:40]);
  note($sformatf("record_full: merged_hits %0d -> %0d, core_cycles %0d -> %0d while the record FIFO is full",
                 first[39:8], second[39:8], first[71:40], second[71:40]));
  if (real'(cycles) < 0.98 * (second_time - first_time) / core_period - 8.0)
    fail($sformatf("record_full: core_cycles advanced %0d between snapshots %.0f ns apart", cycles, second_time - first_time));
  if (hits_merged < cycles)
    fail($sformatf("record_full: the merge passed %0d hits in %0d core cycles while records were dropped", hits_merged, cycles));
  read_status_sys(STATUS_SYS_BITS, sys);
  if (int'(record_drops_of(sys)) <= drops_stopped)
    fail($sformatf("record_full: record_drops stayed at %0d while the merge ran", drops_stopped));

  // Fill 1 ends with one entry free, fill 2 with none
  wait_scripts();
  directed_time = 1000 + FULL_ROW_UNITS * (FULL_SINGLE_ROWS + FULL_TRACK_ROWS + 10);
  wait_ns(2000.0);
  next_fill();
  full_tracks(1000, 4, second_fill);
  wait_scripts();
  directed_time = 1000 + FULL_ROW_UNITS * 10;
  wait_ns(2000.0);
  next_fill();
  fill_three = fills[fill_index].chip_number;
  wait_ns(5000.0);
  read_status_sys(STATUS_SYS_BITS, sys);
  drops_held = int'(record_drops_of(sys));
  read_status_core(128, core);
  built_held = int'(records_built_of(core));
  if (record_log.size() != 0)
    fail($sformatf("record_full: %0d records were taken with daq_ready low", record_log.size()));

  // daq_ready returns
  offered_beat = daq_offered ? daq_offered_data : 12'h000;
  ready_mode = READY_ALWAYS;
  wait_ns(2000.0);
  wait_daq_quiet(5000.0);
  kept = 0;
  while (kept < record_log.size() && record_log[kept][63:62] == 2'b01)
    kept++;
  note($sformatf("record_full: %0d records after daq_ready returned, %0d candidates ahead of the first trailer, record_drops %0d, records_built %0d",
                 record_log.size(), kept, drops_held, built_held));
  offered = record_log.size() > 0 && offered_beat == {1'b1, record_log[0][63:53]} ? "the first beat of the first record" : "no first beat";
  note($sformatf("record_full: %0d records held with daq_ready low for %0d FIFO entries, %s offered at the DAQ port",
                 built_held - drops_held, RECORD_FIFO_ENTRIES, offered));

  // A candidate takes an entry only while two are free and the trailer takes the last one. Two
  // more records wait outside the FIFO, one of them offered at the DAQ port.
  if (kept != FULL_KEPT)
    fail($sformatf("record_full: %0d candidates kept ahead of the trailer of fill %0d, expected %0d", kept, fill_one, FULL_KEPT));
  for (int i = 0; i < kept && i < fill_one_candidates; i++)
    if (record_log[i] !== expected[i]) begin
      fail($sformatf("record_full: record %0d after daq_ready returned: expected %s, seen %s", i, record_text(expected[i]),
                     record_text(record_log[i])));
      break;
    end
  if (kept >= record_log.size())
    fail($sformatf("record_full: the trailer of fill %0d was dropped", fill_one));
  else if (record_log[kept] !== trailer_word(fill_one, 8 * (FULL_SINGLE_ROWS + FULL_TRACK_ROWS), fill_one_candidates, 0))
    fail($sformatf("record_full: expected %s after the kept candidates, seen %s",
                   record_text(trailer_word(fill_one, 8 * (FULL_SINGLE_ROWS + FULL_TRACK_ROWS), fill_one_candidates, 0)),
                   record_text(record_log[kept])));
  if (record_log.size() > kept + 1)
    fail($sformatf("record_full: %0d records after the trailer of fill %0d, the first %s; fill %0d ended with the FIFO full",
                   record_log.size() - kept - 1, fill_one, record_text(record_log[kept + 1]), fill_one + 1));

  // Every record built while daq_ready was low was either sent or counted
  drops_expected = fill_one_candidates - kept + second_fill.size() + 1;
  if (drops_held != drops_expected)
    fail($sformatf("record_full: record_drops is %0d, expected %0d (%0d of fill %0d's candidates, the %0d of fill %0d and its trailer)",
                   drops_held, drops_expected, fill_one_candidates - kept, fill_one, second_fill.size(), fill_one + 1));
  if (built_held != fill_one_candidates + second_fill.size() + 2)
    fail($sformatf("record_full: records_built is %0d, expected %0d", built_held, fill_one_candidates + second_fill.size() + 2));

  // Normal readout afterwards, nothing more dropped
  check_directed = 1'b1;
  directed_step = "record_full after daq_ready returned";
  full_tracks(1000, 4, directed_expected);
  wait_scripts();
  directed_time = 1000 + FULL_ROW_UNITS * 10;
  wait_directed(10000.0);
  begin
    int trailers;
    trailers = trailer_log.size();
    next_fill();
    for (int i = 0; i < 20 && trailer_log.size() == trailers; i++)
      wait_ns(1000.0);
    if (trailer_log.size() != trailers + 1 || trailer_log[trailers] !== trailer_word(fill_three, 32, 4, 0))
      fail($sformatf("record_full: fill %0d ended without its trailer %s", fill_three, record_text(trailer_word(fill_three, 32, 4, 0))));
  end
  read_status_sys(STATUS_SYS_BITS, sys);
  read_status_core(128, core);
  if (int'(record_drops_of(sys)) != drops_held)
    fail($sformatf("record_full: record_drops went from %0d to %0d after daq_ready returned", drops_held, record_drops_of(sys)));
  if (int'(records_built_of(core)) != records_received - received_before + int'(record_drops_of(sys)))
    fail($sformatf("record_full: records_built %0d, but %0d records were received and %0d dropped", records_built_of(core),
                   records_received - received_before, record_drops_of(sys)));
endtask
