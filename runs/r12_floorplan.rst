r12: floorplan at the record FIFO, ECO stage in two passes
=========================================================

Run r12 is a new back end from placement on, in the clean clone used for
r11. Three misses of r11 decided its changes: the record FIFO's read data
over its capacitance limit, one Metal2 spacing beside a restored trunk wire,
and six Metal3 fill markers. Timing figures of routed databases are the
flow's ``routed-timing`` target (sign-off's extraction and timing, which
matched sign-off exactly on r09 and r11), unless sign-off's own are named.

Changes
-------

- Floorplan (``flow/floorplan.tcl``, 10ae776): the cluster buffer stands one
  channel (120 um) above the record FIFO instead of two halos. In r11 the
  81 um between the two macros held no row, so the FIFO's read data pins,
  which face the cluster buffer's back, stood about 270 um from the nearest
  cell, and 35 of them carried up to 203.7 fF against 64 fF. Now 40 um of
  rows face them, as in the stream buffers' channels.
- Metal fill (``flow/backend/finish_gds.py``, 2c5dd0d): a cut piece is kept
  only inside the room left for fill. Opening a room bounded by the
  chamfered supply bands at the pad ring's south-east corner left
  rectilinear pieces whose corners came 0.40 um from Metal3 (M3Fil.c asks
  0.42). Rerun on r11's merged GDS, the script dropped those 3 pieces, and a
  separation check of every Metal2 and Metal3 fill piece against drawn
  metal found none under 0.42 um (r11's GDS: the 6 markers that sign-off
  found).
- ECO stage, trunk wires (``flow/backend/eco.tcl``, a48f74f): while the
  stage routes, the seven trunk nets' pins are disconnected and every shape
  of their wires is a routing obstruction; afterwards the pins are joined
  again and the kept wires restored, and the stage stops if a wire differs.
  In r11 the trunks were FIXED and restored after routing, but the router
  had rewritten a segment and laid ``net16257`` beside it, which then stood
  too close to the restored wire. Special wires in place of obstructions
  stopped the router (DRT-0053). On r11's database, with ``net16257``
  unrouted, the router rerouted it with the held trunk at 0 violations.
- Detailed-route gate (``flow/backend.mk``, 8aebb1b): setup is judged at
  global route, the stage before detailed routing, instead of after the
  tree.
- ECO stage, steps 3b and 3c (a3bf1ce, 1e1fde2): a buffer beside a gate of
  drive 1 or 2 that drives over 80 fF on a failing path, and useful skew,
  up to five ``sg13g2_buf_1`` in front of the clock pin of a register under
  the setup target, each kept only where the endpoint improves, the paths
  the register launches keep the setup target and its hold at D and
  RESET_B the hold target at fast. The scan input of a skewed register gets
  a delay cell, since the stage times the functional mode only.
- ECO stage in two passes (``flow/backend.mk``, 4c7929a): the second pass
  takes the first pass's routed result with targets from its own
  extraction and timing. Sign-off judges variant ``base_eco2``.

Back end
--------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS (ns)
     - r09 (r11's databases)
   * - placement (placement parasitics)
     - -0.597, 74 endpoints
     - -0.004
     -
   * - after the tree (placement parasitics)
     - -1.329
     -
     - -0.798
   * - global route (global-route parasitics)
     - -0.714, TNS -22.65
     - -0.426 slow, -0.278 fast
     - -0.748; hold +0.150, +0.017
   * - routed, ``routed-timing``
     - -0.769, 71 endpoints
     - -0.024 func fast (6), -0.063 shift fast (17)
     - -0.595, 20 endpoints

Global route had no overflow; the router ended at 0 violations. The gate
after the tree (-1.0 ns) stopped the first start of detailed routing; at
global route setup read -0.714 ns, close to r09's -0.748 ns, so the gate now
reads that stage. On the routed database no pin is over its capacitance or
slew limit at slow (OpenSTA on the routed extraction; the output pads'
Liberty limits, below any board load, aside), where r11 had 35 SRAM outputs
over.

Worst routed paths: ``u_merge.order[5]`` and ``order[16]`` (-0.77 ns) from
the stream buffers' read data, and the window's ``discarded`` counters and
``spill_first_gate`` copies (-0.43 to -0.21 ns) behind ``head_onehot``.

ECO, first pass
---------------

A first start with steps 3b and without 3c (a3bf1ce) read -0.306 ns after
sizing and -0.293 ns after one buffer of step 3b; its routed result was not
used. The first pass of 3bf50a4, from ``6_0_eco.rpt``:

- step 1: 13 buffers that drove only another buffer removed; step 2: one
  load moved ahead of a hold buffer; step 3: 24 cells sized (-0.755 to
  -0.306 ns, estimate); step 3b: one buffer;
- step 3c: 35 clock buffers at 13 registers (``order[16]``, the window's
  ``discarded`` and ``cand_fill_discarded`` counters); each buffer moved
  capture by about 0.085 ns at slow (estimate); -0.293 to +0.027 ns;
- step 4: no SRAM output over 0.8 of its limit, so no buffer; step 5: 7
  clock pins on branch nets given their own buffer; step 6: 327 delay cells;
- router 0 violations, one antenna round, trunk wires restored unchanged.

Routed and extracted, the first pass read -0.174 ns at 3 endpoints
(``u_merge.order[14]`` -0.174, ``order[20]`` -0.025,
``stream[1].u_buffer.rd_avail[8]`` -0.001); hold met in both modes at every
corner (worst +0.054 ns, func, fast). ``order[14]`` had read as met in the
stage: the path is unchanged gate for gate, but the clock-gate output net
of its launch register came out 30 fF heavier and the register's output net
38 fF heavier once the stage's edits were routed, 0.13 ns later at the
register's clock pin.

ECO, second pass
----------------

The second pass (4c7929a) took its targets from the first pass's routed
result: 7 setup endpoints under 0.05 ns (3 failing) and 14 hold endpoints
under 0.1 ns. It moved one load ahead of a hold buffer, sized cells (-0.174
to +0.038 ns, estimate), skewed two registers by one buffer each and added
14 delay cells; 484 nets were routed again, router 0 violations, one
antenna round, trunk wires restored unchanged. Routed and extracted: -0.0067
ns at one endpoint, ``stream[2].u_buffer.rd_avail[8]`` (+0.043 ns before the
pass; sizing had lifted its estimate above the target, so it was not
skewed), hold met (worst +0.063 ns, fast).

ECO, third pass
---------------

The third pass (40e7dd8) skews a register that the routed timing reads under
the target even where sizing lifts its estimate. Targets: 2 setup endpoints
under 0.05 ns (1 failing), 3 hold endpoints under 0.1 ns. It sized cells
(-0.007 to +0.053 ns, estimate), put one skew buffer at each of
``stream[2].u_buffer.rd_avail[8]`` and ``stream[1].u_buffer.rd_avail[8]``
and 3 delay cells; 410 nets routed again, router 0 violations, no antenna
violation, trunk wires restored unchanged. Routed and extracted
(``routed-timing`` on ``base_eco3``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.0659
     - +0.2583
   * - func, typical
     - +3.1748
     - +0.1646
   * - func, fast
     - +4.9221
     - +0.1001
   * - shift, slow
     - +18.8018
     - +0.2414
   * - shift, fast
     - +24.9967
     - +0.1004

No violating endpoint in any of the five. On the same extraction no pin is
over its capacitance or slew limit at slow, typical or fast, apart from the
output pads' Liberty limits. The database holds 73,579 standard cells,
1,397,215 um2.

Sign-off of r12
---------------

``make signoff JOBS=12`` in the clone at 3c660b5 judged the first third
pass: slack 36 of 36, electrical 19 of 19, routing 4 of 4 (the spacing at
the trunk of r11 is gone), antenna, LVS 25 of 25 and IR passed; clocks
failed 2 of 19 items: register clock slew at typical, 12 of 11,160 pins over
150 ps, worst 212.4 ps at ``stream[6].u_buffer.rd_data[20]``. The 12 pins
hang on three clock-gate copies (``stream[4]`` and ``stream[6]`` capture
gates, a readout crossing gate). The first pass had upsized registers on
two of those nets (``sg13g2_sdfrbpq_1`` to ``_2``) and legalization had
moved them, which lengthened the nets; ``sg13g2_slgcp_1`` has no larger
size. At those pins the slew at slow read 1.67 times that at typical.

r13: third pass with buffers after slow clock gates
---------------------------------------------------

The third pass (f4437d1) now also gives a clock gate whose registers' clock
pins read over 0.22 ns at slow (about 130 ps at typical) a ``sg13g2_buf_8``
beside it, which drives the registers while the gate drives a stub (step 3a,
third pass only). A first start with step 5's bar of 0.169 ns buffered 394
gates and was stopped before routing. The run copied r12's databases up to
the second pass and ran the third pass again: 24 gates buffered, the same
two skew buffers and hold cells as before, router 0 violations, no antenna
violation, trunk wires restored. Routed and extracted:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func, slow
     - +0.0638
     - +0.2223
   * - func, typical
     - +3.1743
     - +0.1365
   * - func, fast
     - +4.9221
     - +0.0818
   * - shift, slow
     - +18.7933
     - +0.2224
   * - shift, fast
     - +24.9967
     - +0.0818

No register clock pin over 150 ps at typical; no pin over its capacitance
or slew limit at slow or fast, apart from the output pads' Liberty limits.

Sign-off of r13: ``make signoff JOBS=12`` in a clean clone at f4437d1 (with
r12's databases up to the second pass, whose inputs that commit leaves as
they were): **SIGNOFF PASS**, 28 checks passed (lock, frozen, rebuilt,
levels, faults and record had nothing to judge in the clone; lock passes on
the project). Slack 36 of 36 (setup +0.0638 ns at slow, hold +0.0818 ns at
fast, both equal to ``routed-timing``'s), clocks 19 of 19, electrical 19 of
19, routing 4 of 4, antenna, DRC 3 of 3 (0 markers outside the kit's pad
cells), LVS 25 of 25, IR 0.288 % at 40.69 mW. Every own check of the layout
passed: EM (worst 25.8 % of the LEF limit, VDD Metal1), trunks, signal
layers, pinout, ``clk_sys`` insertion (2.659 ns at slow), TopMetal2
spacing, utilization (59.6 %), scan flush through all eight chains, the
four-state reset check. Worst paths are in ``r13_excerpts.rst``.

Reproduction and release bars: a second clean checkout at f4437d1 ran
``make place`` and the ECO target from the RTL. Its placed
``3_6_place_repair_timing.odb``, ``4_cts.odb``, routed
``6_final.odb`` and the ``6_1_fill.odb`` of each of the three passes were
byte for byte equal to r13's (MD5). Its final GDS differs from r13's file
in record order only: sorted, the top cell's shapes on each of 57 layers and
its 738,016 instances with their placements are identical (KLayout read of
both files). ``signoff run --release`` on r13's
database: SIGNOFF PASS, 29 passed, the record's 16 figures equal to
``runs/signoff.csv``.

Useful skew, measured
---------------------

Capture clock arrival (early, slow corner) and setup slack of every skewed
register, on r12's routed database before the stage and on r13's final
database, each on its own extraction; the last column is the worst slack of
the paths the register launches. Hold at these registers stayed above 0.1
ns at fast in the stage's timing, and their scan inputs each took a delay
cell.

.. list-table::
   :header-rows: 1

   * - register
     - capture clock, before (ns)
     - after (ns)
     - setup slack, before (ns)
     - after (ns)
     - launched paths, after (ns)
   * - ``stream[2].u_buffer.rd_avail[8]``
     - 2.301
     - 2.402
     - -0.226
     - +0.105
     - +0.148
   * - ``stream[1].u_buffer.rd_avail[8]``
     - 2.264
     - 2.364
     - -0.162
     - +0.091
     - +0.091
   * - ``u_merge.order[16]``
     - 2.226
     - 2.405
     - -0.755
     - +0.106
     - +1.375
   * - ``u_window.cand_fill_discarded[7]``
     - 2.206
     - 2.301
     - -0.127
     - +0.118
     - +5.385
   * - ``u_window.cand_fill_discarded[8]``
     - 2.206
     - 2.297
     - -0.107
     - +0.130
     - +5.505
   * - ``u_window.discarded[10]``
     - 2.078
     - 2.511
     - -0.320
     - +0.220
     - +5.121
   * - ``u_window.discarded[11]``
     - 2.079
     - 2.354
     - -0.308
     - +0.077
     - +5.238
   * - ``u_window.discarded[14]``
     - 2.074
     - 2.253
     - -0.182
     - +0.383
     - +6.003
   * - ``u_window.discarded[1]``
     - 2.078
     - 2.180
     - -0.232
     - +0.114
     - +4.413
   * - ``u_window.discarded[2]``
     - 2.076
     - 2.474
     - -0.392
     - +0.583
     - +4.100
   * - ``u_window.discarded[3]``
     - 2.076
     - 2.485
     - -0.425
     - +0.426
     - +4.121
   * - ``u_window.discarded[4]``
     - 2.076
     - 2.276
     - -0.192
     - +0.144
     - +4.542
   * - ``u_window.discarded[5]``
     - 2.077
     - 2.367
     - -0.245
     - +0.140
     - +4.587
   * - ``u_window.discarded[6]``
     - 2.077
     - 2.468
     - -0.316
     - +0.171
     - +4.558
   * - ``u_window.discarded[7]``
     - 2.075
     - 2.442
     - -0.341
     - +0.127
     - +4.749
   * - ``u_window.discarded[8]``
     - 2.078
     - 2.181
     - -0.066
     - +0.140
     - +5.046
   * - ``u_window.discarded[9]``
     - 2.078
     - 2.178
     - -0.082
     - +0.125
     - +4.916
