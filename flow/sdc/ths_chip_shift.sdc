# Monsaraz-THS scan shift mode: every clock pad at 20 MHz

# Clocks
foreach clock_port {clk_core clk_sys clk_ring} {
  create_clock -name $clock_port -period 50.0 [get_ports $clock_port]
  set_clock_uncertainty -setup 1.5 [get_clocks $clock_port]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock_port]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode on, scan enable (fill_sync pad) high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports fill_sync]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Tester timing on every pin. Scan input k (stream k frame) and output k
# (DAQ data bit k) serve a chain of one clock, which may be any of the three.
set timed_inputs [get_ports {stream*_data[*] stream*_frame cal_data[*] cal_valid daq_ready ring_mode ring_in}]
set timed_outputs [get_ports {cal_hold daq_data[*] daq_valid ring_out}]
set add_delay {}
foreach clock_port {clk_core clk_sys clk_ring} {
  set_input_delay -clock $clock_port -max 20.0 {*}$add_delay $timed_inputs
  set_input_delay -clock $clock_port -min 0.0 -add_delay $timed_inputs
  set_output_delay -clock $clock_port -max 20.0 {*}$add_delay $timed_outputs
  set_output_delay -clock $clock_port -min 0.0 -add_delay $timed_outputs
  set add_delay -add_delay
}

# The reset pad is held high while the chains shift (in test mode it reaches
# every register through the synchronizer bypass), so this mode times no
# path from it.
set_case_analysis 1 [get_ports rst_n]

# The tester drives all three clock pads from one source, in phase, so in
# this mode the three clocks are synchronous: every path between them, the
# tester pins timed against another clock among them, is timed in full,
# setup and hold, with no exception.
