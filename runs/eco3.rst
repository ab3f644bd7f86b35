Release 1.3: ECO 3 and a new layout
===================================

Release 1.3 is the RTL with the patches of ECO 1, ECO 2 and ECO 3 applied
(``eco/apply.sh --eco3``), laid out anew by the flow. ECO 3 mends three
faults of release 1.2 against its own documents (DR-25 to DR-27), and the new
layout gives the power grid the strap pitch that the supply EM check needs at
the peak workload (DR-28). An ECO on release 1.2's routed database could carry
the RTL changes, but not the grid: the added TopMetal1 straps need a via
stack through Metal2 to Metal5 at each crossing with a rail of their net,
about 6,000 stacks (the new grid holds 6,169 for VDD alone) that would cut
through the routed signal wires.

The patches
-----------

``eco/eco3/ths_readout_drop.patch`` (one line of logic in ``ths_readout``).
A record at the head of the record crossing waited for every cycle in which
the serializer's read ahead took the single SRAM port, also when it was to be
dropped for lack of room, which needs no port. In a sustained overload the
crossing then drained five records in six ``clk_sys`` cycles against one
candidate a core cycle, and the backlog stopped the matcher, the queue and the
merge until the stream buffers overflowed. Now a head without room is taken
in any cycle:

.. code-block:: systemverilog

   assign head_ready = (~read_issue | ~room) & open_sys;

Room is judged on the entries in use before the read ahead frees one, so a
candidate that meets 511 used entries, or a trailer that meets 512, in a read
cycle is dropped where release 1.2 wrote it a cycle later. The trailer rule
(dropped only when no entry is free) still keeps every fill's trailer behind
its candidates.

``eco/eco3/ths_matcher_boundary.patch`` (``ths_matcher``, 24 added and 9
removed lines). A fill marker's wait ended only on the boundary with its own
number. After a sys reset the receiver restarts, and the next boundary
carries the next fill's number, so with ``cal_timeout`` 0 the marker waited
for ever while the matcher freed every later boundary. Now a boundary 1 to
127 fills ahead (numbers are 8 bits and wrap) also ends the wait
(``fill_passed``). The marker sends its trailer and takes its fill number,
but does not free that boundary, does not enter the discard state and keeps
the calorimeter time, so the later fill's marker finds its boundary as usual.
Such a marker neither loads nor reports the configuration: it was queued
before the sys reset, whose end applied the update at once, and the first
version of the mend, which applied it, switched the matcher to an update
accepted in the first fill after the reset inside that fill and cleared
``config_pending`` a fill early.

``eco/eco3/ths_snapshot_done.patch`` (``ths_snapshot``, ``ths_reset``,
``ths_core``, 31 added and 7 removed lines). ``snapshot_done`` compared the domain's acknowledge, cleared by
the domain's soft reset, with the ring's request toggle, which no soft reset
clears, so a domain in reset read done whenever the toggle was 0. The
request synchronizer and the acknowledge now follow the domain's pad reset.
In reset the acknowledge is held unequal to the request, a trigger that
arrives in reset is owed a copy (``copy_owed``, ``request_seen``), and the
domain takes it in its first cycle after the reset. Four flops are added, two
in each domain, and no crossing.

The patches were read once more against the documents, independently of
their design, cycle by cycle and with throw-away simulations. That reading
found the configuration fault of the matcher mend's first version, described
above, and nothing in the other two. Its notes on points it could not settle
are listed at the end.

Bench cases
-----------

ECO 3's bench (``eco/eco3/tb_eco3.patch``) adds three cases inside the
twelve runs, each also run alone (``+test=NAME``), and the two figures that
set the power window:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - case
     - run
     - what it checks
   * - ``record_overload``
     - ``limits``
     - 16,000 one-hit candidates at 25 Mhit/s with ``daq_ready`` high: no
       overflow drop, ``merged_hits`` and ``records_built`` up by 16,000,
       ``record_drops`` equal to records built less records received, the
       records in time order, and fill 1's trailer counting 16,000
   * - ``matcher_after_sys_reset``
     - ``reset_sys``
     - a sys reset while fill 2's marker waits with ``cal_timeout`` 0, in the
       matcher and queued behind a waiting candidate: fill 1's trailer, then
       every later fill's candidates and trailer in order; and an update
       written in the first fill after the reset applies from the next fill,
       with ``config_pending`` 1 and a further update refused until then
   * - ``snapshot_in_reset``
     - ``reset_sys``
     - four status reads with a domain held in soft reset, two of them after
       one more trigger: ``snapshot_done`` and every counter 0, and a fresh
       copy after the reset
   * - ``FIGURE full_rate_from_ns``, ``full_rate_to_ns``
     - ``fill_start``
     - the start of the first full-rate frame and the end of the last, from
       the case's link words (30,763 ns and 61,444 ns)

On release 1.2's RTL (``eco/apply.sh --eco3 --tests-only``) the ``limits``
and ``reset_sys`` runs fail with these lines (the bench at 73b2099)::

  [3581308000] BENCH FAIL limits: record_overload: overflow_drops are 73 74 74 74 74 74 74 74 on streams 0 to 7, so 591 hits were lost while the record FIFO was full
  [3581308000] BENCH FAIL limits: record_overload: merged_hits went up by 15412 for 16000 hits
  [3581308000] BENCH FAIL limits: record_overload: records_built went up by 15412 for 16000 one-hit candidates
  [3584403000] BENCH FAIL limits: record_overload: fill 1 must end with trailer 80400fa00fa00000 (fill 1 hits 16000 candidates 16000 discarded 0), seen trailer 80400f0d0f0d0000 (fill 1 hits 15412 candidates 15412 discarded 0)
  BENCH FAIL limits: 4 errors
  [511803000] BENCH FAIL reset_sys: matcher_after_sys_reset, marker in the matcher, from fill 2's fill_sync on: 0 of 14 records arrived, the next expected is trailer 80400000c0008000 (fill 1 hits 3 candidates 2 discarded 0)
  [586123000] BENCH FAIL reset_sys: matcher_after_sys_reset, marker queued, from fill 2's fill_sync on: 2 of 16 records arrived, the next expected is trailer 80400000c0008000 (fill 1 hits 3 candidates 2 discarded 0)
  [691163000] BENCH FAIL reset_sys: matcher_after_sys_reset, update after the reset, fill 3: 0 of 4 records arrived, the next expected is trailer 80400000c0008000 (fill 1 hits 3 candidates 2 discarded 0)
  [743208000] BENCH FAIL reset_sys: matcher_after_sys_reset, update after the reset, fill 4's marker finished: config_pending is 1, expected 0
  [756323000] BENCH FAIL reset_sys: matcher_after_sys_reset, update after the reset, fills 4 and 5: 0 of 4 records arrived, the next expected is trailer 80c00000c0008000 (fill 3 hits 3 candidates 2 discarded 0)
  [911808000] BENCH FAIL reset_sys: STATUS_SYS snapshot_done [0:0] in reset after one more trigger: expected 0, seen 1 (compared bits 0000000000000001)
  BENCH FAIL reset_sys: 6 errors

Each of the lines above is one of the new checks, and every check that
release 1.2's RTL passes was seen to fail once, on a wrong expectation or on
the first version of the matcher mend. On
release 1.3's sources the bench passed 17 of 17 items, and the full sign-off
run (below) passed it on RTL and netlists.

The grid
--------

Release 1.2's supply reports took the activity of the whole ``fill_start``
run, 147.4 us, of which the full-rate frames are about 30 us between writes
and reads over the 10 MHz ring. Its worst grid segment, a VDD Metal1 rail at
51.5 % of the derated limit at 40.71 mW, is estimated at about 87 % scaled to
the power of the full-rate frames, above the 70 % bar (the estimate scales
the data activity, 3.95 times the run's average in 1 us bins, and leaves the
clock network alone). The locked limits of release 1.3
(``signoff/ths_chip_eco3.limits.toml``) take power, drop and grid currents
between the two times that the run prints, 30,763 ns and 61,444 ns.

The rails bind the grid: a Metal1 followpin of 0.44 um carries 0.154 mA at
the LEF's limit, and between two stacks of its net it fed 50 um of cells on
each side. Release 1.3's TopMetal1 straps are 2 um wide and stand 50 um apart
for each rail (were 4 um every 100 um), so each rail segment feeds half the
cells and the via stacks take as many Metal2 to Metal5 tracks as before.
TopMetal2 straps, ring, pad entries and memory straps are unchanged. Each new
stack holds five cuts a level up to Via4 and one TopVia1 cut, and each
TopVia2 crossing two cuts (``2_4_floorplan_pdn.odb`` of r20).

.. image:: eco3_grid.png
   :alt: A 300 um corner of release 1.3's core, supply nets only

Trial r20 ran the grid on release 1.2's RTL to global route, at eight
back-end threads. The grid took no routing resources to speak of: the global
route had no overflow, with Metal2 at 37.8 % and Metal3 at 35.2 % of their
capacity, and its timing repair stood at -0.753 ns when the trial was stopped
to give its cores to the release run.

The release run r21
-------------------

Run r21 was ``make signoff JOBS=8`` in a clean clone of the project with the
locked files beside it, started at 7252f15 and brought forward twice while it
ran. At 73b2099, during the tree, the clone took the last bench case and
documents (``make sources`` wrote the copy again; the RTL is the same). Its
detailed routing then stopped in the flow's antenna repair::

  [INFO GRT-0012] Found 27 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_core_trunk_0
  Error: detail_route.tcl, 71 ODB-0373

The trunk nets are dont_touch from the tree on, and a trunk wire now broke
the antenna rule at a trunk buffer's input. From b7c9114 the route stage
releases the trunk nets for the stage and marks them again after it
(``flow/backend/pre_detail_route.tcl``), and ``check_trunks.py`` counts an
antenna diode on a trunk as no branch. The clone was brought forward to
b7c9114 and ``make signoff`` started again. The files that commit changed are
inputs of the route stage alone, so the dates of the synthesis, placement,
tree and global-route databases were renewed by hand and the run went on from
the global route (the one input of these stages that changed,
``flow/backend.mk``, changed only in the route stage's hook). The repair then
placed 36 diodes, one of them (``ANTENNA_329``) on ``clk_core_trunk_0``, and
the route ended with no router violation and no antenna.

The back end of r21, from the global route on (twelve threads), read from
each stage's report:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - database
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
     - edits
   * - global route
     - -0.341 (TNS -3.85)
     - +0.039
     - 307 diodes
   * - routed (``base``), own extraction
     - -0.182 (TNS -0.54)
     - -0.011
     - 36 diodes after routing, 0 router violations
   * - first ECO pass (``base_eco``)
     - +0.063
     - +0.009
     - 6 clock pins buffered, 283 delay cells
   * - second pass (``base_eco2``)
     - +0.061
     - +0.100
     - 23 delay cells
   * - third pass (``base_eco3``)
     - +0.061 (the routed timing of the fourth pass's targets)
     - +0.100
     - 11 clock gates given a buffer

r21's sign-off of the third pass failed on one check::

  FAIL  electrical   17 of 19 items passed, 469 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst
          u_core.stream[0].u_buffer.u_ram.u_macro/A_DIN[20] 0.6877 ns (at most 0.5952),
          _50003_/A2 2.583 ns (at most 2.507)
  SIGNOFF FAIL ths_chip_eco3 (not signed off): 28 passed; failed: electrical

A sg13g2_xnor2_1 (``_50002_``) drove 203 fF of wire, 2.58 ns of slew at the
slow corner against its load's limit of 2.51, and the sg13g2_a21oi_1 behind
it passed 0.69 ns on to an SRAM data input (limit 0.60). Setup had 30 ns to
spare on those paths, so no step of the ECO stage looked at them. Every other
check passed (28 of 29), DRC and LVS of the new grid among them, and so did
every own check and the supply reports on that layout.

From f77d023 the ECO stage has a slew step (3d, ``ECO_SLEW_REPAIR``) and a
fourth pass that runs it. Run r23 was ``make signoff`` in a copy of r21's
clone brought forward to f77d023, with the dates of every database renewed in
their order so that only the fourth pass and what follows ran (no input of
the earlier stages changed at that commit but ``eco.tcl``, whose new step is
off in passes one to three). The fourth pass buffered the xnor's net
(``eco4_slew_1``, sg13g2_buf_8), sized the SRAM input's driver to
sg13g2_a21oi_2 and added one delay cell, in 17 min 49 s. Its sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check or figure
     - r23 (``base_eco4``, ``signoff/ths_chip_eco3.toml``)
   * - verdict
     - SIGNOFF PASS, 29 passed (lock judged); not applicable: frozen, rebuilt,
       levels, faults, record (16 figures written to ``runs/signoff.csv``)
   * - bench; mutants; coverage
     - 17 of 17; 28 of 30 and 18 of 20 (survivors 19, 23, 94, 103); 99.8 %
       of lines, 96.9 % of branches
   * - gatesim, equiv, rtl
     - 24 of 24, 6 of 6, 6 of 6
   * - setup WNS, slow, func
     - +0.0611 ns (``u_core.u_merge.stream[2].valid[1]`` to ``order[1]``)
   * - hold WNS, fast
     - +0.0975 ns (shift), +0.1003 ns (func)
   * - electrical; clock slew at typical
     - 19 of 19 (0 pins over); 135 ps at most (150 allowed)
   * - power, full-rate frames (30.763 to 61.444 us), typical
     - 46.79 mW, 32.59 mW of it in the clock network
   * - static IR drop
     - VDD 0.322 % (3.87 mV), VSS 0.304 % (3.65 mV); limit 1.6 %
   * - supply EM, worst (``scripts/check_em.py``)
     - VSS Metal1 rail 27.93 % of the LEF limit, 55.9 % of the derated limit
       (bar 70 %); VDD Metal1 50.7 %; every via at most 11.3 % (VDD TopVia1, one cut a stack)
   * - DRC, LVS, routing, antenna
     - 3 of 3 (the kit's decks, no waiver), 25 of 25, 4 of 4, 1 of 1
   * - cells, utilization
     - 73,571 placed (57,327 synthesized), 59.7 % of the core
   * - own checks
     - all pass: trunks, signal layers (73,614 nets), 93 pads as planned,
       ``clk_sys`` insertion 3.094 ns slow, 2.079 typical, 1.482 fast,
       TopMetal2 spacing, utilization, 8 scan chains flushed, reset_x
   * - merge latency; throughput
     - 6 cycles on release 1.3's sources; 1.0000
   * - wall time
     - fourth pass 17 min 49 s, sign-off run 1 h 06 min at four jobs, own
       checks 2 min 57 s

The worst EM figure lies on a VSS rail near the core's east edge, and the
worst drop point is a ``clk_core`` tree buffer, as in release 1.2. The power
over the full-rate frames came to 46.79 mW, 1.15 times release 1.2's
whole-run figure rather than the 1.7 times that the estimate took, because
the clock network (32.59 mW) does not follow the data rate. So the estimate
of 87 % for release 1.2's grid overstated it. Release 1.2's grid was not
solved at the full-rate frames, so how far it stands from the bar there was
not measured. The supply reports are ``runs/em_ir_eco3/`` (run r23).

.. image:: eco3_chip.png
   :alt: Release 1.3, the routed chip of run r23

Reproduction
------------

A third clean clone at b7c9114 (r22) rebuilt synthesis and placement byte
for byte as r21 (MD5 a683701d... of ``1_2_yosys.v``, f88c13b4... of
``3_6_place_repair_timing.odb``). It was stopped in the tree to give its
cores to the fourth pass, so the routed databases were not compared.

Open points
-----------

* No single uninterrupted ``make signoff`` of release 1.3 has run: r21
  stopped in routing and was resumed, and r23 continued from r21's third
  pass with renewed dates.
* A marker queued before a sys reset that ends by ``cal_timeout`` above 0,
  or finds its own boundary after the reset, still applies its stale apply
  flag (as in releases 1.0 to 1.2); see the design review.
* ``snapshot_done`` can read 1 for two to four ``clk_ring`` edges after a
  trigger in reset, inside the 8-cycle wait the interface notes require.
* ``record_drops`` is checked against the records built less those received;
  the reference model has no record FIFO. The models still do not model soft
  resets.
* The EM figures of releases 1.0 to 1.2 at the full-rate frames were not
  measured; 87 % is an estimate from scaling.
* Mutant 103 survives, with its reason in the design review.
