# Monsaraz-THS functional mode

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode off: pad muxes select the functional path and the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Straw links
set link_inputs [get_ports {stream*_data[*] stream*_frame}]
set_input_delay -clock clk_sys -max 16.0 $link_inputs
# The links hold their data 2 ns after the clock at the pad; 0 ns is taken
# here, as the tester does in shift mode, so that the hold repair of this
# mode also covers the link inputs in shift mode.
set_input_delay -clock clk_sys -min 0.0 $link_inputs

# Calorimeter port
set cal_inputs [get_ports {cal_data[*] cal_valid}]
set_input_delay -clock clk_sys -max 26.0 $cal_inputs
set_input_delay -clock clk_sys -min 0.0 $cal_inputs
set_output_delay -clock clk_sys -max 26.0 [get_ports cal_hold]
set_output_delay -clock clk_sys -min 0.0 [get_ports cal_hold]

# DAQ port
set_input_delay -clock clk_sys -max 18.0 [get_ports daq_ready]
set_input_delay -clock clk_sys -min 0.0 [get_ports daq_ready]
set_output_delay -clock clk_sys -max 18.0 [get_ports {daq_data[*] daq_valid}]
set_output_delay -clock clk_sys -min 0.0 [get_ports {daq_data[*] daq_valid}]

# Register ring
set_input_delay -clock clk_ring -max 40.0 [get_ports {ring_mode ring_in}]
set_input_delay -clock clk_ring -min 0.0 [get_ports {ring_mode ring_in}]
set_output_delay -clock clk_ring -max 40.0 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_out]

# Scan inputs reach the chains through AND gates with test_mode, which case
# analysis holds at 0 here, so no functional path leads from a pad into a
# chain and no exception is needed.

# Asynchronous inputs: rst_n and fill_sync enter through synchronizers only.
# The bound keeps the pad-to-first-stage wire short; hold has no meaning there.
set async_inputs [get_ports {rst_n fill_sync}]
set_max_delay 8.0 -from $async_inputs
set_false_path -hold -from $async_inputs

# Clock-domain crossings: Gray pointers, two-flop synchronizers and held words
# qualified by a synchronized toggle. The bound stays below the fastest period
# so a held word settles before its toggle is seen; hold has no meaning across
# asynchronous clocks.
foreach from_clock {clk_core clk_sys clk_ring} {
  foreach to_clock {clk_core clk_sys clk_ring} {
    if {$from_clock eq $to_clock} continue
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from_clock] -to [get_clocks $to_clock]
    set_false_path -hold -from [get_clocks $from_clock] -to [get_clocks $to_clock]
  }
}
