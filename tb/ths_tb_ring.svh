// Register ring host: TAP sequences, CRC, register values

// Wide enough for STATUS_SYS with eight more bits behind it (456)
typedef logic [511:0] scan_t;

// Configuration fields as the bench keeps them
typedef struct {
  logic [7:0] stream_enable;
  logic [11:0] offset [8];
  logic [15:0] dead_timeout;
  logic [11:0] assoc_window;
  logic [3:0] straw_distance;
  logic [4:0] min_size;
  logic [11:0] cal_pre;
  logic [11:0] cal_post;
  logic [15:0] cal_timeout;
} bench_config_t;

logic [3:0] ring_ir = IR_BYPASS;
real ring_update_time = 0.0;
real status_trigger_time = 0.0;
bench_config_t active_config;

// Functions that touch no bench state carry no_inline_task, so that Verilator compiles each of
// them once rather than at every call
function automatic logic [7:0] crc8(input scan_t payload, input int length);
  /*verilator no_inline_task*/
  logic [7:0] crc;
  logic feedback;
  crc = 8'hFF;
  for (int i = 0; i < length; i++) begin
    feedback = crc[7] ^ payload[i];
    crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  end
  return crc;
endfunction

function automatic bench_config_t default_config();
  /*verilator no_inline_task*/
  bench_config_t value;
  value.stream_enable = 8'hFF;
  for (int s = 0; s < 8; s++)
    value.offset[s] = 12'd0;
  value.dead_timeout = 16'd2000;
  value.assoc_window = 12'd160;
  value.straw_distance = 4'd2;
  value.min_size = 5'd3;
  value.cal_pre = 12'd40;
  value.cal_post = 12'd200;
  value.cal_timeout = 16'd2400;
  return value;
endfunction

function automatic logic [188:0] config_word(input bench_config_t value);
  /*verilator no_inline_task*/
  logic [188:0] word;
  word = '0;
  word[7:0] = value.stream_enable;
  for (int s = 0; s < 8; s++)
    word[8 + 12 * s +: 12] = value.offset[s];
  word[119:104] = value.dead_timeout;
  word[131:120] = value.assoc_window;
  word[135:132] = value.straw_distance;
  word[140:136] = value.min_size;
  word[152:141] = value.cal_pre;
  word[164:153] = value.cal_post;
  word[180:165] = value.cal_timeout;
  word[188:181] = crc8(scan_t'(word[180:0]), 181);
  return word;
endfunction

function automatic bench_config_t config_fields(input logic [188:0] word);
  /*verilator no_inline_task*/
  bench_config_t value;
  value.stream_enable = word[7:0];
  for (int s = 0; s < 8; s++)
    value.offset[s] = word[8 + 12 * s +: 12];
  value.dead_timeout = word[119:104];
  value.assoc_window = word[131:120];
  value.straw_distance = word[135:132];
  value.min_size = word[140:136];
  value.cal_pre = word[152:141];
  value.cal_post = word[164:153];
  value.cal_timeout = word[180:165];
  return value;
endfunction

function automatic logic [15:0] control_word(input bit reset_core, input bit reset_sys, input bit sort_run, input bit snapshot);
  /*verilator no_inline_task*/
  logic [7:0] payload;
  payload = {4'b0000, snapshot, sort_run, reset_sys, reset_core};
  return {crc8(scan_t'(payload), 8), payload};
endfunction

// Ring programs: one entry per clk_ring cycle, run by the one process that drives the ring pins
localparam int RING_STEPS = 1100;
bit ring_step_mode [RING_STEPS];
bit ring_step_data [RING_STEPS];
bit ring_step_seen [RING_STEPS];
int ring_steps = 0;
int ring_mark = -1;
int ring_posted = 0;
int ring_done = 0;

// The usual scans are built and read back by the ring process itself. Verilator expands a task
// at every call, so the callers only post the operation, which keeps the run processes small.
typedef enum int {RING_PROGRAM, RING_IDLE, RING_RESET, RING_IR_SCAN, RING_DR_SHIFT, RING_DR_SCAN, RING_READ} ring_operation_t;
ring_operation_t ring_operation = RING_PROGRAM;
int ring_length = 0;
int ring_wait = 0;
scan_t ring_data = '0;
scan_t ring_seen = '0;
real ring_ir_time = 0.0;

function automatic void ring_add(input logic mode, input logic data);
  ring_step_mode[ring_steps] = mode;
  ring_step_data[ring_steps] = data;
  ring_steps++;
endfunction

// The next step added is the one whose rising edge enters Update-IR or Update-DR
function automatic void ring_add_update();
  ring_mark = ring_steps;
  ring_add(1'b1, 1'b0);
endfunction

// Five clocks with ring_mode high, then Run-Test/Idle
function automatic void ring_add_reset();
  for (int i = 0; i < 5; i++)
    ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_ir = IR_BYPASS;
endfunction

// From Run-Test/Idle: Capture-IR, the instruction through Shift-IR, then Update-IR and back
function automatic void ring_add_ir(input logic [3:0] ir);
  ring_add(1'b1, 1'b0);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < 4; i++)
    ring_add(i == 3, ir[i]);
  ring_add_update();
  ring_add(1'b0, 1'b0);
endfunction

// From Run-Test/Idle: Capture-DR, length bits through Shift-DR, then Update-DR
function automatic void ring_add_dr(input int length, input scan_t data);
  ring_add(1'b1, 1'b0);
  ring_add(1'b0, 1'b0);
  ring_add(1'b0, 1'b0);
  for (int i = 0; i < length; i++)
    ring_add(i == length - 1, data[i]);
  ring_add_update();
endfunction

function automatic scan_t ring_dr_seen(input int length);
  scan_t seen;
  seen = '0;
  for (int i = 0; i < length; i++)
    seen[i] = ring_step_seen[3 + i];
  return seen;
endfunction

// Mode and data change after the falling edge, ring_out is read at the rising edge
task automatic ring_drive();
  for (int i = 0; i < ring_steps; i++) begin
    @(negedge clk_ring);
    #(1.0);
    ring_mode = ring_step_mode[i];
    ring_in = ring_step_data[i];
    @(posedge clk_ring);
    ring_step_seen[i] = ring_out;
    if (i == ring_mark)
      ring_update_time = $realtime;
  end
  ring_steps = 0;
  ring_mark = -1;
endtask

task automatic ring_check_ir(input logic [3:0] ir);
  logic [3:0] captured;
  for (int i = 0; i < 4; i++)
    captured[i] = ring_step_seen[4 + i];
  ring_ir = ir;
  if (captured !== IR_CAPTURE)
    fail($sformatf("ring: Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
endtask

// Ring process
initial begin
  forever begin
    wait (ring_done != ring_posted);
    case (ring_operation)
      RING_IDLE:
        for (int i = 0; i < ring_length; i++)
          ring_add(1'b0, 1'b0);
      RING_RESET:
        ring_add_reset();
      RING_IR_SCAN, RING_READ:
        ring_add_ir(ring_data[3:0]);
      RING_DR_SHIFT:
        ring_add_dr(ring_length, ring_data);
      RING_DR_SCAN: begin
        ring_add_dr(ring_length, ring_data);
        ring_add(1'b0, 1'b0);
      end
      default: ;
    endcase
    ring_drive();
    if (ring_operation == RING_IR_SCAN || ring_operation == RING_READ)
      ring_check_ir(ring_data[3:0]);

    // Status read: the wait after the trigger, then a capture with zeros shifted in
    if (ring_operation == RING_READ) begin
      ring_ir_time = ring_update_time;
      for (int i = 0; i < ring_wait; i++)
        ring_add(1'b0, 1'b0);
      ring_drive();
      ring_add_dr(ring_length, '0);
      ring_add(1'b0, 1'b0);
      ring_drive();
    end
    if (ring_operation == RING_DR_SHIFT || ring_operation == RING_DR_SCAN || ring_operation == RING_READ)
      ring_seen = ring_dr_seen(ring_length);
    ring_done = ring_posted;
  end
end

// The data of a scan goes in ring_data beforehand
task automatic ring_start(input ring_operation_t operation, input int length);
  ring_operation = operation;
  ring_length = length;
  ring_posted++;
  wait (ring_done == ring_posted);
endtask

// The program built with ring_add
task automatic ring_run();
  ring_start(RING_PROGRAM, 0);
endtask

task automatic ring_tms(input logic mode);
  ring_add(mode, 1'b0);
  ring_run();
endtask

task automatic ring_idle(input int cycles);
  ring_start(RING_IDLE, cycles);
endtask

task automatic ring_reset_tap();
  ring_start(RING_RESET, 0);
endtask

task automatic ring_ir_scan(input logic [3:0] ir);
  ring_data = scan_t'(ir);
  ring_start(RING_IR_SCAN, 4);
endtask

task automatic ring_select(input logic [3:0] ir);
  if (ring_ir != ir)
    ring_ir_scan(ir);
endtask

// Stops in Update-DR, so the caller knows the moment of the update
task automatic ring_dr_shift(input int length, input scan_t data, output scan_t seen);
  ring_data = data;
  ring_start(RING_DR_SHIFT, length);
  seen = ring_seen;
endtask

task automatic ring_dr_scan(input int length, input scan_t data, output scan_t seen);
  ring_data = data;
  ring_start(RING_DR_SCAN, length);
  seen = ring_seen;
endtask

// Update-IR, the given clk_ring cycles in Run-Test/Idle, then a capture of length bits
task automatic ring_read(input logic [3:0] ir, input int cycles, input int length, output scan_t seen);
  ring_data = scan_t'(ir);
  ring_wait = cycles;
  ring_start(RING_READ, length);
  seen = ring_seen;
endtask

task automatic write_config_word(input logic [188:0] word);
  scan_t seen;
  ring_select(IR_CONFIG);
  ring_dr_scan(CONFIG_BITS, scan_t'(word), seen);
endtask

task automatic write_config(input bench_config_t value);
  write_config_word(config_word(value));
endtask

task automatic write_control_word(input logic [15:0] word);
  scan_t seen;
  ring_select(IR_CONTROL);
  ring_dr_scan(CONTROL_BITS, scan_t'(word), seen);
endtask

task automatic write_control(input bit reset_core, input bit reset_sys, input bit sort_run, input bit snapshot);
  write_control_word(control_word(reset_core, reset_sys, sort_run, snapshot));
endtask

// Readback shifts in a harmless value with its CRC inverted, so the Update-DR that ends it is refused
task automatic read_config(output logic [188:0] word);
  scan_t seen;
  logic [188:0] shifted;
  shifted = config_word(active_config);
  shifted[188:181] = ~shifted[188:181];
  ring_select(IR_CONFIG);
  ring_dr_scan(CONFIG_BITS, scan_t'(shifted), seen);
  word = seen[188:0];
endtask

task automatic read_control(output logic [15:0] word);
  scan_t seen;
  logic [15:0] shifted;
  shifted = control_word(1'b0, 1'b0, 1'b1, 1'b0);
  shifted[15:8] = ~shifted[15:8];
  ring_select(IR_CONTROL);
  ring_dr_scan(CONTROL_BITS, scan_t'(shifted), seen);
  word = seen[15:0];
endtask

// Fresh snapshot through Update-IR, the wait the ring asks for, then Capture-DR
task automatic read_status(input logic [3:0] ir, input int length, output scan_t value);
  ring_read(ir, 8, length, value);
  status_trigger_time = ring_ir_time;
  if (value[0] !== 1'b1)
    fail($sformatf("ring: snapshot_done is 0 in %s", ir == IR_STATUS_CORE ? "STATUS_CORE" : "STATUS_SYS"));
endtask

task automatic read_status_core(input int length, output logic [191:0] value);
  scan_t seen;
  read_status(IR_STATUS_CORE, length, seen);
  value = seen[191:0];
endtask

task automatic read_status_sys(input int length, output logic [447:0] value);
  scan_t seen;
  read_status(IR_STATUS_SYS, length, seen);
  value = seen[447:0];
endtask

// Status field names, for messages
function automatic string status_core_field(input int position);
  /*verilator no_inline_task*/
  if (position == 0) return "snapshot_done";
  if (position == 1) return "update_rejected";
  if (position == 2) return "config_pending";
  if (position == 3) return "cal_silent";
  if (position < 8) return "zero[7:4]";
  if (position < 40) return "merged_hits";
  if (position < 72) return "core_cycles";
  if (position < 80) return "fill_number";
  if (position < 88) return "fill_mismatches";
  if (position < 96) return "displaced";
  if (position < 112) return "discarded";
  if (position < 128) return "records_built";
  if (position < 136) return "cal_timeouts";
  if (position < 144) return "stream_dead";
  return "zero[191:144]";
endfunction

function automatic string status_sys_field(input int position);
  /*verilator no_inline_task*/
  string names [6] = '{"ctrl_drops", "late_drops", "overflow_drops", "dead_drops", "saturations", "frame_errors"};
  if (position == 0) return "snapshot_done";
  if (position < 8) return "zero[7:1]";
  if (position < 392) return $sformatf("stream%0d.%s", (position - 8) / 48, names[((position - 8) % 48) / 8]);
  if (position < 400) return "fill_number";
  if (position < 408) return "cal_ctrl_drops";
  if (position < 416) return "cal_beat_errors";
  if (position < 424) return "cal_reset_drops";
  if (position < 432) return "cal_eof_missing";
  return "record_drops";
endfunction

function automatic string config_field(input int position);
  /*verilator no_inline_task*/
  if (position < 8) return "stream_enable";
  if (position < 104) return $sformatf("offset of stream %0d", (position - 8) / 12);
  if (position < 120) return "dead_timeout";
  if (position < 132) return "assoc_window";
  if (position < 136) return "straw_distance";
  if (position < 141) return "min_size";
  if (position < 153) return "cal_pre";
  if (position < 165) return "cal_post";
  if (position < 181) return "cal_timeout";
  return "CRC";
endfunction

function automatic string control_field(input int position);
  /*verilator no_inline_task*/
  if (position == 0) return "soft_reset_core";
  if (position == 1) return "soft_reset_sys";
  if (position == 2) return "sort_run";
  if (position == 3) return "snapshot";
  if (position < 8) return "zero[7:4]";
  return "CRC";
endfunction

function automatic string register_field(input string name, input int position);
  /*verilator no_inline_task*/
  if (name == "CONFIG") return config_field(position);
  if (name == "CONTROL") return control_field(position);
  if (name == "STATUS_CORE") return status_core_field(position);
  return status_sys_field(position);
endfunction

function automatic logic [7:0] dead_drops_of(input logic [447:0] status, input int stream);
  /*verilator no_inline_task*/
  return status[8 + 48 * stream + 24 +: 8];
endfunction

function automatic logic [31:0] merged_hits_of(input logic [191:0] status);
  return status[39:8];
endfunction

function automatic logic [31:0] core_cycles_of(input logic [191:0] status);
  return status[71:40];
endfunction
