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

  task automatic fail(input string what);
    errors++;
    $display("[%0t] BENCH FAIL %s: %s", $time, test_name, what);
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

  // Run selection; each run is its own process, which keeps the compiled processes small
  bit run_named = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fill_start";
    note($sformatf("run %s, clk_core period %.3f ns", test_name, core_period));
    if (!(test_name inside {"fill_start", "saturate", "boundaries", "offsets", "window", "matcher", "config",
                            "reset_core", "reset_sys", "reset_all", "dead_link", "limits", "ring_map"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    run_named = 1'b1;
  end

  initial begin
    wait (run_named);
    if (test_name inside {"fill_start", "saturate", "boundaries", "offsets"}) begin
      run_case(test_name);
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "window") begin
      test_window();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "matcher") begin
      test_matcher();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "config") begin
      start_watchdog(5000.0);
      test_ring_map();
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "ring_map") begin
      start_watchdog(3000.0);
      test_ring_map();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "reset_sys") begin
      test_reset_sys();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "dead_link") begin
      test_dead_link();
      finish_run();
    end
  end

  initial begin
    wait (run_named);
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

endmodule
