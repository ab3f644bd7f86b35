ECO 2: configuration after a core reset on release 1.1
=======================================================

ECO 2 fixes DR-24 on release 1.1's layout. After a core reset the core's
configuration copy applied its first copy at once and reported it applied,
although the sys domain could still hold that update pending. The ring then
cleared ``config_pending`` as soon as the sys domain applied the update at
the next ``fill_sync``, and an update accepted after that pulse was loaded by
the core units at that fill's apply-flagged marker, one fill early. The
patch (``eco/eco2/ths_config_follow.patch``, applied after ECO 1's) keeps
the first copy's load but reports it as not applied, and lets the sys
domain decide:

.. code-block:: systemverilog

   // ths_fill_control: a reopen with nothing pending tells the core at once
   if (apply_now | (reopen & ~pending)) begin
     apply_toggle <= ~apply_toggle;

   // ths_config_sync, core copy: the first copy is reported as not applied
   end else if (FOLLOW_SYS && load && fresh) begin
     applied_toggle <= ~toggle_synced;
   end else if (report) begin
     applied_toggle <= loaded_toggle;

``ths_reset`` gives the reopen pulse (the cycle before ``open_sys`` rises),
the core's copy masks its synchronizer's refill after reset and reports an
apply-toggle change as it issues the load, and the matcher's ``cfg_applied``
now reports apply-flagged markers only. The patch has 54 added and 12
removed lines in five files. Why the fix takes this form, and what its two
readings found, is in the design review (ECO 2).

Releases 1.0 and 1.1 are unchanged. ``make signoff`` builds release 1.0,
then ECO 1 on its routed database (variant ``eco1``), then ECO 2 on ECO 1's
(variant ``eco2``), and signs off all three. The stage (``flow/eco2``) runs
ECO 1's scripts by parameter (``ECO_PREFIX``, ``ECO_LABEL``,
``ECO_GRT_JUDGE``; ``cone.py --prefix``), with ECO 1's synthesis as the
released one and ECO 1's routed timing as the extraction of every net that
the patch leaves alone, and judges the patch at global route before
detailed routing.

The patch
---------

``cone.py`` compared 25,802 register, clock gate, macro and pad inputs of
ECO 1's synthesis, ECO 1's routed netlist and ECO 2's synthesis on the same
random values, and found four changed registers and nothing else:
``u_core.u_config_core.apply_pending``, ``u_core.u_config_core.applied_toggle``,
``u_core.u_matcher.cfg_applied`` and ``u_core.u_fill_control.apply_toggle``.
The routed netlist carries ECO 1's synthesis's function at every one of
them. The estimate before the stage, and the stage's outcome in the trial
r18 on release 1.1's database as ``make`` rebuilds it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate (``cone.py``)
     - stage and ``[frozen]`` (r18)
   * - cells added
     - 14 (3 ``a21oi_1``, 3 ``nor2_1``, 2 ``inv_1``, 2 ``nand2_1``, and 4
       others); no buffer for fanout
     - 14, the patch alone (nothing from the repair or the two antenna rounds)
   * - cells removed
     - 5 (the old next-state gates of three registers)
     - 5
   * - routed nets reused by the patch
     - 17
     -
   * - nets to route
     - 14 new, 25 routed whose pins change
     - 34 routed by the stage (20 of them routed in the release, 5 emptied
       and removed); ``nets_rerouted`` 73 (14 new, 20 routed nets whose pins changed, the rest neighbours, none of them a clock net)
   * - cells moved or resized
     - none
     - 0 and 0
   * - goals
     - cells added at most 24, removed at most 5, nets rerouted at most 78
       (the first goal, 64, missed in r16)
     - met (14, 5, 73)

The stage's own lines (r18)::

  ECO 2: 14 cells added, 5 cells removed, 4 register inputs reconnected, 5 nets emptied and removed
  ECO 2 placed, before repair: worst setup slack at the changed registers 0.527 ns
  ECO 2 placed, after repair: worst setup slack at the changed registers 0.527 ns
  ECO 2: 0 cells added by sizing and buffering
  ECO 2: new cells legalized, the patch's at most 8.9 um from their estimated places
  ECO 2: 34 nets to route, 20 of them routed in the release
  ECO 2 global route: through the new cells, setup WNS 2.945 ns, hold WNS 0.264 ns
  ECO 2: 931 clock nets of the tree near the patch held aside with the trunks
  ECO 2: 938 trunk and clock nets held aside as 39620 routing obstructions
  ECO 2: antennas clean after 2 repair rounds
  ECO 2: 938 trunk and clock nets restored to their wires of the release
  ECO 2: 175713 instances written

Timing before and after, on each layout's own extraction (``routed-timing``,
functional mode), for the whole chip and at the four changed registers:

=============================================== ================= =================
figure                                          release 1.1       ECO 2 (r18)
=============================================== ================= =================
setup WNS, slow                                 +0.0638 ns        +0.0638 ns
setup WNS, typical                              +3.174 ns         +3.174 ns
hold WNS, fast                                  +0.0818 ns        +0.0818 ns
violating endpoints, every mode and corner      0                 0
``u_matcher.cfg_applied`` setup, slow           +1.508 ns         +2.158 ns
``u_config_core.applied_toggle`` setup, slow    +7.066 ns         +6.731 ns
``u_config_core.apply_pending`` setup, slow     +6.772 ns         +6.764 ns
``u_fill_control.apply_toggle`` setup, slow     +31.63 ns         +31.35 ns
worst hold of the four, fast                    +0.235 ns         +0.270 ns
=============================================== ================= =================

The patch judged at global route read +2.945 ns of setup and +0.264 ns of
hold through its new cells, against the extraction's worst of +2.158 ns at
the matcher's flag after routing. The placement view of the repair read
+0.527 ns at the changed registers, so nothing was sized or buffered.


Bench on the patched copy
-------------------------

ECO 2's bench is release 1.1's with ``eco/eco2/tb_config_reset.patch``:
``config_after_core_reset`` and its variants run at the end of the
``reset_core`` run, which the twelve keep, and alone as
``+test=config_after_core_reset``. Every variant starts from a pad reset,
with ``min_size`` 6 applied and fill 1 running, and judges which
configuration a fill ran with from the records of a four-hit and a six-hit
track:

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - case
     - what it checks
     - 1.1
     - ECO 2
   * - marker at the merge
     - ``min_size`` 3 pending across a core reset, fill 2 started with
       sorting stopped: ``config_pending`` 1, a second update refused, fill 2
       with 3
     - fails
     - passes
   * - held in the matcher
     - the same with sorting on and the end-of-fill word held back: refused
       while the marker waits
     - fails
     - passes
   * - long wait
     - the boundary held 30 us with ``cal_timeout`` 0 in every word: no
       calorimeter timeout, ``config_pending`` 1 throughout
     - fails
     - passes
   * - none pending
     - an update accepted while fill 2's unflagged marker waits applies from
       fill 3
     - passes
     - passes
   * - before ``fill_sync``
     - an update before the first pulse after the reset applies from fill 2
     - passes
     - passes
   * - after the marker
     - an update after fill 2's marker has finished applies from fill 3
     - passes
     - passes
   * - mid-fill traffic
     - a core reset among 30 track pairs; fill 1 with 6 up to the reset, fill
       2 with the pending 3
     - passes
     - passes
   * - refused
     - an update written after the reset while one is pending is refused
     - passes
     - passes
   * - core and sys reset
     - a pending update applies at once in both domains
     - passes
     - passes
   * - first cycle after each reset
     - an update in the first Update-DR the ring allows after a core, a sys
       and both resets (three cases)
     - passes
     - passes

On release 1.1's RTL (``bash eco/apply.sh --eco2 --tests-only``) the run
fails with five lines::

  BENCH FAIL reset_core: config marker at the merge, after fill 2's fill_sync: config_pending is 0, expected 1
  BENCH FAIL reset_core: marker at the merge: the update of min_size 6 was accepted while it must be refused
  BENCH FAIL reset_core: marker at the merge, fill 2 must run with min_size 3, but its four-hit track was discarded and its six-hit track kept
  BENCH FAIL reset_core: held in the matcher: config_pending is 1 and the update of min_size 6 is accepted while fill 2's marker waits for the boundary
  BENCH FAIL reset_core: long wait: config_pending is 0 while fill 2's apply-flagged marker waits for the boundary

The cases that pass on release 1.1 were each made to fail once on a bad
expectation in a scratch copy, for example::

  BENCH FAIL config_after_core_reset: after the marker, fill 3 must run with min_size 3, but its four-hit track was discarded and its six-hit track kept

The long wait also failed on the first version of the patch, which did not
apply the first copy, with the calorimeter timeout of ``CONFIG``'s reset
value (2400 cycles); that version was not laid out. Two changes to the
bench hold for every release: a failed run now ends with ``$fatal`` and a
non-zero exit status (seen on ``+test=config_after_core_reset`` with release
1.0's RTL: exit status 1 after ``BENCH FAIL``, 0 for a passing run), and
``record_full`` checks exactly 513 kept candidates, which the interface
notes now state (the FIFO's 511 and two records outside it).


Runs
----

Each run below is named in ``runs/runs.rst``.

r16 (trial, 40fbe1e)
  ECO 1 was built again in a clone of r15's results with ECO 1's scripts as
  parametrized for ECO 2; its routed database came out byte for byte equal
  to r15's (MD5 5b59e169... of ``eco1/6_1_fill.odb``). ECO 2's stage then
  ran in 24 min 37 s and its routed timing passed the gate. The sign-off run
  (four jobs, without ``--record``) ended in SIGNOFF FAIL with 29 checks
  passed::

    FAIL  goals        4 of 5 items passed, 0 s
            fail nets_rerouted: 72 (at most 64)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ths_chip_eco2: run once with --record, and commit it

  The first goal had counted the router's neighbours against the 25 routed
  nets whose pins change, where it rerouted 36 for 34 nets; the record error
  came from running without ``--record``. A comparison of the two layouts'
  routes showed that the neighbours included a ``clk_core`` leaf net and two
  gated clock nets of window slots, whose wires a functional ECO should
  keep. The same comparison on release 1.1 finds 14 clock nets among ECO 1's
  neighbours (six of the ``clk_core`` tree and eight gated clocks); release
  1.1 stays as it is, and the integration notes list it.

r17 (40fbe1e)
  ``make signoff`` in a clean clone, stopped by hand after 1 h 25 min, in
  release 1.0's back end, once r16 had shown both faults.

r18 (trial, fdb47a2)
  The stage now holds the clock nets of the tree within 20 um of the nets it
  routes aside with the trunks (``ECO_HOLD_CLOCKS``: 931 clock nets and the
  7 trunks as 39,620 routing obstructions), and the goal on
  ``nets_rerouted`` allows as many neighbours as the 39 nets that the patch
  routes (78). That goal was set after r16's result on the same patch, so it
  is no independent prediction. The stage took 31 min 12 s; no clock net
  changed its wires. The sign-off run (four jobs, ``--record``, 1 h 19 min
  beside the back end of r19)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  bench        17 of 17 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 262 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  frozen       7 of 7 items passed, 288 s
    PASS  lvs          25 of 25 items passed, 1831 s
    PASS  gatesim      24 of 24 items passed, 3768 s
    PASS  mutants      2 of 2 items passed, 3971 s
    PASS  drc          3 of 3 items passed, 4749 s
    PASS  goals        5 of 5 items passed, 0 s
            cells_added 14 (at most 24), cells_removed 5 (at most 5), nets_rerouted 73 (at most 78)
    SIGNOFF PASS ths_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

  ``[frozen]`` kept ports, pins, pin order, outline, clock tree and
  placement (0 changes each; the five removed gates listed). Coverage is
  99.8 % of lines and 96.8 % of branches. The mutant check caught 28 of 30
  and 18 of 20 in control logic. ECO 1's mutant 109 (``fresh`` of the core's
  copy stuck at 1) is drawn again and caught by the ``offsets`` run, since
  the copy then reports itself not applied in every cycle. The survivors are
  the release's 19, 23 and 94 and the new 103, ``cfg_applied`` of the sys
  fill control stuck at 1, whose reason is in the design review (ECO 2).
  Supply: 40.71 mW at the workload, a drop of 3.46 mV (0.2885 %) on VSS and
  3.34 mV (0.2787 %) on VDD.
  The own checks of r18's layout all passed: em (25.75 % of the LEF limit
  on a VDD Metal1 rail), trunks (``clk_core`` and ``clk_sys`` on their 2W2S
  rule), signal layers (73,794 nets), pinout (93 pads), ``clk_sys``
  insertion (2.659, 1.761 and 1.240 ns at slow, typical and fast),
  TopMetal2 spacing, utilization (59.6 %), scan flush through all 8 chains
  (686 to 1,669 flops each) and the four-state reset check on ECO 2's RTL.
  The supply reports of r18 are in ``runs/em_ir_eco2/``, and the pictures
  ``runs/eco2_chip.png`` and ``runs/eco2_patch.png`` are of r18's layout
  (the patch's cells and the four registers highlighted; they lie in three
  places, the sys fill control, the core's configuration copy and the
  matcher). ``make views-eco2`` wrote the hand-off views of r18's layout and
  read them back: three timing models, the abstract of 81 pins at 3,020 by
  2,550 um, the netlists with 31 ports and 73,497 cells, the GDS with 396
  cells.


r19 (fdb47a2)
  ``make signoff JOBS=8`` in a clean clone with the locked files beside it,
  uninterrupted, 4 h 43 min 37 s. Release 1.0's routed database came out
  byte for byte r15's (MD5 f4200b23... of ``base_eco3/6_final.odb`` and
  ``6_1_fill.odb``), release 1.1's too (MD5 5b59e169... of
  ``eco1/6_1_fill.odb``), and ECO 2's byte for byte r18's (MD5 028adb40...
  of ``eco2/6_1_fill.odb``). The three sign-off runs ended::

    SIGNOFF PASS ths_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS ths_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ths_chip_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

  with ECO 2's ``[frozen]`` and goals as in r18 (14 cells added, 5 removed,
  73 nets rerouted), and every own check passed on all three layouts. The
  14 figures each run recorded equal those already in ``runs/signoff.csv``,
  and the supply reports it wrote differ from the committed ones only in the
  run's label.

Schedule of ``make signoff``
----------------------------

``make signoff`` builds release 1.0 one stage after the other at eight
threads (``BACKEND_CORES``, as in every release run, so that the databases
repeat exactly), and then a parallel phase (``make -j4 signoff-parallel``)
starts each ECO stage as soon as its input database exists and each
sign-off run as soon as its layout exists. A sign-off run waits for one of
two slots, for 20 minutes after the last one started and for 26 GB of
available memory (``scripts/signoff_slot.sh``), and runs at four jobs
(``SIGNOFF_JOBS``). ``scripts/timed.sh`` writes each stage's and run's wall
time and its largest process's peak memory to ``build/stamps/times.log``,
and ``scripts/memory_log.sh`` samples the machine's memory every 30 s.

Measured figures so far, each from the run named:

=============================== ============ ===================== =======================================
step                            wall time    largest process       run, and what ran beside it
=============================== ============ ===================== =======================================
synthesis to placement          7 min 25 s   0.8 GB                r19
release 1.0 back end            2 h 16 min   (not measured)        r15, from its files' times
ECO 1 stage                     19 min 26 s  5.6 GB                r16's rebuild of ECO 1
ECO 2 stage                     24 min 37 s  5.5 GB                r16, a sign-off run beside it
ECO 2 stage (clocks held)       31 min 12 s  5.7 GB                r18, r19's back end and CI beside it
sign-off run, release 1.0       66 min       (not measured)        r15, eight jobs
sign-off run, ECO 1             62 min       (not measured)        r15, six jobs
sign-off run, ECO 2             61 min       10.6 GB               r16, four jobs, r17's back end beside
sign-off run, ECO 2             79 min       10.8 GB               r18, four jobs, r19's back end and CI
own checks                      3 min 26 s   1.1 GB                r18
=============================== ============ ===================== =======================================

The uninterrupted run r19 (times from ``build/stamps/times.log``, the
largest process's peak memory, and the machine's from the 30 s samples):

======================================= ============ ============ =========
step                                    start        wall time    largest
======================================= ============ ============ =========
synthesis to placement                  0:00         7 min 25 s   0.8 GB
release 1.0 back end                    0:07         2 h 04 min   6.2 GB
ECO 1 stage                             2:12         27 min 12 s  5.6 GB
sign-off run, release 1.0 (slot 0)      2:12         1 h 12 min   8.6 GB
ECO 2 stage                             2:39         35 min 6 s   5.9 GB
sign-off run, ECO 1 (slot 1)            2:39         1 h 19 min   10.8 GB
own checks and supply reports, 1.0      3:24         4 min 21 s   1.1 GB
sign-off run, ECO 2 (slot 0)            3:24         1 h 15 min   10.8 GB
own checks and supply reports, ECO 1    3:58         4 min 3 s    1.1 GB
own checks and supply reports, ECO 2    4:39         4 min 13 s   1.1 GB
whole ``make signoff``                  0:00         4 h 43 min
======================================= ============ ============ =========

The ECO 1 sign-off run started with 30 GB available, beside the release's
run and the ECO 2 stage, and the machine then peaked at 40.4 GB used of 47
(6.8 GB available); ECO 2's run took the release's slot 8 s after it was
freed, with 29 GB available. No process was ended by the out-of-memory
killer. The run took 4 h 43 min against the plan's five hours; its critical
path was the back end, the ECO 1 stage, the wait for a slot and ECO 2's
sign-off run.


A sign-off run at four jobs held 11 to 20 GB of the machine for its whole
hour (r16's samples, less the 3 to 4 GB of the back end beside it), with
DRC (61 to 79 min), the mutant draw, the RTL match and gate simulation
(56 to 66 min each) as its longest checks. Two such runs and a stage come
to 30 to 46 GB of the machine's 47 GB, which is why the runs are gated on
available memory rather than run three at once. From the release's routed
database the critical path is the ECO 1 stage, the ECO 2 stage and ECO 2's
sign-off run, about 2 h 10 min, so with the back end the whole run takes
about 4 h 35 min when ECO 2's sign-off run can start beside release 1.1's,
and about 5 h 35 min when memory holds the three runs one after the other.

Open points
-----------

* The goal on ``nets_rerouted`` (78) was set after r16 had missed the first
  one (64) on the same patch; r18 met it at 73.
* Release 1.1 keeps the 14 clock nets that ECO 1's router rerouted.
* Mutant 103 survives, with the reason in the design review.
* The races of the first copy and the reopen pulse with an update rest on
  the ring's spacing of Update-DRs, worked by hand at the nominal clock
  periods; in ``test_mode`` DR-24's pattern can still occur.
* The Murphi and Python models do not model soft resets, so no model checks
  the fix.
