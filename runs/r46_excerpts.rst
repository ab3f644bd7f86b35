Run r46: excerpts
=================

Lines copied as printed from the log of run r46 (``make signoff JOBS=8`` in a clean clone
at 1c6f070) and from its ``build/stamps/times.log``; nothing else is left out or changed
inside a block.

Step times
----------

::

  2026-12-28T00:06:16Z start place
  2026-12-28T00:11:30Z end place status 0 wall 0:05:14 peak_rss_largest_process_mb 759
  2026-12-28T00:11:30Z start back-end
  2026-12-28T01:31:20Z end back-end status 0 wall 1:19:50 peak_rss_largest_process_mb 6997
  2026-12-28T01:31:20Z start eco4
  2026-12-28T01:56:10Z end eco4 status 0 wall 0:24:50 peak_rss_largest_process_mb 6157
  2026-12-28T01:56:10Z start signoff-ths_chip_eco4
  2026-12-28T02:52:49Z end signoff-ths_chip_eco4 status 0 wall 0:56:39 peak_rss_largest_process_mb 10854
  2026-12-28T02:52:49Z start own-checks
  2026-12-28T02:55:26Z end own-checks status 0 wall 0:02:37 peak_rss_largest_process_mb 1109
  2026-12-28T02:55:26Z start em-ir
  2026-12-28T02:55:27Z end em-ir status 2 wall 0:00:01 peak_rss_largest_process_mb 137
  2026-12-28T02:55:27Z start latency
  2026-12-28T02:55:33Z end latency status 0 wall 0:00:06 peak_rss_largest_process_mb 290
  2026-12-28T02:55:33Z start pictures
  2026-12-28T02:55:36Z end pictures status 0 wall 0:00:03 peak_rss_largest_process_mb 573

ECO 4 stage
-----------

::

  ECO 4: 553 cells added, 91 cells removed, 48 register inputs reconnected, 91 nets emptied and removed
  ECO 4: 8 registers added on the clock nets clknet_leaf_125_clk_core_trunk_1_regs clknet_leaf_135_clk_core_trunk_1_regs
  ECO 4 placed, before repair: worst setup slack at the changed registers -14.000 ns
  ECO 4 placed, after repair: worst setup slack at the changed registers -0.021 ns
  ECO 4: 36 cells added by sizing and buffering
  ECO 4: new cells legalized, the patch's at most 197.6 um from their estimated places
  ECO 4: 909 nets to route, 320 of them routed in the release
  ECO 4 global route: through the new cells, setup WNS 0.071 ns, hold WNS 0.194 ns
  ECO 4: 7 trunk nets held aside as 240 routing obstructions
  ECO 4: antennas clean after 1 repair rounds
  ECO 4: 7 trunk nets restored to their wires of the release
  ECO 4: 174802 instances written
  ECO 4: 6_final.odb has no routing fault (drt::check_drc)

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    6 of 6 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 63 s
  PASS  placement    3 of 3 items passed, 80 s
  PASS  bench        17 of 17 items passed, 87 s
  PASS  grid         11 of 11 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  crossings    10 of 10 items passed, 116 s
  PASS  parasitics   3 of 3 items passed, 125 s
  PASS  electrical   19 of 19 items passed, 128 s
  PASS  corners      12 of 12 items passed, 128 s
  PASS  slack        36 of 36 items passed, 140 s
  PASS  constrained  19 of 19 items passed, 196 s
  PASS  clocks       19 of 19 items passed, 197 s
  PASS  exceptions   3 of 3 items passed, 197 s
  PASS  frozen       7 of 7 items passed, 198 s
  PASS  sdc          24 of 24 items passed, 198 s
  PASS  macros       15 of 15 items passed, 237 s
  PASS  coverage     3 of 3 items passed, 298 s
  PASS  power        5 of 5 items passed, 424 s
  PASS  ir           2 of 2 items passed, 559 s
  PASS  routing      4 of 4 items passed, 735 s
  PASS  gatesim      24 of 24 items passed, 875 s
  PASS  mutants      2 of 2 items passed, 1219 s
  PASS  lvs          25 of 25 items passed, 1251 s
  PASS  rtl          6 of 6 items passed, 1312 s
  PASS  drc          3 of 3 items passed, 3392 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_full_rate_from_ns=30763 bench_full_rate_to_ns=61444 bench_hits_per_cycle=1 synth_cells=57643 die_area_um2=7.701e+06 core_area_um2=4.008e+06 cell_area_um2=1.4053e+06 wire_length_um=5.0634e+06 power_mw=46.898 period_ns=8.333 setup_slack_ns=0.061104 hold_slack_ns=0.091033 timed_endpoints=56298 exceptions=8 excepted_endpoints=2148 max_delays_ns=8
  SIGNOFF PASS ths_chip_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS signal nets: 74112 checked, 0 with shapes on TopVia1, TopMetal1, TopVia2, TopMetal2
  PASS pad connections: 77 pad nets between pad cell and bond pad on TopMetal1, TopMetal2
  PASS placed build/flow/results/ihp-sg13g2/ths_chip/base/3_6_place_repair_timing.odb: 53.1 % (cells 1138854 um2, macros 991085 um2, 61616 instances, core 4007991 um2), planned 53 %, bound 45 to 60 %
  PASS final build/flow_backend/results/ihp-sg13g2/ths_chip/eco4/6_final.odb: 59.8 % (cells 1405271 um2, macros 991085 um2, 74090 instances, core 4007991 um2), planned 53 %, bound 45 to 60 %
  PASS chain 0: 686 flops from stream0_frame to daq_data[0]
  PASS chain 1: 1427 flops from stream1_frame to daq_data[1]
  PASS chain 2: 1670 flops from stream2_frame to daq_data[2]
  PASS chain 3: 1428 flops from stream3_frame to daq_data[3]
  PASS chain 4: 1427 flops from stream4_frame to daq_data[4]
  PASS chain 5: 1428 flops from stream5_frame to daq_data[5]
  PASS chain 6: 1670 flops from stream6_frame to daq_data[6]
  PASS chain 7: 1436 flops from stream7_frame to daq_data[7]
  PASS chain 0: 256 bits out in order after 686 flops
  PASS chain 1: 256 bits out in order after 1427 flops
  PASS chain 2: 256 bits out in order after 1670 flops
  PASS chain 3: 256 bits out in order after 1428 flops
  PASS chain 4: 256 bits out in order after 1427 flops
  PASS chain 5: 256 bits out in order after 1428 flops
  PASS chain 6: 256 bits out in order after 1670 flops
  PASS chain 7: 256 bits out in order after 1436 flops

Own checks (scan flush)
-----------------------

::

  PASS chain 0: 686 flops from stream0_frame to daq_data[0]
  PASS chain 1: 1427 flops from stream1_frame to daq_data[1]
  PASS chain 2: 1670 flops from stream2_frame to daq_data[2]
  PASS chain 3: 1428 flops from stream3_frame to daq_data[3]
  PASS chain 4: 1427 flops from stream4_frame to daq_data[4]
  PASS chain 5: 1428 flops from stream5_frame to daq_data[5]
  PASS chain 6: 1670 flops from stream6_frame to daq_data[6]
  PASS chain 7: 1436 flops from stream7_frame to daq_data[7]
  note: 11172 scan flops, 0 other flip-flops, 3581 latches and other sequential cells
  PASS chain 0: 256 bits out in order after 686 flops
  PASS chain 1: 256 bits out in order after 1427 flops
  PASS chain 2: 256 bits out in order after 1670 flops
  PASS chain 3: 256 bits out in order after 1428 flops
  PASS chain 4: 256 bits out in order after 1427 flops
  PASS chain 5: 256 bits out in order after 1428 flops
  PASS chain 6: 256 bits out in order after 1670 flops
  PASS chain 7: 256 bits out in order after 1436 flops
  PASS scan_flush

Supply report
-------------

::

  FAIL build/signoff/ths_chip_eco4/report.json: 2 layouts among the run's inputs
