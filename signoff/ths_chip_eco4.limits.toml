# Monsaraz-THS full chip, fourth functional ECO: the specification's limits, with the power workload taken over its full-rate frames
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 30,000 cells in the hand-off sheet, 46,600 at the
# least accepted window depth (24); the ceiling is twice the first figure
cells = 60000

[limits]
# Static drop of 2% at 1.25 times peak power, measured at the workload's power
ir_drop_pct = 1.6

# Signals route on Metal1 to Metal5, and the pad connections on TopMetal1
# and TopMetal2. The routing check counts the chip's ports, which are the
# bond pads on TopMetal2, so the signal layer rule is measured by the
# project's own script instead of a [routing] entry.

[decks]
density = true

[power]
# The peak workload is the fill_start run with all eight streams and the
# calorimeter at full rate, so power, drop and grid current are taken over
# its full-rate frames only, between the two times that the run prints
workload = "test=fill_start"
from_ns = "full_rate_from_ns"
to_ns = "full_rate_to_ns"

[timing]
# Crossings and asynchronous inputs stay below the fastest period
max_delay_ns = 8.0

# Functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Pad interfaces, pin timing against the clock at its pad
[[timing.port]]
name = ["stream*"]
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = ["cal_*"]
modes = ["func"]
input_ns = [0.0, 26.0]
output_ns = [0.0, 26.0]
against = "pin"

[[timing.port]]
name = ["daq_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Board driver, and 5 pF of package, trace and receiver on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

# Throughput: one sorted hit per core cycle
[[goal]]
figure = "bench_hits_per_cycle"
min = 1.0

# Outline at RTL freeze: 53% core utilization gives a 3,020 x 2,550 um die
[[goal]]
figure = "die_area_um2"
max = 7701000
