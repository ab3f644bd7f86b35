ECO 1: window expiry on release 1.0
===================================

ECO 1 fixes DR-23 on the released layout. A time marker or hit that pops in
the cycle right after a hit did not expire that hit's window entry, because
the entry was written in that cycle with its expired flag cleared. The patch
(``eco/ths_window.patch``, 4 lines) gives the written entry the c4 item's
compare against the c5 hit's expiry, which the bypass already computes:

.. code-block:: systemverilog

   if (entry_write[p]) begin
     entry_expired[p] <= item_timed & ~bypass_in_time;
   end else if (item_timed & ~in_time[p]) begin

The released RTL, its scripts and ``make`` are unchanged: ``make signoff``
rebuilds release 1.0 and signs it off, then runs the ECO on the routed
database that it has just built (variant ``base_eco3``). The stage
(``flow/eco1``) works as follows.

1. ``eco/apply.sh`` copies ``rtl/``, ``tb/``, ``model/`` and
   ``design.json`` to ``build/eco1`` and applies ``eco/*.patch``; the copy is
   synthesized with the release's settings (``build/eco1_flow``).
2. ``cone.py`` simulates the release's synthesis, the released routed
   netlist and the new synthesis on the same random values at every
   register, macro and pad output (matched by instance name). The register
   inputs whose values differ in the new netlist are the changed registers:
   the 24 ``u_window.entry_expired`` flags and nothing else. Their fan-in
   cones are copied from the new netlist until they reach a net whose
   values a routed net already carries, at a load that keeps that net
   within the fanout limit of 8. The release's gates that then drive nothing
   are listed for removal, with their antenna diodes.
3. ``eco1.tcl`` reads the release's database, adds the new cells at the
   mean place of what they connect to, reconnects the 24 register inputs,
   removes the dead gates, sizes and buffers the patch alone (every release
   cell dont_touch), legalizes only the new cells, routes only the nets
   whose pins changed, with the clock trunks held aside as in the release's
   ECO passes, repairs antennas, fills and writes variant ``eco1``; the
   flow's final report and GDS steps and ``finish_gds.py`` follow.
4. The ECO's routed timing on its own extraction must show no violating
   endpoint in any mode and corner, else the stage stops.

Trials on r13's database (r14)
------------------------------

The trials ran in the clone of r13 on its routed database (``base_eco3``),
one stage at a time, and each decided something:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - trial
     - what ran
     - outcome
   * - r14a
     - patch from uniform random values: 84 cells added, 25 removed
     - ``equiv`` failed at the 24 flags: a routed net of a ``<`` compare was
       taken for the patched ``<=``, which uniform values never tell apart.
       Half of the values are now sparse or dense, so wide compares meet
       their equal cases; the patch grew to 166 cells and ``equiv`` passed
       (6 of 6, all 11,160 registers)
   * - r14b
     - 166 cells as synthesized, unsized
     - routed timing, functional mode, slow corner: -0.326 ns at 9 flags.
       The new compare's ``sg13g2_nor2_1`` drove 16 loads (65 fF, 0.88 ns)
       and an ``sg13g2_inv_1`` 9 more
   * - r14c to g
     - sizing and buffering the patch alone
     - the flow gives no view with the release's extraction and estimates on
       the changed nets (``read_spef`` after ``estimate_parasitics`` left the
       release's nets without wires; ``est::estimate_parasitic_net`` alone
       stopped with a segmentation fault); marking the release's nets
       dont_touch stopped ``repair_timing`` (ODB-0373), unmarking them let
       ``repair_design`` reach a dont_touch clock gate (RSZ-3006). The stage
       now marks the nets for ``repair_design`` only, makes every path that
       ends elsewhere false while ``repair_timing`` runs, and works on
       placement estimates throughout
   * - r14h
     - repair on placement estimates, 5 cells upsized and 3 buffers
     - the flags read -0.836 ns before the repair and -0.065 ns after
       legalization on placement estimates, +0.457 ns on the extraction of
       the routed result; setup WNS +0.061 ns. Sign-off failed only on
       fanout: 14 release buffers drove 9 or 10 loads, since the patch had
       loaded their nets
   * - r14i
     - ``cone.py`` takes a routed net only below the fanout limit (169
       cells)
     - see below

The placement estimate read the unrepaired patch's worst path 0.55 ns later
than its extraction (-0.877 against -0.326 ns), so the stage judges the
legalized patch at -0.3 ns or better in that view before it routes.

The patch (r14i)
----------------

``cone.py`` found 24 changed registers out of 25,802 register, clock gate,
macro and pad inputs compared, all ``u_core.u_window.entry_expired[0..23]``;
the released routed netlist carries the release synthesis's functions at
every one of them. The patch before the stage ran, and the stage's outcome:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate (``cone.py``)
     - stage and ``[frozen]``
   * - cells added
     - 169 (45 ``inv_1``, 29 ``o21ai_1``, 19 ``nand2_1``, 15 ``nor2_1``,
       and 61 others); 2 buffers for fanout
     - 172 (169, and 3 buffers from the repair; 5 cells upsized)
   * - cells removed
     - 25 (the old next-state gates of 17 flags)
     - 25
   * - routed nets reused by the patch
     - 175
     -
   * - nets to route
     - 169 new, 226 routed whose pins change
     - 373 routed by the stage (201 of them routed in the release);
       ``nets_rerouted`` 533
   * - cells moved or resized
     - none
     - 0 and 0
   * - goals
     - cells added at most 201, removed at most 25, nets rerouted at most
       621
     - met

Timing before and after, on each layout's own extraction (``routed-timing``,
functional mode):

=============================== ================= =================
figure                          release (r13)     ECO 1 (r14i)
=============================== ================= =================
setup WNS, slow                 +0.0638 ns        +0.0638 ns
worst expired flag, slow        +1.850 ns         +0.523 ns
setup WNS, typical              +3.174 ns         +3.174 ns
hold WNS, fast                  +0.0818 ns        +0.0818 ns
violating endpoints             0                 0
=============================== ================= =================

The flags now wait for the bypass compare, which the patch reuses from the
release (its ``o21ai_1`` output ``_75113_`` at 7.44 ns on the slow
corner), so they lost 1.33 ns and kept 0.52 ns. The stage's own lines::

  ECO 1: 169 cells added, 25 cells removed, 24 register inputs reconnected, 25 nets emptied and removed
  ECO 1 placed, before repair: worst setup slack at the changed registers -0.839 ns
  ECO 1 placed, after repair: worst setup slack at the changed registers -0.017 ns
  ECO 1: 3 cells added by sizing and buffering
  ECO 1: new cells legalized, the patch's at most 15.7 um from their estimated places
  ECO 1: 373 nets to route, 201 of them routed in the release
  ECO 1 legalized: through the new cells, setup WNS -0.079 ns, hold WNS 0.267 ns
  ECO 1: 7 trunk nets held aside as 418 routing obstructions
  ECO 1: antennas clean after 0 repair rounds
  ECO 1: 7 trunk nets restored to their wires of the release

The router ended with no violation, and the trunk wires came back equal to
the release's. The ``[frozen]`` check of r14i::

  PASS  frozen       7 of 7 items passed
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
          pass clock_tree: 0 changes
          pass placement: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: placement: frozen.except allows 25 changes
  figures: cells_added=172 cells_removed=25 cells_resized=0 cells_moved=0 nets_rerouted=533

The whole sign-off run of r14i (``signoff run``, six jobs, in the clone of
r13 without the locked files beside it) passed every check that ended:
design, size, structure, bench, placement, antenna, crossings, grid,
parasitics, electrical (19 of 19), corners, slack (36 of 36), equiv, frozen,
coverage, macros, clocks, exceptions, constrained, sdc, routing, power,
gatesim (24 of 24), lvs (25 of 25), ir (2 of 2, 0.29 % on VSS), mutants and
rtl. It was stopped during DRC, after 45 minutes, to free memory: a second
sign-off run beside it had been ended by the kernel's out-of-memory killer.
The own checks on r14i's layout all passed (em 25.75 % of the LEF limit on
a VDD Metal1 rail, trunks, signal layers, pinout, ``clk_sys`` insertion
2.659 ns at slow, TopMetal2 spacing, utilization 59.6 %, scan flush through
8 chains, four-state reset on the patched RTL).

Bench, coverage and mutants on the patched copy
-----------------------------------------------

ECO 1's bench is the release's with ``eco/tb_expiry.patch``: the expiry
cases run at the end of the ``window`` run. On the patched copy the twelve
runs pass (``signoff run --only lock,design,bench``: 17 of 17 items), and on
release 1.0's RTL with the same bench the ``window`` run fails
(``signoff run`` of a copy made with ``bash eco/apply.sh DIR
--tests-only``)::

  FAIL  bench        16 of 17 items passed
          fail run/test=window: BENCH FAIL window: expiry: marker at time + assoc_window + 1 in the cycle after the hit: candidate 4100113000000000 (matched 0 hits 1 last 1100 duration 0 energy 0 crystal 0) still open 4300 ns after sorting resumed, 1 of 1 records missing

Coverage on the patched copy is 99.8 % of lines and 96.8 % of branches,
as on release 1.0 with the same bench. The mutant check caught 28 of 30 and
18 of 20 in control logic; the survivors are the release's 19, 23 and 94
and ECO 1's 109, whose reason is in the design review (ECO 1).

Run r15: ``make signoff`` from a clean checkout
------------------------------------------------

Run r15 was ``make signoff JOBS=8`` in a clean clone of the project with the
locked files beside it, started at commit f4205d3 and brought forward to
1f03ae3 while the back end ran; the commits in between touched no input of
the release's stages (ECO files, bench, records). Release 1.0 came out as
r13 made it: its final routed database is byte for byte equal to r13's
(MD5 of ``base_eco3/6_final.odb`` and ``6_1_fill.odb``), and its sign-off
run, with the current bench, ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 57 s
  PASS  drc          3 of 3 items passed, 4010 s
  SIGNOFF PASS ths_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 14 recorded figures equal ``runs/signoff.csv`` of r13, and every own
check of the layout passed. The running ``make`` held f4205d3's recipe,
which ends after release 1.0, so the ECO half ran as 1f03ae3's recipe runs
it (``eco1``, the sign-off run, ``own-checks-eco1``, ``em-ir-report-eco1``).
The stage took 25 minutes, and its result is byte for byte equal to r14i's
(MD5 of ``eco1/6_1_fill.odb``, and the same ``patch.json``). Its routed
timing passed the gate in every mode and corner. The first sign-off run of
``ths_chip_eco1`` was ended after 7.5 minutes by the kernel's out-of-memory
killer, with a second sign-off run and three DRC sessions beside it; run
again with six jobs it ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        17 of 17 items passed, 49 s
  PASS  equiv        6 of 6 items passed, 131 s
  PASS  electrical   19 of 19 items passed, 137 s
  PASS  slack        36 of 36 items passed, 156 s
  PASS  frozen       7 of 7 items passed, 197 s
  PASS  lvs          25 of 25 items passed, 1404 s
  PASS  ir           2 of 2 items passed, 1476 s
  PASS  mutants      2 of 2 items passed, 2199 s
  PASS  drc          3 of 3 items passed, 3720 s
  PASS  goals        5 of 5 items passed, 0 s
          cells_added 172 (at most 201), cells_removed 25 (at most 25), nets_rerouted 533 (at most 621)
  SIGNOFF PASS ths_chip_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks of the ECO's layout all passed: em (25.75 % of the LEF limit
on a VDD Metal1 rail), trunks, signal layers (73,785 nets), pinout,
``clk_sys`` insertion (2.659, 1.761 and 1.240 ns), TopMetal2 spacing,
utilization (59.6 %), scan flush (8 chains) and the four-state reset on the
patched RTL. The supply reports then failed::

  FAIL build/signoff/ths_chip_eco1/report.json: 2 layouts among the run's inputs

since the ECO's run reads its ``[frozen]`` start too. ``power_report.py``
now takes the layout that the configuration's ``files.odb`` names when the
run has more than one, and wrote ``em_ir_eco1/`` from r15's run: 40.71 mW
at the workload (40.69 mW in release 1.0), a drop of 3.46 mV (0.288 %) on
VSS and 3.34 mV (0.279 %) on VDD. The hand-off views of the ECO's layout
were built with ``make views-eco1`` in r15's clone and read back: three
timing models of 81 pins each, the abstract of 81 pins at 3,020 by 2,550
um, the netlists with 31 ports and 73,488 cells, the GDS with 396 cells.

Open points
-----------

* The fix of ``power_report.py`` came after r15's ``make signoff`` and was
  run on r15's sign-off folder by hand; no ``make signoff`` has run it.
* ``config_after_core_reset`` (DR-24) fails on release 1.0 and ECO 1 alike
  and is listed in ``signoff/pending``; ECO 1 does not touch it.
* ECO 1's mutant 109 survives, with the reason in the design review.
* The stage judges the patch on placement estimates, 0.55 ns pessimistic on
  its paths; the real figure comes from the routed timing gate after it.
