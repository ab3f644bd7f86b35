// DAQ receiver: ready pattern, record assembly, record checks

localparam int RECORD_LINES = 1 << 16;
localparam logic [63:0] RECORD_END = 64'hFFFFFFFFFFFFFFFF;

// Ready pattern: always, the 16-bit Galois LFSR (taps 0xB400), mostly ready, or held low
// or ready until the beat of position ready_hold_at is offered, which the chip must then hold
typedef enum int {READY_ALWAYS, READY_LFSR, READY_MOSTLY, READY_LOW, READY_HOLD} ready_mode_t;
ready_mode_t ready_mode = READY_ALWAYS;
logic [15:0] ready_lfsr = 16'h0001;
int ready_hold_at = 0;

// Offered beat of the previous cycle
bit daq_valid_last = 1'b0;
bit daq_offered = 1'b0;
logic [11:0] daq_offered_data = '0;
int daq_offered_position = 0;

// Record assembly
logic [11:0] rx_beats [6];
int rx_count = 0;
bit rx_reset_seen = 1'b0;
bit rx_began_in_reset = 1'b0;
real rx_first_beat_time = 0.0;
int records_received = 0;
int candidates_received = 0;
int trailers_received = 0;
logic [63:0] trailer_log [$];
logic [63:0] record_log [$];
int matched_received = 0;
real last_record_time = 0.0;

// Beat position when a reset closed the port, for the sweep
int daq_reset_beat = -1;

// Case comparison
logic [63:0] records_mem [RECORD_LINES];
bit compare_records = 1'b0;
int expected_next = 0;
int expected_count = 0;
int case_last_time = -1;

// Generated traffic
bit check_generated = 1'b0;
bit seen_last [int];
int last_time_global = -1;
int trailers_expected [$];
int optional_trailers = 0;
int trailers_checked = 0;
int matches_checked = 0;
real record_latency_limit = 0.0;
real latency_from = 0.0;
real latency_worst = 0.0;

// Directed runs: the candidate records expected, in order
bit check_directed = 1'b0;
string directed_step = "";
logic [63:0] directed_expected [$];

function automatic logic [15:0] lfsr_next(input logic [15:0] value);
  return value[0] ? (value >> 1) ^ 16'hB400 : value >> 1;
endfunction

function automatic string record_text(input logic [63:0] record);
  /*verilator no_inline_task*/
  if (record[63:62] == 2'b01)
    return $sformatf("candidate %h (matched %0d hits %0d last %0d duration %0d energy %0d crystal %0d)",
                     record, record[61], record[60:56], record[55:34], record[33:26], record[25:10], record[9:0]);
  if (record[63:62] == 2'b10)
    return $sformatf("trailer %h (fill %0d hits %0d candidates %0d discarded %0d)",
                     record, record[61:54], record[53:30], record[29:14], record[13:0]);
  return $sformatf("record %h of type %b", record, record[63:62]);
endfunction

task automatic daq_reset_seen();
  int kept [$];
  rx_reset_seen = 1'b1;

  // A trailer still on its way may be lost with the reset
  foreach (trailers_expected[i]) begin
    int ended;
    ended = trailers_expected[i];
    if (ended + 1 < fills.size() && fills[ended + 1].start_time > $realtime - 30000.0)
      optional_trailers++;
    else
      kept.push_back(ended);
  end
  trailers_expected = kept;
endtask

// The marker that ends a fill brings its trailer, except the first marker after a core reset
task automatic daq_fill_ended(input int ended, input bit certain);
  if (ended < 1)
    return;
  if (fills[ended].mode == FATE_ACCEPT && !fills[ended].disturbed)
    trailers_expected.push_back(ended);
  else if (!(fills[ended].core_reset && certain))
    optional_trailers++;
endtask

task automatic daq_step();
  bit valid_now;
  logic [11:0] data_now;
  bit ready;
  valid_now = daq_valid;
  data_now = daq_data;

  // An offered beat stays until it is taken
  if (checks_on && daq_offered && !in_reset_window()) begin
    assert (valid_now === 1'b1 && data_now === daq_offered_data)
    else fail($sformatf("DAQ beat %h withdrawn or changed to %b/%h before it was taken", daq_offered_data, valid_now, data_now));
  end

  // Beat position at the moment a reset closed the port
  if (!valid_now && daq_valid_last && reset_requested() && daq_reset_beat < 0)
    daq_reset_beat = daq_offered ? daq_offered_position : rx_count;

  case (ready_mode)
    READY_ALWAYS: ready = 1'b1;
    READY_LFSR: ready = ready_lfsr[0];
    READY_MOSTLY: ready = ready_lfsr[0] | ready_lfsr[1];
    READY_HOLD: ready = !valid_now || (data_now[11] ? 0 : rx_count) != ready_hold_at;
    default: ready = 1'b0;
  endcase
  if (ready_mode != READY_ALWAYS && (link_mode != 1 || case_cycle() >= 0))
    ready_lfsr = lfsr_next(ready_lfsr);
  if (link_mode == 1 && case_cycle() < 0)
    ready = 1'b1;
  if (link_mode == 3)
    ready = 1'($urandom_range(1));
  daq_ready = ready;

  // Nothing is judged before the first reset, nor while rst_n is low
  if (valid_now && ready && checks_on && rst_n)
    daq_beat(data_now);
  daq_valid_last = valid_now;
  daq_offered = valid_now && !ready;
  daq_offered_data = data_now;
  daq_offered_position = data_now[11] ? 0 : rx_count;
endtask

task automatic daq_beat(input logic [11:0] beat);
  logic [63:0] record;
  if (beat[11]) begin
    if (rx_count != 0 && !rx_reset_seen && !rx_began_in_reset && !in_reset_window())
      fail($sformatf("DAQ record abandoned after %0d beats outside a reset", rx_count));
    rx_count = 0;
    rx_reset_seen = 1'b0;
    rx_began_in_reset = in_reset_window();
    rx_first_beat_time = $realtime;
  end
  else if (rx_count == 0) begin
    fail($sformatf("DAQ beat %h without the first-beat flag where a record starts", beat));
    return;
  end
  if (trace)
    note($sformatf("DAQ beat %0d: %h", rx_count, beat));
  rx_beats[rx_count] = beat;
  rx_count++;
  if (rx_count < 6)
    return;
  rx_count = 0;
  if (beat[1:0] != 2'b00)
    fail($sformatf("DAQ beat 5 %h has bits [1:0] set", beat));
  record = {rx_beats[0][10:0], rx_beats[1][10:0], rx_beats[2][10:0], rx_beats[3][10:0], rx_beats[4][10:0], rx_beats[5][10:2]};
  handle_record(record);
endtask

task automatic handle_record(input logic [63:0] record);
  records_received++;
  record_log.push_back(record);
  last_record_time = $realtime;
  if (record[63:62] == 2'b01)
    candidates_received++;
  else if (record[63:62] == 2'b10) begin
    trailers_received++;
    trailer_log.push_back(record);
  end
  else begin
    fail($sformatf("DAQ record %0d is a %s", records_received - 1, record_text(record)));
    return;
  end
  if (record[63:62] == 2'b01 && record[61])
    matched_received++;
  if (compare_records)
    compare_case_record(record);
  if (check_generated)
    check_generated_record(record);
  if (check_directed)
    check_directed_record(record);
endtask

function automatic logic [63:0] candidate_word(input bit matched, input int hits, input int last_time, input int duration,
                                               input int energy, input int crystal);
  /*verilator no_inline_task*/
  return {2'b01, matched, hits[4:0], last_time[21:0], duration[7:0], energy[15:0], crystal[9:0]};
endfunction

task automatic check_directed_record(input logic [63:0] record);
  if (record[63:62] != 2'b01)
    return;
  if (directed_expected.size() == 0) begin
    fail($sformatf("%s: %s is extra", directed_step, record_text(record)));
    return;
  end
  if (record !== directed_expected[0])
    fail($sformatf("%s: expected %s, seen %s", directed_step, record_text(directed_expected[0]), record_text(record)));
  void'(directed_expected.pop_front());
endtask

// Until no record has come for the given time
task automatic wait_daq_quiet(input real gap);
  while ($realtime - last_record_time < gap)
    @(posedge clk_sys);
endtask

task automatic wait_directed(input real limit);
  real deadline;
  deadline = $realtime + limit;
  while (directed_expected.size() > 0 && $realtime < deadline)
    @(posedge clk_sys);
  if (directed_expected.size() > 0)
    fail($sformatf("%s: %0d expected records did not arrive, the next is %s", directed_step, directed_expected.size(),
                   record_text(directed_expected[0])));
  directed_expected.delete();
endtask

task automatic compare_case_record(input logic [63:0] record);
  if (expected_next >= expected_count) begin
    fail($sformatf("DAQ record %0d is extra (%0d expected): %s", expected_next, expected_count, record_text(record)));
    expected_next++;
    return;
  end
  if (record !== records_mem[expected_next])
    fail($sformatf("DAQ record %0d: expected %s, seen %s", expected_next, record_text(records_mem[expected_next]), record_text(record)));
  expected_next++;

  // Candidates leave in order of their last hit time within a fill
  if (record[63:62] == 2'b10)
    case_last_time = -1;
  else begin
    if (int'(record[55:34]) < case_last_time)
      fail($sformatf("DAQ record %0d: last hit time %0d is earlier than the previous candidate's %0d", expected_next - 1, record[55:34], case_last_time));
    case_last_time = int'(record[55:34]);
  end
endtask

// Checks of a record against the traffic that the bench generated
task automatic check_generated_record(input logic [63:0] record);
  int last_time;
  int first_time;
  int fill;
  int energy;
  int want;
  string what;
  what = record_text(record);
  if (record[63:62] == 2'b10) begin
    check_trailer(record);
    return;
  end
  last_time = int'(record[55:34]);
  energy = int'(record[25:10]);

  if (record[60:56] < active_config.min_size)
    fail($sformatf("%s: fewer hits than min_size %0d", what, active_config.min_size));
  if (seen_last.exists(last_time))
    fail($sformatf("%s: duplicate of an earlier record", what));
  seen_last[last_time] = 1'b1;
  if (last_time < last_time_global)
    fail($sformatf("%s: last hit time is earlier than the previous candidate's %0d", what, last_time_global));
  last_time_global = last_time;

  if (!hits.exists(last_time)) begin
    fail($sformatf("%s: no hit was sent at its last hit time", what));
    return;
  end
  if (hits[last_time].fate == FATE_DROP)
    fail($sformatf("%s: its last hit (link %0d, cycle %0d) should have been dropped", what, hits[last_time].link, hits[last_time].cycle));
  fill = hits[last_time].fill;
  fills[fill].records++;
  if (record[33:26] != 8'd255) begin
    first_time = last_time - int'(record[33:26]);
    if (!hits.exists(first_time))
      fail($sformatf("%s: no hit was sent at its first hit time %0d", what, first_time));
    else if (hits[first_time].fate == FATE_DROP)
      fail($sformatf("%s: its first hit (link %0d, cycle %0d) should have been dropped", what, hits[first_time].link, hits[first_time].cycle));
    else if (hits[first_time].fill != fill)
      fail($sformatf("%s: its first and last hits are from different fills", what));
  end

  // Record latency from the last hit's word to the record's first beat
  if (record_latency_limit > 0.0 && hits[last_time].cycle >= 0) begin
    real latency;
    latency = rx_first_beat_time - (SYS_PHASE + SYS_PERIOD * real'(hits[last_time].cycle - 1));
    if (rx_first_beat_time > latency_from && latency > latency_worst)
      latency_worst = latency;
    if (rx_first_beat_time > latency_from && latency > record_latency_limit)
      fail($sformatf("%s: arrived %.0f ns after its last hit, limit %.0f ns", what, latency, record_latency_limit));
  end

  // Match
  if (!record[61]) begin
    if (record[25:0] != 26'd0)
      fail($sformatf("%s: unmatched with a nonzero energy or crystal", what));
  end
  else if (!clusters.exists(energy))
    fail($sformatf("%s: matched to a cluster that was never sent", what));
  else begin
    if (clusters[energy].crystal != record[9:0])
      fail($sformatf("%s: the cluster of energy %0d has crystal %0d", what, energy, clusters[energy].crystal));
    if (clusters[energy].fate == FATE_DROP)
      fail($sformatf("%s: matched to a cluster that should have been dropped", what));
    if (clusters[energy].fill != fill)
      fail($sformatf("%s: matched to a cluster of another fill", what));
    if (clusters[energy].cluster_time > last_time + int'(active_config.cal_post)
        || clusters[energy].cluster_time < last_time - int'(active_config.cal_pre))
      fail($sformatf("%s: cluster time %0d is outside the match window", what, clusters[energy].cluster_time));
  end

  // In a fill that nothing disturbed, the match is the earliest cluster in the window
  if (fills[fill].mode == FATE_ACCEPT && !fills[fill].disturbed && !fills[fill].silent) begin
    want = expected_match(fill, last_time);
    matches_checked++;
    if (want != (record[61] ? energy : 0))
      fail($sformatf("%s: expected %s (last hit sent in cycle %0d, record at cycle %0d)", what,
                     want == 0 ? "no match" : $sformatf("a match with the cluster of energy %0d at time %0d, made in cycle %0d, sent in cycle %0d",
                                                        want, clusters[want].cluster_time, clusters[want].made_cycle, clusters[want].sent_cycle),
                     hits[last_time].cycle, sys_cycle));
  end
endtask

task automatic check_trailer(input logic [63:0] record);
  int ended;
  int hits_merged;
  bit number_ok;
  bit counts_ok;
  hits_merged = 0;
  if (trailers_expected.size() > 0) begin
    ended = trailers_expected[0];
    hits_merged = fills[ended].hits_accept > 24'hFFFFFF ? 24'hFFFFFF : fills[ended].hits_accept;
    number_ok = fills[ended].chip_number < 0 || fills[ended].chip_number == int'(record[61:54]);
    counts_ok = int'(record[53:30]) == hits_merged && int'(record[29:14]) == fills[ended].records;
    if (number_ok && (fills[ended].chip_number >= 0 || counts_ok)) begin
      void'(trailers_expected.pop_front());
      trailers_checked++;
      if (!counts_ok)
        fail($sformatf("%s: for bench fill %0d expected %0d hits merged and %0d candidate records (as received)",
                       record_text(record), ended, hits_merged, fills[ended].records));
      return;
    end
  end
  if (optional_trailers > 0) begin
    optional_trailers--;
    return;
  end
  if (trailers_expected.size() > 0)
    fail($sformatf("%s: unexpected; the next trailer should close bench fill %0d (number %0d)",
                   record_text(record), trailers_expected[0], fills[trailers_expected[0]].chip_number));
  else
    fail($sformatf("%s: unexpected; no fill has ended without its trailer", record_text(record)));
endtask
