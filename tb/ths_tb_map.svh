// Ring register map run

// Reset words as the register map gives them
localparam logic [191:0] MAP_CONFIG_RESET = 192'h00612C0190050320A007D0000000000000000000000000FF;
localparam logic [15:0] MAP_CONTROL_RESET = 16'h1304;

// CONTROL words that the register map lists, payload in the low byte
localparam logic [15:0] MAP_CONTROL_WORDS [6] = '{16'h1304, 16'h630C, 16'h9A05, 16'hD406, 16'h5D07, 16'hF300};

// First bits shifted in behind a register, to see its length at ring_out
localparam logic [7:0] MAP_PAD = 8'b1100_1010;

localparam int CONFIG_PAYLOAD_BITS = CONFIG_BITS - 8;

// The last word that CONFIG and CONTROL accepted, as the bench expects it
logic [188:0] map_config = '0;
logic [15:0] map_control = '0;

function automatic logic [188:0] config_check(input logic [180:0] payload);
  /*verilator no_inline_task*/
  return {crc8(scan_t'(payload), CONFIG_PAYLOAD_BITS), payload};
endfunction

function automatic logic [15:0] control_check(input logic [7:0] payload);
  /*verilator no_inline_task*/
  return {crc8(scan_t'(payload), 8), payload};
endfunction

// Alternating bits from bit 0 (kind 0), their inverse (1), all ones (2) and all zeros (3)
function automatic logic [180:0] config_payload(input int kind);
  /*verilator no_inline_task*/
  logic [181:0] alternate;
  alternate = {91{2'b01}};
  case (kind)
    0: return alternate[180:0];
    1: return ~alternate[180:0];
    2: return '1;
    default: return '0;
  endcase
endfunction

// Scans

// A DR scan from Run-Test/Idle back to it, with ring_out at 0 outside Shift-DR
task automatic map_dr_scan(input string step, input int length, input scan_t data, output scan_t seen);
  ring_dr_scan(length, data, seen);
  if (ring_step_seen[0] !== 1'b0 || ring_step_seen[1] !== 1'b0 || ring_step_seen[2] !== 1'b0
      || ring_step_seen[3 + length] !== 1'b0 || ring_step_seen[4 + length] !== 1'b0)
    fail($sformatf("ring map %s: ring_out is not 0 outside Shift-DR (%b%b%b before, %b%b after)", step, ring_step_seen[0],
                   ring_step_seen[1], ring_step_seen[2], ring_step_seen[3 + length], ring_step_seen[4 + length]));
endtask

// Capture-DR straight to Update-DR through Exit1-DR, nothing shifted
task automatic map_empty_scan(input logic [3:0] ir);
  ring_select(ir);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add_update();
  ring_add(1'b0, 1'b0);
  ring_run();
endtask

// Shift-DR left for Pause-DR after the first part and entered again for the rest
task automatic map_paused_scan(input logic [3:0] ir, input int first, input int second, input scan_t data);
  ring_select(ir);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < first; i++)
    ring_add(i == first - 1, data[i]);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < second; i++)
    ring_add(i == second - 1, data[first + i]);
  ring_add_update();
  ring_add(1'b0, 1'b0);
  ring_run();
endtask

task automatic map_scan(input string step, input logic [3:0] ir, input int length, input scan_t data);
  scan_t seen;
  ring_select(ir);
  map_dr_scan(step, length, data, seen);
endtask

// The register shifted with MAP_PAD behind a word, so the pad must leave after exactly length bits
task automatic map_length(input string register, input logic [3:0] ir, input int length, input scan_t word, output scan_t value);
  scan_t seen;
  scan_t data;
  data = (word << 8) | scan_t'(MAP_PAD);
  ring_select(ir);
  map_dr_scan({register, " length"}, length + 8, data, seen);
  value = '0;
  for (int i = 0; i < length; i++)
    value[i] = seen[i];
  if (seen[length +: 8] !== MAP_PAD)
    fail($sformatf("ring map: %s is not %0d bits long, the bits shifted in came out as %b after %0d bits (expected %b)",
                   register, length, seen[length +: 8], length, MAP_PAD));
endtask

// Readback that shifts in the expected word with its check field inverted, so the update is refused
task automatic map_read_config(output logic [188:0] word);
  scan_t seen;
  logic [188:0] shifted;
  shifted = map_config;
  shifted[188:181] = ~shifted[188:181];
  ring_select(IR_CONFIG);
  map_dr_scan("CONFIG readback", CONFIG_BITS, scan_t'(shifted), seen);
  word = seen[188:0];
endtask

task automatic map_read_control(output logic [15:0] word);
  scan_t seen;
  logic [15:0] shifted;
  shifted = map_control;
  shifted[15:8] = ~shifted[15:8];
  ring_select(IR_CONTROL);
  map_dr_scan("CONTROL readback", CONTROL_BITS, scan_t'(shifted), seen);
  word = seen[15:0];
endtask

task automatic map_expect_config(input string step);
  logic [188:0] word;
  map_read_config(word);
  compare_status("CONFIG", step, 448'(word), 448'(map_config), '1, CONFIG_BITS);
endtask

task automatic map_expect_control(input string step);
  logic [15:0] word;
  map_read_control(word);
  compare_status("CONTROL", step, 448'(word), 448'(map_control), '1, CONTROL_BITS);
endtask

// update_rejected since the last capture of STATUS_CORE, and config_pending unless it is -1.
// Both are taken at Capture-DR itself, so the capture need not wait for the snapshot.
task automatic map_flags(input string step, input bit rejected, input int pending);
  scan_t flags;
  ring_read(IR_STATUS_CORE, 0, 3, flags);
  if (flags[1] !== rejected)
    fail($sformatf("ring map %s: update_rejected is %b, expected %b", step, flags[1], rejected));
  if (pending >= 0 && flags[2] !== 1'(pending))
    fail($sformatf("ring map %s: config_pending is %b, expected %0d", step, flags[2], pending));
endtask

// Reset values, register lengths and BYPASS

task automatic map_reset_values();
  scan_t value;
  logic [447:0] expected;
  logic [447:0] mask;
  real released;
  real cycles;

  // The bench's CRC against the worked values of the register map
  begin
    scan_t text;
    logic [7:0] letters [9] = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    text = '0;
    for (int i = 0; i < 9; i++)
      for (int b = 0; b < 8; b++)
        text[8 * i + b] = letters[i][7 - b];
    if (crc8(text, 72) !== 8'hFB)
      fail($sformatf("ring map: bench CRC of \"123456789\" is %h, expected FB", crc8(text, 72)));
    if (config_check(MAP_CONFIG_RESET[180:0]) !== MAP_CONFIG_RESET[188:0] || MAP_CONFIG_RESET[191:189] !== 3'b000)
      fail("ring map: the CONFIG reset word does not carry its own CRC");
    if (config_word(default_config()) !== MAP_CONFIG_RESET[188:0])
      fail("ring map: the CONFIG reset word does not hold the reset values of the fields");
    foreach (MAP_CONTROL_WORDS[i])
      if (control_check(MAP_CONTROL_WORDS[i][7:0]) !== MAP_CONTROL_WORDS[i])
        fail($sformatf("ring map: the CONTROL word %h does not carry its own CRC", MAP_CONTROL_WORDS[i]));
  end

  // Counters read 0 after rst_n, and core_cycles counts from the core's release. The snapshot
  // request toggles at the edge that leaves Update-IR, one clk_ring cycle after the trigger.
  released = last_reset_end;
  read_status(IR_STATUS_CORE, STATUS_CORE_BITS, value);
  expected = '0;
  expected[0] = 1'b1;
  mask = '1;
  mask[71:40] = '0;
  compare_status("STATUS_CORE", "after reset", 448'(value[191:0]), expected, mask, STATUS_CORE_BITS);
  cycles = (status_trigger_time + RING_PERIOD - released) / core_period;
  if (real'(value[71:40]) < cycles - 8.0 || real'(value[71:40]) > cycles + 8.0)
    fail($sformatf("ring map: core_cycles reads %0d at a snapshot %.0f clk_core cycles after rst_n rose", value[71:40], cycles));
  read_status(IR_STATUS_SYS, STATUS_SYS_BITS, value);
  compare_status("STATUS_SYS", "after reset", value[447:0], 448'(1), '1, STATUS_SYS_BITS);

  // Lengths, shifting the reset words back in with a wrong check field
  map_config = MAP_CONFIG_RESET[188:0];
  map_control = MAP_CONTROL_RESET;
  map_length("CONFIG", IR_CONFIG, CONFIG_BITS, scan_t'(map_config ^ {8'hFF, 181'd0}), value);
  compare_status("CONFIG", "after reset", 448'(value[188:0]), 448'(map_config), '1, CONFIG_BITS);
  map_length("CONTROL", IR_CONTROL, CONTROL_BITS, scan_t'(map_control ^ 16'hFF00), value);
  compare_status("CONTROL", "after reset", 448'(value[15:0]), 448'(map_control), '1, CONTROL_BITS);
  map_flags("after the refused length scans", 1'b1, 0);

  // Shifting into the status registers and BYPASS writes nothing. Every other instruction is
  // the one-bit BYPASS, which captures 0.
  ring_ir_scan(IR_STATUS_CORE);
  ring_idle(8);
  map_length("STATUS_CORE", IR_STATUS_CORE, STATUS_CORE_BITS, ~scan_t'(0), value);
  ring_ir_scan(IR_STATUS_SYS);
  ring_idle(8);
  map_length("STATUS_SYS", IR_STATUS_SYS, STATUS_SYS_BITS, ~scan_t'(0), value);
  for (int ir = 0; ir < 16; ir++) begin
    if (ir >= 2 && ir <= 5)
      continue;
    ring_ir_scan(4'(ir));
    map_length($sformatf("BYPASS (IR %h)", ir), 4'(ir), 1, scan_t'(1'b1), value);
    if (value[0] !== 1'b0)
      fail($sformatf("ring map: BYPASS under IR %h captured %b", ir, value[0]));
  end
  map_flags("after scans of STATUS_SYS and BYPASS", 1'b0, 0);
endtask

// Check field and scan lengths, with no fill running so that an accepted CONFIG applies at once

task automatic map_config_rules();
  logic [188:0] word;
  logic [188:0] bad;
  scan_t data;

  // Good check field
  word = config_check(config_payload(0));
  map_scan("CONFIG good CRC", IR_CONFIG, CONFIG_BITS, scan_t'(word));
  map_config = word;
  map_flags("CONFIG good CRC", 1'b0, 0);
  map_expect_config("good CRC");
  map_flags("after the CONFIG readback", 1'b1, 0);

  // Each bit of the check field wrong, then words of all zeros and all ones
  for (int b = 0; b < 8; b++) begin
    bad = config_check(config_payload(1));
    bad[181 + b] = ~bad[181 + b];
    map_scan($sformatf("CONFIG CRC bit %0d wrong", b), IR_CONFIG, CONFIG_BITS, scan_t'(bad));
    map_flags($sformatf("CONFIG CRC bit %0d wrong", b), 1'b1, 0);
  end
  map_scan("CONFIG all zeros", IR_CONFIG, CONFIG_BITS, '0);
  map_flags("CONFIG all zeros", 1'b1, 0);
  map_scan("CONFIG all ones", IR_CONFIG, CONFIG_BITS, scan_t'({CONFIG_BITS{1'b1}}));
  map_flags("CONFIG all ones", 1'b1, 0);

  // Short scans: nothing shifted although the captured word is valid, and one bit short with a
  // valid word in the register's place
  map_empty_scan(IR_CONFIG);
  map_flags("CONFIG scan of 0 bits", 1'b1, 0);
  word = config_check(config_payload(1));
  word = config_check({word[180:1], map_config[188]});
  map_scan("CONFIG short scan", IR_CONFIG, CONFIG_BITS - 1, scan_t'(word) >> 1);
  map_flags("CONFIG scan of L - 1 bits", 1'b1, 0);
  map_paused_scan(IR_CONFIG, 100, CONFIG_BITS - 101, scan_t'(word) >> 1);
  map_flags("CONFIG scan of L - 1 bits through Pause-DR", 1'b1, 0);
  map_expect_config("after the refused scans");
  map_flags("after the CONFIG readback", 1'b1, 0);

  // Long scans load the last L bits: L + 1, L + 8 with the length seen at ring_out, 2L, which
  // passes the 255 that the shift count holds, and L in two parts around Pause-DR
  word = config_check(config_payload(1));
  map_scan("CONFIG scan of L + 1 bits", IR_CONFIG, CONFIG_BITS + 1, (scan_t'(word) << 1) | scan_t'(1'b1));
  map_config = word;
  map_flags("CONFIG scan of L + 1 bits", 1'b0, 0);
  map_expect_config("after a scan of L + 1 bits");
  map_flags("after the CONFIG readback", 1'b1, 0);
  word = config_check(config_payload(2));
  begin
    scan_t value;
    map_length("CONFIG", IR_CONFIG, CONFIG_BITS, scan_t'(word), value);
    compare_status("CONFIG", "captured before a scan of L + 8 bits", 448'(value[188:0]), 448'(map_config), '1, CONFIG_BITS);
  end
  map_config = word;
  map_flags("CONFIG scan of L + 8 bits", 1'b0, 0);
  map_expect_config("after a scan of L + 8 bits");
  map_flags("after the CONFIG readback", 1'b1, 0);
  word = config_check(config_payload(3));
  data = (scan_t'(word) << CONFIG_BITS) | scan_t'(config_check(config_payload(0)));
  map_scan("CONFIG scan of 2L bits", IR_CONFIG, 2 * CONFIG_BITS, data);
  map_config = word;
  map_flags("CONFIG scan of 2L bits", 1'b0, 0);
  map_expect_config("after a scan of 2L bits");
  map_flags("after the CONFIG readback", 1'b1, 0);
  word = config_check(config_payload(0));
  map_paused_scan(IR_CONFIG, 100, CONFIG_BITS - 100, scan_t'(word));
  map_config = word;
  map_flags("CONFIG scan of L bits through Pause-DR", 1'b0, 0);
  map_expect_config("after a scan through Pause-DR");
  map_flags("after the CONFIG readback", 1'b1, 0);
endtask

task automatic map_control_rules();
  logic [15:0] word;
  logic [15:0] bad;
  scan_t value;

  // Good check field: sorting stopped, then the reset word again
  map_scan("CONTROL 0xF300", IR_CONTROL, CONTROL_BITS, scan_t'(16'hF300));
  map_control = 16'hF300;
  map_flags("CONTROL good CRC", 1'b0, -1);
  map_expect_control("good CRC");
  map_scan("CONTROL 0x1304", IR_CONTROL, CONTROL_BITS, scan_t'(16'h1304));
  map_control = 16'h1304;
  map_expect_control("reset word written");
  map_flags("after the CONTROL readback", 1'b1, -1);

  // Each bit of the check field wrong, then all zeros and all ones
  for (int b = 0; b < 8; b++) begin
    bad = 16'hF300;
    bad[8 + b] = ~bad[8 + b];
    map_scan($sformatf("CONTROL CRC bit %0d wrong", b), IR_CONTROL, CONTROL_BITS, scan_t'(bad));
    map_flags($sformatf("CONTROL CRC bit %0d wrong", b), 1'b1, -1);
  end
  map_scan("CONTROL all zeros", IR_CONTROL, CONTROL_BITS, '0);
  map_flags("CONTROL all zeros", 1'b1, -1);
  map_scan("CONTROL all ones", IR_CONTROL, CONTROL_BITS, scan_t'(16'hFFFF));
  map_flags("CONTROL all ones", 1'b1, -1);

  // Short scans
  map_empty_scan(IR_CONTROL);
  map_flags("CONTROL scan of 0 bits", 1'b1, -1);
  word = control_check({7'h00, map_control[15]});
  map_scan("CONTROL short scan", IR_CONTROL, CONTROL_BITS - 1, scan_t'(word) >> 1);
  map_flags("CONTROL scan of L - 1 bits", 1'b1, -1);
  map_paused_scan(IR_CONTROL, 7, CONTROL_BITS - 8, scan_t'(word) >> 1);
  map_flags("CONTROL scan of L - 1 bits through Pause-DR", 1'b1, -1);
  map_expect_control("after the refused scans");
  map_flags("after the CONTROL readback", 1'b1, -1);

  // Long scans, alternating between sorting stopped and running so that every load shows
  map_scan("CONTROL scan of L + 1 bits", IR_CONTROL, CONTROL_BITS + 1, (scan_t'(16'hF300) << 1) | scan_t'(1'b1));
  map_control = 16'hF300;
  map_flags("CONTROL scan of L + 1 bits", 1'b0, -1);
  map_expect_control("after a scan of L + 1 bits");
  map_flags("after the CONTROL readback", 1'b1, -1);
  map_length("CONTROL", IR_CONTROL, CONTROL_BITS, scan_t'(16'h1304), value);
  compare_status("CONTROL", "captured before a scan of L + 8 bits", 448'(value[15:0]), 448'(map_control), '1, CONTROL_BITS);
  map_control = 16'h1304;
  map_flags("CONTROL scan of L + 8 bits", 1'b0, -1);
  map_expect_control("after a scan of L + 8 bits");
  map_flags("after the CONTROL readback", 1'b1, -1);
  map_scan("CONTROL scan of L + 300 bits", IR_CONTROL, CONTROL_BITS + 300, (scan_t'(16'hF300) << 300) | {4{256'hA5}});
  map_control = 16'hF300;
  map_flags("CONTROL scan of L + 300 bits", 1'b0, -1);
  map_expect_control("after a scan of L + 300 bits");
  map_flags("after the CONTROL readback", 1'b1, -1);
  map_paused_scan(IR_CONTROL, 9, CONTROL_BITS - 9, scan_t'(16'h1304));
  map_control = 16'h1304;
  map_flags("CONTROL scan of L bits through Pause-DR", 1'b0, -1);
  map_expect_control("after a scan through Pause-DR");
  map_flags("after the CONTROL readback", 1'b1, -1);
endtask

// Every field of CONFIG with both values of every bit, and the CONTROL bits that read 0

task automatic map_config_patterns();
  for (int kind = 0; kind < 4; kind++) begin
    map_config = config_check(config_payload(kind ^ 1));
    map_scan($sformatf("CONFIG pattern %0d", kind ^ 1), IR_CONFIG, CONFIG_BITS, scan_t'(map_config));
    map_flags($sformatf("CONFIG pattern %0d", kind ^ 1), 1'b0, 0);
    map_expect_config($sformatf("pattern %0d", kind ^ 1));
    map_flags("after the CONFIG readback", 1'b1, 0);
  end
endtask

task automatic map_control_patterns();
  logic [15:0] word;

  // The snapshot bit and bits [7:4] are taken with a good check field and read 0
  word = control_check(8'hF8);
  map_scan("CONTROL payload 0xF8", IR_CONTROL, CONTROL_BITS, scan_t'(word));
  map_control = control_check(8'h00);
  map_flags("CONTROL payload 0xF8", 1'b0, -1);
  map_expect_control("after payload 0xF8");
  map_flags("after the CONTROL readback", 1'b1, -1);
  map_scan("CONTROL 0x630C", IR_CONTROL, CONTROL_BITS, scan_t'(16'h630C));
  map_control = 16'h1304;
  map_flags("CONTROL 0x630C", 1'b0, -1);
  map_expect_control("after 0x630C");
  map_flags("after the CONTROL readback", 1'b1, -1);
endtask

// CONFIG fields at work. The offsets are compensated on the links, so a hit sent as time t on
// any stream reaches the window at time t only when that stream's offset is right.

bench_config_t map_effect;

function automatic bench_config_t map_effect_config();
  /*verilator no_inline_task*/
  bench_config_t value;
  logic [11:0] offsets [8] = '{12'h5A5, 12'hA5A, 12'h0F0, 12'hF0F, 12'h333, 12'hCCC, 12'h001, 12'h800};
  value = default_config();
  foreach (offsets[s])
    value.offset[s] = offsets[s];
  value.dead_timeout = 16'd1000;
  value.assoc_window = 12'd100;
  value.straw_distance = 4'd5;
  value.min_size = 5'd2;
  value.cal_pre = 12'd25;
  value.cal_post = 12'd70;
  value.cal_timeout = 16'd1000;
  return value;
endfunction

function automatic void map_hit(input int s, input int hit_time, input int straw);
  send_hit(s, hit_time - int'(map_effect.offset[s]), straw);
endfunction

// Markers past every hit sent so far. A marker in the cycle right behind a hit does not expire
// that hit's entry, so a second marker follows.
task automatic map_close(input int after);
  wait_scripts();
  directed_time = after;
  wait_sys(24);
  directed_time = after + 1;
endtask

task automatic map_config_effects();
  bench_config_t later;
  logic [191:0] core;
  logic [191:0] core_before;
  logic [447:0] sys;
  logic [447:0] sys_before;
  int block;
  real closed;
  real arrived;
  real first_frame;
  real last_frame;

  // No fill runs, so the update applies at once in both domains
  map_effect = map_effect_config();
  map_config = config_word(map_effect);
  map_scan("CONFIG for the fill", IR_CONFIG, CONFIG_BITS, scan_t'(map_config));
  active_config = map_effect;
  map_flags("CONFIG written before the first fill_sync", 1'b0, 0);
  directed_markers = 1'b1;
  check_directed = 1'b1;
  next_fill();
  wait_ns(2000.0);
  read_status_core(136, core_before);

  // assoc_window 100 and straw_distance 5 join hits exactly at their limits, and min_size 2 keeps
  // two hits and discards one. cal_pre 25 frees the cluster at L - 26 and matches the one at L - 25.
  directed_step = "ring map window and cal_pre";
  block = 10000;
  directed_time = block - 100;
  cal_push(cluster_word(block + 74, 1001, 11));
  cal_push(cluster_word(block + 75, 1002, 12));
  map_hit(1, block, 100);
  map_hit(3, block + 10, 200);
  map_hit(4, block + 20, 206);
  map_hit(5, block + 30, 300);
  map_hit(7, block + 50, 400);
  map_hit(2, block + 100, 105);
  map_hit(6, block + 131, 301);
  directed_expected.push_back(candidate_word(1'b1, 2, block + 100, 100, 1002, 12));
  map_close(block + 600);
  cal_push(cluster_word(block + 1000, 0, 10'h3FF));
  wait_directed(20000.0);

  // cal_post 70: the cluster at L + 70 matches, the one at L + 71 does not
  directed_step = "ring map cal_post";
  block = 20000;
  directed_time = block - 100;
  cal_push(cluster_word(block + 120, 2001, 21));
  cal_push(cluster_word(block + 421, 2002, 22));
  map_hit(0, block, 500);
  map_hit(1, block + 50, 503);
  map_hit(2, block + 300, 600);
  map_hit(3, block + 350, 604);
  directed_expected.push_back(candidate_word(1'b1, 2, block + 50, 50, 2001, 21));
  directed_expected.push_back(candidate_word(1'b0, 2, block + 350, 50, 0, 0));
  map_close(block + 600);
  cal_push(cluster_word(block + 1000, 0, 10'h3FF));
  wait_directed(20000.0);
  read_status_core(136, core);
  if (core[111:96] != core_before[111:96] + 16'd5)
    fail($sformatf("ring map: discarded went from %0d to %0d over five single hits with min_size 2", core_before[111:96],
                   core[111:96]));

  // cal_timeout 1000: a candidate with no cluster after it leaves unmatched 1000 clk_core cycles
  // after it starts to wait, marks the calorimeter silent, and a marker clears the mark
  directed_step = "ring map cal_timeout";
  block = 30000;
  directed_time = block - 100;
  map_hit(4, block, 700);
  map_hit(5, block + 10, 702);
  directed_expected.push_back(candidate_word(1'b0, 2, block + 10, 10, 0, 0));
  wait_scripts();
  closed = $realtime;
  map_close(block + 600);
  wait_directed(20000.0);
  arrived = $realtime;
  if (arrived < closed + 1000.0 * core_period || arrived > closed + 1000.0 * core_period + 4000.0)
    fail($sformatf("ring map: the candidate that waited left %.0f ns after its closing marker was sent, cal_timeout 1000 is %.0f ns",
                   arrived - closed, 1000.0 * core_period));
  read_status_core(136, core);
  if (core[135:128] != core_before[135:128] + 8'd1 || core[3] !== 1'b1)
    fail($sformatf("ring map: after the wait cal_timeouts went from %0d to %0d and cal_silent is %b", core_before[135:128],
                   core[135:128], core[3]));
  cal_push(cluster_word(block + 1000, 0, 10'h3FF));
  wait_ns(3000.0);
  read_status_core(8, core);
  if (core[3] !== 1'b0)
    fail("ring map: cal_silent stays 1 after a calorimeter time marker");

  // An update in a running fill is pending until the next fill_sync, and the enables of the
  // running fill stay
  later = map_effect;
  later.stream_enable = 8'h5A;
  map_config = config_word(later);
  map_scan("CONFIG in a running fill", IR_CONFIG, CONFIG_BITS, scan_t'(map_config));
  map_flags("CONFIG written in a running fill", 1'b0, 1);
  read_status_sys(8 + 48 * 8, sys_before);
  directed_time = block + 2000;
  wait_ns(2000.0);
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++)
    if (dead_drops_of(sys, s) != dead_drops_of(sys_before, s))
      fail($sformatf("ring map: stream %0d dead_drops went from %0d to %0d before the pending stream_enable applies", s,
                     dead_drops_of(sys_before, s), dead_drops_of(sys, s)));

  // Every offset at the saturation limit: time + offset = 0x3FFFFF passes, one more saturates
  directed_step = "ring map offsets";
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);
  for (int s = 0; s < 8; s++) begin
    map_hit(s, 22'h3FFFFF, 20 + 100 * s);
    map_hit(s, 22'h3FFFFF + 1, 60 + 100 * s);
  end
  wait_scripts();
  first_frame = $realtime;
  last_frame = 0.0;
  for (int s = 0; s < 8; s++) begin
    real frame;
    frame = SYS_PHASE + SYS_PERIOD * real'(word_cycle[s]);
    if (frame < first_frame)
      first_frame = frame;
    if (frame > last_frame)
      last_frame = frame;
  end

  // dead_timeout 1000: the silent links are alive 60 cycles before it and dead 60 cycles after
  wait_until(last_frame + 940.0 * SYS_PERIOD - 1000.0);
  read_status_core(144, core);
  if (status_trigger_time > first_frame + 980.0 * SYS_PERIOD)
    fail("bench: the ring map's first dead_timeout snapshot came late");
  if (core[143:136] !== 8'h00)
    fail($sformatf("ring map: stream_dead is %b %.0f clk_sys cycles after the last frame bit, dead_timeout 1000", core[143:136],
                   (status_trigger_time - last_frame) / SYS_PERIOD));
  wait_until(last_frame + 1060.0 * SYS_PERIOD - 1000.0);
  read_status_core(144, core);
  if (status_trigger_time < last_frame + 1020.0 * SYS_PERIOD)
    fail("bench: the ring map's second dead_timeout snapshot came early");
  if (core[143:136] !== 8'hFF)
    fail($sformatf("ring map: stream_dead is %b %.0f clk_sys cycles after the first frame bit, dead_timeout 1000", core[143:136],
                   (status_trigger_time - first_frame) / SYS_PERIOD));

  read_status_sys(8 + 48 * 8, sys_before);
  for (int s = 0; s < 8; s++)
    if (sys_before[8 + 48 * s + 32 +: 8] != 8'd1)
      fail($sformatf("ring map: stream %0d saturations is %0d for offset %h at the limit, expected 1", s,
                     sys_before[8 + 48 * s + 32 +: 8], map_effect.offset[s]));

  // The next fill applies the enables: streams 0, 2, 5 and 7 now drop every word as dead
  directed_markers = 1'b1;
  next_fill();
  active_config = later;
  wait_ns(3000.0);
  map_flags("CONFIG update after the fill_sync", 1'b0, 0);
  directed_time = 500;
  wait_ns(2000.0);
  read_status_sys(8 + 48 * 8, sys);
  for (int s = 0; s < 8; s++) begin
    if (later.stream_enable[s] && dead_drops_of(sys, s) != dead_drops_of(sys_before, s))
      fail($sformatf("ring map: enabled stream %0d dead_drops went from %0d to %0d", s, dead_drops_of(sys_before, s),
                     dead_drops_of(sys, s)));
    if (!later.stream_enable[s] && dead_drops_of(sys, s) < dead_drops_of(sys_before, s) + 8'd2)
      fail($sformatf("ring map: disabled stream %0d dead_drops went only from %0d to %0d over two words", s,
                     dead_drops_of(sys_before, s), dead_drops_of(sys, s)));
  end
  map_expect_config("after the fill that applied it");
  map_effect = later;
endtask

// CONTROL bits at work: each soft reset clears its own domain's counters, sort_run holds the merge

task automatic map_control_effects();
  logic [191:0] core;
  logic [447:0] sys;
  logic [447:0] sys_before;
  real cleared;
  int merged;

  // Quiet links, so that no word is counted while the interfaces are closed
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);

  // Core reset: the core counters restart, the sys counters stay
  read_status_sys(STATUS_SYS_BITS, sys_before);
  soft_reset_set(1'b1, 1'b0);
  map_control = MAP_CONTROL_WORDS[2];
  map_expect_control("in a core reset");
  soft_reset_clear();
  map_control = MAP_CONTROL_RESET;
  cleared = last_reset_end;
  wait_ns(2000.0);
  read_status_core(72, core);
  if (merged_hits_of(core) != 0 || real'(core_cycles_of(core)) > (status_trigger_time - cleared) / core_period)
    fail($sformatf("ring map: after the core reset merged_hits is %0d and core_cycles %0d", merged_hits_of(core), core_cycles_of(core)));
  read_status_sys(STATUS_SYS_BITS, sys);
  for (int s = 0; s < 8; s++)
    if (sys[8 + 48 * s + 32 +: 8] != sys_before[8 + 48 * s + 32 +: 8] || sys[399:392] != sys_before[399:392])
      fail($sformatf("ring map: the core reset changed stream %0d saturations (%0d to %0d) or fill_number (%0d to %0d)", s,
                     sys_before[8 + 48 * s + 32 +: 8], sys[8 + 48 * s + 32 +: 8], sys_before[399:392], sys[399:392]));

  // Sys reset: every sys counter but fill_number clears
  soft_reset_set(1'b0, 1'b1);
  map_control = MAP_CONTROL_WORDS[3];
  map_expect_control("in a sys reset");
  soft_reset_clear();
  map_control = MAP_CONTROL_RESET;
  wait_ns(2000.0);
  read_status_sys(STATUS_SYS_BITS, sys);
  if (sys[391:8] !== '0 || sys[447:400] !== '0 || sys[399:392] !== sys_before[399:392])
    fail($sformatf("ring map: after the sys reset the counters are%s zero and fill_number went from %0d to %0d",
                   (sys[391:8] === '0 && sys[447:400] === '0) ? "" : " not", sys_before[399:392], sys[399:392]));

  // Both
  soft_reset_set(1'b1, 1'b1);
  map_control = MAP_CONTROL_WORDS[4];
  map_expect_control("in both soft resets");
  soft_reset_clear();
  map_control = MAP_CONTROL_RESET;
  wait_ns(2000.0);
  map_expect_config("after the soft resets");

  // sort_run 0 holds the hits in the buffers until it is 1 again
  directed_markers = 1'b1;
  next_fill();
  wait_ns(2000.0);
  read_status_core(72, core);
  merged = int'(merged_hits_of(core));
  map_scan("CONTROL sorting stopped", IR_CONTROL, CONTROL_BITS, scan_t'(MAP_CONTROL_WORDS[5]));
  map_control = MAP_CONTROL_WORDS[5];
  map_expect_control("with sorting stopped");
  directed_step = "ring map sort_run";
  directed_time = 4900;
  map_hit(1, 5000, 800);
  map_hit(3, 5010, 801);
  directed_expected.push_back(candidate_word(1'b0, 2, 5010, 10, 0, 0));
  map_close(5600);
  cal_push(cluster_word(6000, 0, 10'h3FF));
  wait_ns(3000.0);
  read_status_core(72, core);
  if (int'(merged_hits_of(core)) != merged || directed_expected.size() != 1)
    fail($sformatf("ring map: with sort_run 0 merged_hits went from %0d to %0d", merged, merged_hits_of(core)));
  map_scan("CONTROL sorting on", IR_CONTROL, CONTROL_BITS, scan_t'(MAP_CONTROL_RESET));
  map_control = MAP_CONTROL_RESET;
  wait_directed(20000.0);
  read_status_core(72, core);
  if (int'(merged_hits_of(core)) != merged + 2)
    fail($sformatf("ring map: after sort_run 1 merged_hits went from %0d to %0d over two hits", merged, merged_hits_of(core)));
endtask

// A ring controller reset keeps both registers, rst_n restores their reset words

task automatic map_resets();
  scan_t value;
  map_scan("CONTROL sorting stopped", IR_CONTROL, CONTROL_BITS, scan_t'(MAP_CONTROL_WORDS[5]));
  map_control = MAP_CONTROL_WORDS[5];
  ring_reset_tap();
  check_bypass("ring map ring reset");
  map_expect_config("after a ring controller reset");
  map_expect_control("after a ring controller reset");
  directed_markers = 1'b0;
  while (links_busy(0))
    @(posedge clk_sys);
  wait_daq_quiet(5000.0);
  check_directed = 1'b0;
  chip_start();
  map_config = MAP_CONFIG_RESET[188:0];
  map_control = MAP_CONTROL_RESET;
  map_expect_config("after rst_n");
  map_expect_control("after rst_n");
  read_status_sys(STATUS_SYS_BITS, value);
  compare_status("STATUS_SYS", "after rst_n", value[447:0], 448'(1), '1, STATUS_SYS_BITS);
endtask

task automatic test_ring_map();
  links_init();
  check_generated = 1'b0;
  check_directed = 1'b0;
  link_mode = 4;
  ready_mode = READY_ALWAYS;
  cal_skip_eof = 1'b0;
  cal_far_marker = 1'b0;
  chip_start();
  active_config = default_config();
  map_reset_values();
  map_config_rules();
  map_control_rules();
  map_config_patterns();
  map_control_patterns();
  map_config_effects();
  map_control_effects();
  map_resets();

  // Leave the bench as a fresh run finds it
  directed_expected.delete();
  directed_markers = 1'b0;
  link_mode = 0;
  cal_queue.delete();
  active_config = default_config();
endtask
