// Monsaraz-THS chip testbench
`timescale 1ns/1ps

module ths_tb;

  // Ring register map
  localparam logic [3:0] IR_CONFIG = 4'h2;
  localparam logic [3:0] IR_CONTROL = 4'h3;
  localparam logic [3:0] IR_STATUS_CORE = 4'h4;
  localparam logic [3:0] IR_STATUS_SYS = 4'h5;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam int CONFIG_BITS = 189;
  localparam int CONTROL_BITS = 16;
  localparam int STATUS_CORE_BITS = 192;
  localparam int STATUS_SYS_BITS = 448;

  // Clock periods and phases (ns)
  localparam real SYS_PERIOD = 40.0;
  localparam real RING_PERIOD = 100.0;
  localparam real CORE_PHASE = 1.379;
  localparam real SYS_PHASE = 3.217;
  localparam real RING_PHASE = 7.643;

  // Port pins
  logic clk_core = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic fill_sync = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0][3:0] link_data = '0;
  logic [7:0] link_frame = '0;
  logic [11:0] cal_data = '0;
  logic cal_valid = 1'b0;
  wire cal_hold;
  wire [11:0] daq_data;
  wire daq_valid;
  logic daq_ready = 1'b1;
  logic ring_mode = 1'b1;
  logic ring_in = 1'b0;
  wire ring_out;

  ths_chip dut (
    .stream0_data(link_data[0]),
    .stream0_frame(link_frame[0]),
    .stream1_data(link_data[1]),
    .stream1_frame(link_frame[1]),
    .stream2_data(link_data[2]),
    .stream2_frame(link_frame[2]),
    .stream3_data(link_data[3]),
    .stream3_frame(link_frame[3]),
    .stream4_data(link_data[4]),
    .stream4_frame(link_frame[4]),
    .stream5_data(link_data[5]),
    .stream5_frame(link_frame[5]),
    .stream6_data(link_data[6]),
    .stream6_frame(link_frame[6]),
    .stream7_data(link_data[7]),
    .stream7_frame(link_frame[7]),
    .cal_data(cal_data),
    .cal_valid(cal_valid),
    .cal_hold(cal_hold),
    .clk_sys(clk_sys),
    .daq_data(daq_data),
    .daq_valid(daq_valid),
    .daq_ready(daq_ready),
    .clk_ring(clk_ring),
    .ring_mode(ring_mode),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .rst_n(rst_n),
    .fill_sync(fill_sync),
    .test_mode(test_mode),
    .clk_core(clk_core)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  longint sys_cycle = 0;
  real core_period = 8.333;
  bit trace = 1'b0;

  // A run stops at its first error. Cases that clear stop_on_error print every failing check and
  // run to their end, where finish_run ends the simulation with a non-zero exit status.
  bit stop_on_error = 1'b1;

  task automatic fail(input string what);
    errors++;
    $display("[%0t] BENCH FAIL %s: %s", $time, test_name, what);
    if (stop_on_error)
      $error("%s", what);
  endtask

  task automatic note(input string what);
    $display("[%0t] %s", $time, what);
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge clk_sys);
  endtask

  task automatic wait_ns(input real delay);
    if (delay > 0.0)
      #(delay);
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // Clocks, mutually asynchronous
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #(SYS_PHASE);
    forever begin
      clk_sys = 1'b1;
      #(SYS_PERIOD / 2.0);
      clk_sys = 1'b0;
      #(SYS_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  `include "tb/ths_tb_ring.svh"
  `include "tb/ths_tb_checks.svh"
  `include "tb/ths_tb_links.svh"
  `include "tb/ths_tb_cal.svh"
  `include "tb/ths_tb_daq.svh"
  `include "tb/ths_tb_tests.svh"
  `include "tb/ths_tb_map.svh"

  // Port drivers, once per clk_sys cycle shortly after the rising edge
  initial begin
    forever begin
      @(posedge clk_sys);
      sys_cycle++;
      #(2.0);
      cycle_begin();
      check_ports();
      daq_step();
      cal_step();
      links_step();
    end
  end

  // Run selection; each run is its own process, which keeps the compiled processes small. A run's
  // steps stay at the top level of its process, where Verilator can split the process into functions.
  typedef enum int {RUN_NONE, RUN_CASE, RUN_WINDOW, RUN_MATCHER, RUN_CONFIG, RUN_RING_MAP, RUN_RESET_CORE, RUN_RESET_SYS,
                    RUN_RESET_ALL, RUN_DEAD_LINK, RUN_LIMITS, RUN_RECORD_FULL, RUN_CONFIG_AFTER_CORE_RESET} run_t;
  run_t run = RUN_NONE;

  // The processes of the other runs stop here for good. They wait for a change of run rather than
  // in a wait statement, which Verilator would resume at every evaluation of the model.
  task automatic wait_for_run(input run_t first, input run_t second = RUN_NONE);
    wait (run != RUN_NONE);
    if (run != first && run != second)
      forever @(run);
  endtask

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill_start";
    note($sformatf("run %s, clk_core period %.3f ns", test_name, core_period));
    case (test_name)
      "fill_start", "saturate", "boundaries", "offsets": run = RUN_CASE;
      "window": run = RUN_WINDOW;
      "matcher": run = RUN_MATCHER;
      "config": run = RUN_CONFIG;
      "ring_map": run = RUN_RING_MAP;
      "reset_core": run = RUN_RESET_CORE;
      "reset_sys": run = RUN_RESET_SYS;
      "reset_all": run = RUN_RESET_ALL;
      "dead_link": run = RUN_DEAD_LINK;
      "limits": run = RUN_LIMITS;
      "record_full": run = RUN_RECORD_FULL;
      "config_after_core_reset": run = RUN_CONFIG_AFTER_CORE_RESET;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait_for_run(RUN_CASE);
    run_case(test_name);
    finish_run();
  end

  initial begin
    wait_for_run(RUN_WINDOW);
    test_window();
    finish_run();
  end

  initial begin
    wait_for_run(RUN_MATCHER);
    test_matcher();
    finish_run();
  end

  // The config run starts with the ring map run and goes on in a process of its own
  event ring_map_done;

  initial begin
    wait_for_run(RUN_CONFIG, RUN_RING_MAP);
    start_watchdog(run == RUN_CONFIG ? 5000.0 : 3000.0);
    test_ring_map();
    if (run == RUN_RING_MAP)
      finish_run();
    -> ring_map_done;
  end

  initial begin
    wait_for_run(RUN_CONFIG);
    @(ring_map_done);
    test_config();
    finish_run();
  end

  initial begin
    wait_for_run(RUN_RESET_CORE);
    test_reset_core();
    finish_run();
  end

  initial begin
    wait_for_run(RUN_RESET_SYS);
    test_reset_sys();
    finish_run();
  end

  initial begin
    wait_for_run(RUN_RESET_ALL);
    test_reset_all();
    finish_run();
  end

  initial begin
    wait_for_run(RUN_DEAD_LINK);
    test_dead_link();
    finish_run();
  end

  // The limits run ends with the record FIFO case, which can also be run alone as record_full
  event limits_done;

  initial begin
    wait_for_run(RUN_LIMITS);
    test_limits();
    -> limits_done;
  end

  initial begin
    wait_for_run(RUN_LIMITS, RUN_RECORD_FULL);
    if (run == RUN_LIMITS)
      @(limits_done);
    else
      start_watchdog(3000.0);
    test_record_full();
    finish_run();
  end

  // Fails on the released RTL, so it runs only when named
  initial begin
    wait_for_run(RUN_CONFIG_AFTER_CORE_RESET);
    start_watchdog(1000.0);
    test_config_after_core_reset();
    finish_run();
  end

endmodule
