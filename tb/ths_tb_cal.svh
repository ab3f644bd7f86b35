// Calorimeter: four beats per cluster, respects cal_hold and the restart rules

typedef struct {
  longint start;
  logic [47:0] word;
} cal_item_t;

// A generated cluster, found again by its energy, which is unique in a run
typedef struct {
  int cluster_time;
  logic [9:0] crystal;
  int fill;
  fate_t fate;
  longint made_cycle;
  longint sent_cycle;
} cluster_t;

localparam int CLUSTER_LINES = 1 << 16;

// Case replay
logic [47:0] clusters_mem [CLUSTER_LINES];
int cluster_next = 0;

// Beat engine
cal_item_t cal_queue [$];
bit cal_busy = 1'b0;
logic [47:0] cal_word = '0;
int cal_beat = 0;
bit cal_drove = 1'b0;
bit cal_hold_last = 1'b1;
bit cal_hold_before = 1'b1;
int cal_gap_at = -1;
int cal_gaps_made = 0;
int cal_sent = 0;

// Beat position when a reset closed the port, for the sweep
int cal_reset_beat = -1;

// Generated clusters
bit cal_traffic_on = 1'b0;
bit cal_stopped = 1'b0;
bit cal_back_to_back = 1'b0;
longint cal_next_cycle = 0;
longint cal_marker_cycle = 0;
longint cal_eof_cycle = -1;
int cal_last_time = 0;
int cal_energy = 0;
cluster_t clusters [int];
int fill_clusters [int][$];

// Directed runs: end-of-fill words unless skipped, and optionally a time marker at the top of the range
bit cal_skip_eof = 1'b0;
bit cal_far_marker = 1'b0;
localparam logic [47:0] CAL_FAR_MARKER = {22'h3FFFFF, 16'h0, 10'h3FF};

task automatic cal_fill_started();
  cal_eof_cycle = sys_cycle + 8;
  cal_last_time = fills[fill_index].base;
endtask

function automatic fate_t cluster_fate();
  if (ingress_dropping)
    return $realtime < last_reset_start + RESET_SETTLE_NS ? FATE_UNSURE : FATE_DROP;
  return fills[fill_index].mode;
endfunction

task automatic cal_push(input logic [47:0] word);
  cal_item_t item;
  item.start = 0;
  item.word = word;
  cal_queue.push_back(item);
endtask

// Generated clusters follow the fill time; markers tell the chip how far the calorimeter has got
task automatic cal_generate();
  int now_time;
  int cluster_time;
  logic [9:0] crystal;
  cluster_t made;
  if (cal_eof_cycle == sys_cycle)
    cal_push({8'(fills[fill_index - 1].chip_number), 14'h0, 16'h0, 10'h3FD});
  // The calorimeter never falls far behind, so its end-of-fill words stay in their fills
  if (!cal_traffic_on || traffic_guard || cal_stopped || cal_queue.size() > (cal_back_to_back ? 0 : 3))
    return;
  now_time = fills[fill_index].base + UNITS_PER_CYCLE * int'(sys_cycle - fills[fill_index].start_cycle);
  if (sys_cycle >= cal_next_cycle) begin
    cluster_time = now_time - int'($urandom_range(255));
    if (cluster_time < cal_last_time)
      cluster_time = cal_last_time;
    cal_last_time = cluster_time;
    cal_energy++;
    if (cal_energy > 65535)
      fail("bench: more clusters than energies");
    crystal = 10'($urandom_range(1007));
    made.cluster_time = cluster_time;
    made.crystal = crystal;
    made.fill = fill_index;
    made.fate = cluster_fate();
    made.made_cycle = sys_cycle;
    made.sent_cycle = -1;
    clusters[cal_energy] = made;
    fill_clusters[fill_index].push_back(cal_energy);
    cal_push({cluster_time[21:0], cal_energy[15:0], crystal});
    cal_next_cycle = sys_cycle + (cal_back_to_back ? 4 : $urandom_range(12, 28));
  end
  if (sys_cycle >= cal_marker_cycle) begin
    cluster_time = now_time - 300;
    if (cluster_time < cal_last_time)
      cluster_time = cal_last_time;
    cal_last_time = cluster_time;
    cal_push({cluster_time[21:0], 16'h0, 10'h3FF});
    cal_marker_cycle = sys_cycle + 64;
  end
endtask

// Directed clusters come from the test; the end-of-fill word follows each fill_sync
task automatic cal_directed();
  if (cal_eof_cycle != sys_cycle || cal_skip_eof)
    return;
  cal_push({8'(fills[fill_index - 1].chip_number), 14'h0, 16'h0, 10'h3FD});
  if (cal_far_marker)
    cal_push(CAL_FAR_MARKER);
endtask

function automatic logic [47:0] cluster_word(input int cluster_time, input int energy, input int crystal);
  /*verilator no_inline_task*/
  return {cluster_time[21:0], energy[15:0], crystal[9:0]};
endfunction

task automatic wait_cal_sent();
  while (cal_queue.size() > 0 || cal_busy)
    @(posedge clk_sys);
endtask

// Replayed clusters: each no earlier than its start cycle
task automatic cal_replay();
  cal_item_t item;
  if (case_cycle() < 0)
    return;
  while (cal_queue.size() == 0 && cluster_next + 1 < CLUSTER_LINES && clusters_mem[cluster_next][31:0] != 32'hFFFFFFFF
         && longint'(clusters_mem[cluster_next][31:0]) <= case_cycle()) begin
    item.start = longint'(clusters_mem[cluster_next][31:0]);
    item.word = clusters_mem[cluster_next + 1];
    cal_queue.push_back(item);
    cluster_next += 2;
  end
endtask

task automatic cal_step();
  bit hold_now;
  hold_now = cal_hold;
  if (link_mode == 3) begin
    cal_valid = 1'($urandom_range(1));
    cal_data = 12'($urandom);
    return;
  end

  // Outcome of the previous cycle
  if (cal_drove) begin
    if (!cal_hold_last) begin
      cal_beat++;
      if (cal_beat == 4) begin
        cal_busy = 1'b0;
        cal_sent++;
        if (link_mode == 2 && cal_word[9:0] < 10'h3F0 && clusters.exists(int'(cal_word[25:10])))
          clusters[int'(cal_word[25:10])].sent_cycle = sys_cycle;
      end
    end
    else if (cal_hold_before)
      cal_beat = 0;
  end

  // Beat position at the moment a reset closed the port
  if (hold_now && !cal_hold_last && reset_requested() && cal_reset_beat < 0)
    cal_reset_beat = cal_busy ? cal_beat : 0;

  if (link_mode == 1)
    cal_replay();
  else if (link_mode == 2)
    cal_generate();
  else if (link_mode == 4)
    cal_directed();

  // Next cluster
  if (!cal_busy && cal_queue.size() > 0) begin
    cal_busy = 1'b1;
    cal_word = cal_queue[0].word;
    cal_beat = 0;
    void'(cal_queue.pop_front());
  end

  // A gap of one cycle mid-cluster restarts it at beat 0 on both sides
  if (cal_busy && cal_beat == cal_gap_at && !hold_now) begin
    cal_gap_at = -1;
    cal_gaps_made++;
    cal_valid = 1'b0;
    cal_data = 12'h000;
    cal_drove = 1'b0;
    cal_beat = 0;
  end
  else if (cal_busy) begin
    cal_valid = 1'b1;
    cal_data = cal_word[47 - 12 * cal_beat -: 12];
    cal_drove = 1'b1;
  end
  else begin
    cal_valid = 1'b0;
    cal_data = 12'h000;
    cal_drove = 1'b0;
  end

  if (trace && hold_now != cal_hold_last)
    note($sformatf("cal_hold %b, %0d words queued, beat %0d", hold_now, cal_queue.size(), cal_beat));
  cal_hold_before = cal_hold_last;
  cal_hold_last = hold_now;
endtask

// Earliest cluster of a fill inside a candidate's window, or 0
function automatic int expected_match(input int fill, input int last_time);
  int low;
  int high;
  low = last_time - int'(active_config.cal_pre);
  if (low < 0)
    low = 0;
  high = last_time + int'(active_config.cal_post);
  if (!fill_clusters.exists(fill))
    return 0;
  for (int i = 0; i < fill_clusters[fill].size(); i++) begin
    int energy;
    energy = fill_clusters[fill][i];
    if (clusters[energy].cluster_time >= low && clusters[energy].cluster_time <= high)
      return energy;
  end
  return 0;
endfunction
