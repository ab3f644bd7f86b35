Release 1.4: ECO 4 on release 1.3
=================================

Release 1.4 is ECO 4 on release 1.3's routed database. It mends DR-29: a fill
marker queued before a sys reset still acted on its apply flag after the
reset, although the reset's end had already applied the pending update at
once in both domains. An update accepted in the first fill after the reset
then switched the matcher (or the window, for a marker held there) inside
that fill, and ``config_pending`` cleared before that update's own marker.
Release 1.3's matcher ignored the flag only when a later fill's boundary
ended the marker's wait, and a marker that ended by ``cal_timeout`` or at its
own boundary still loaded ``cfg_next``.

The patch
---------

``eco/eco4/ths_served_apply.patch``, applied after ECO 3's patches
(``eco/apply.sh --eco4``), changes ``ths_window`` and ``ths_matcher``. An
apply at once (``cfg_apply_now`` in the core) comes only as a reset ends, so
it serves the flags of every marker then in the core. The stream buffers, the
ingress's owed markers and the merge's heads are emptied while the
interfaces are closed, which leaves the window (one marker at most) and the
matcher (queue, fetch stage and item) to mend:

.. code-block:: systemverilog

   // ths_window: the held marker's flag is served
   marker_apply <= resolve_time[TIME_BITS-FILL_BITS-1] & ~cfg_apply_now;
   end else if (cfg_apply_now) begin
     marker_apply <= 1'b0;

   // ths_matcher: the queue's write pointer at the apply marks the served
   // entries, and a flag follows each one through the fetch stage and item
   assign slot_served = served_valid && (queue_read != served_end);
   assign fill_apply = fill_done && item_apply && !item_served && !cfg_apply_now;

Eight registers are new (``served_end[4:0]``, ``served_valid``,
``fetch_served``, ``item_served``), and the matcher's 40 active configuration
bits, ``cfg_applied`` and the window's ``marker_apply`` take new next-state
logic. Why the merge needs no change, the register table and the margins
that the patch rests on are in the design review (ECO 4).

A first version counted the markers inside the matcher instead (10 new
registers). Its count after ``fill_done`` missed setup in trial r24, so the
served entries are now marked by the pointer, with ``fill_done`` gating only
the load as in release 1.3.

Bench case
----------

ECO 4's bench (``eco/eco4/tb_eco4.patch``) adds
``served_apply_after_sys_reset`` at the end of the ``reset_sys`` run (and
alone as ``+test=served_apply_after_sys_reset``). Its first part is the
input that the defect was found with: update A (``cal_timeout`` 12000)
pending at fill 2's ``fill_sync``, a sys reset of minimum length 30 cycles
later while fill 2's marker waits in the matcher, update B (``cal_post`` 10)
accepted 10 cycles after fill 3's ``fill_sync``, and fill 2's marker ending by
its timeout. Its second part holds an apply-flagged marker in the window over
the reset, behind a matcher queue that 20 one-hit candidates keep full. On
release 1.3's RTL (``eco/apply.sh --eco4 --tests-only``) the run fails with
four lines::

  BENCH FAIL reset_sys: served_apply_after_sys_reset, marker ended by cal_timeout, fills 2 and 3: record 2 is candidate 41001f4000000000 (matched 0 hits 1 last 2000 duration 0 energy 0 crystal 0), expected candidate 61001f4000048c55 (matched 1 hits 1 last 2000 duration 0 energy 291 crystal 85)
  BENCH FAIL reset_sys: served_apply_after_sys_reset, marker ended by cal_timeout, fill 4's marker in the stream buffers: config_pending is 0, expected 1
  BENCH FAIL reset_sys: served_apply_after_sys_reset, marker held in the window, fills 2 and 3: record 22 is candidate 61001f4000048c55 (matched 1 hits 1 last 2000 duration 0 energy 291 crystal 85), expected candidate 62001f6828048c55 (matched 1 hits 2 last 2010 duration 10 energy 291 crystal 85)
  BENCH FAIL reset_sys: served_apply_after_sys_reset, marker held in the window, fills 4 and 5: record 0 is trailer 80c0000080008000 (fill 3 hits 2 candidates 2 discarded 0), expected trailer 80c0000080004000 (fill 3 hits 2 candidates 1 discarded 0)

With the patch all twelve runs pass (23.2 s). A marker that ends at its own
boundary after the reset was not driven: the reset restarts the calorimeter
receiver, so no boundary of the interrupted fill reaches the matcher after
it, and one taken before the reset ends the wait within microseconds of the
reopening, before an update can be accepted.

The ECO stage
-------------

``flow/eco4/eco4.mk`` runs ECO 1's scripts (``flow/eco1``) by parameter from
release 1.3's routed database, the fourth timing pass (``base_eco4``), into
variant ``eco4``: ``cone.py`` finds the changed registers by name in the
patched RTL's synthesis and copies their input cones into the routed
netlist, ``eco1.tcl`` places the new cells beside their loads with every
unchanged cell locked, repairs only the patch, judges it at global route and
routes only the nets whose pins changed, with the clock trunks held aside. The patch is the first of the project's ECOs
to add registers and to change logic that differs from the release's only
under a rare condition, and each trial on r23's database (a copy of its clone)
showed one more thing that the scripts had to learn:

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it showed, and the change that followed
   * - r24
     - a0406fe
     - first version of the patch (counters). The stage passed its global
       route judge (+0.654 ns setup, +0.194 ns hold through the new cells)
       and routed clean, but its routed timing missed setup at the slow corner
       by 0.535 ns on five endpoints, all on the counters (``item_entry[50]``
       through ``fill_done`` and a 5-bit count). The patch now marks the
       served entries by the queue's write pointer (7da85e2).
   * - r25
     - af058d2
     - routed timing missed by 0.110 ns at ``cfg_active_pre[1]`` (and 0.0135
       ns at ``cfg_active_post[8]``): the per-bit ``o21ai_1`` ahead of each
       register, placed at the mean of its pins, drove 114 fF at 1.72 ns of
       slew. The driver of each changed register now stands at the register
       (3d5e779).
   * - r27
     - 3d5e779
     - every routed timing check met, and sign-off's frozen and slack checks
       passed, but electrical failed (``_65529_``, an ``inv_1`` of release
       1.3, drove 302.5 fF to a gate 770 um away) and equivalence failed on
       44 registers. Release nets reached from afar now get a buffer beside
       their driver, and the stage's repair takes the flow's margins
       (4e32f28). The equivalence failure led to the next three trials.
   * - r30
     - 176cb6b
     - cone.py's random values never reach ``fill_done``, so the new load
       condition read the same as release 1.3's, and the changed registers
       had kept their old logic. Their data-input cones are now copied whole
       from the new netlist (``--whole``), 550 cells; placed at the mean of
       their pins they missed at global route by 0.990 ns.
   * - r32
     - ed568b5
     - each copied gate stands at the driver of the routed net that carries
       its function: the global route missed by 0.048 ns, on a copy that took
       ``item_entry[50]`` from a leaf of its fanout tree four ``buf_1`` deep.
       The net with the fewest buffers ahead of it is now taken (8c412d2).
   * - r34
     - 8c412d2
     - every routed timing check met, but equivalence still failed on the
       same 44 registers: a cut point had been taken from any net with the
       same random values, and an ``o21ai`` whose output differs from a
       register's only under a rare condition stood in for it. A cut point is
       now taken only from its own net or a buffer's copy, the pads' outputs
       are cut points with ``test_mode`` held at 0, and new registers take the
       nearest clock leaf of their own tree (9ac5f87).
   * - r36
     - 9ac5f87
     - sign-off's equivalence (6 of 6), frozen (7 of 7), electrical (19 of
       19), slack (42 of 42), LVS (25 of 25) and IR passed, and routed setup
       was +0.0611 ns at the slow corner (release 1.3's own worst path, in the
       merge) with hold +0.0977 ns at the fast corner. Its routing check
       failed on four Metal2 spacing faults between signal nets and clock
       nets of the tree that the stage had held aside: the router had kept
       0.17 um from their wires, which it saw as obstructions, against
       0.21 um. ``drt::check_drc`` on its database finds the same four.
   * - r38
     - ebbd319
     - a check inside the stage, after the held wires were restored, read
       20,028 faults, 20,024 of them single-net shorts on the restored trunks
       that the written database does not have (stopped).
   * - r39
     - a7b90c2
     - with those left out the check found r36's four faults, but routing
       their three signal nets again beside the restored wires left the
       router with 109,964 violations in its view (stopped).
   * - r40
     - 6a2057d
     - obstructions 0.05 um wider than their wires met the release's own
       wires beside the held nets, 21,357 router violations after three
       iterations (stopped).
   * - r41
     - 7262c39
     - only the clock trunks held aside, as in ECO 1, and the written
       database checked by ``drt::check_drc`` in a session of its own before
       the routed timing: the stage passed its global route judge (setup +0.343 ns,
       hold +0.194 ns through the new cells), routed with no router
       violation, and its database has no routing fault. Routed timing
       setup +0.0611 ns at the slow corner, hold +0.0977 ns at the fast
       corner, no violating endpoint in any mode and corner. Its sign-off
       run passed 28 checks and failed none (equivalence 6 of 6, frozen 7 of
       7, routing 4 of 4, LVS 25 of 25, gatesim 24 of 24, electrical 19 of
       19); the kit's DRC deck was still running when the session closed,
       so the run has no verdict. The own checks on its layout and sign-off
       folder passed (EM 56.1 % of the derated limit on a VSS Metal1 rail,
       ``clk_sys`` insertion 3.101 ns at slow, 59.8 % utilization, 8 scan
       chains flushed).

Each trial's stage took about 25 minutes at twelve threads. The clean runs
r26, r28, r29, r31, r33 and r35 of ``make signoff`` were started at the commits
of those trials and stopped by hand once a trial had shown that the ECO
stage would fail. Run r37, ``make signoff`` in a clean clone at 9ac5f87 with
the locked files beside it, rebuilt release 1.3 byte for byte as r21 and r23
(MD5 a683701d... of ``1_2_yosys.v``, f88c13b4... of
``3_6_place_repair_timing.odb``, 0ba624e7... of ``base/6_final.odb``,
12936916... of ``base_eco/6_final.odb`` and 42461f1f... of
``base_eco4/6_final.odb``) in 5 min 15 s of placement and 1 h 17 min of back
end, and was stopped before ECO 4's stage once r36 had shown its routing
faults. So the trials on r23's database start from the database that one
``make signoff`` builds.

Open points
-----------

* Release 1.4 is not signed off: no ``make signoff`` from a clean checkout of
  its final design and flow commit has run to its end. Trial r41 ran the
  final stage on r23's database, which r37 showed a clean ``make signoff``
  rebuilds byte for byte, but a trial is no sign-off.
* The eight registers that ECO 4 adds are plain ``sg13g2_dfrbpq_1`` flops on
  no scan chain (the scan flush check passes on the eight chains as
  stitched).
* ECO 4's stage no longer holds the tree's clock nets near the patch aside,
  so the router may reroute them as neighbours; their cells, places and sinks
  stay, as the frozen check reads.
* The patch copies the data-input cones of 42 registers whole (554 cells with
  the registers and buffers, 36 more from repair), because ``cone.py`` cannot
  tell release 1.3's nets apart from the patch's under the rare condition
  ``fill_done``; sign-off's equivalence check is the only proof that the copy
  is right.
* Mutant 107 survives with its reason (design review, ECO 4); the margins of
  the apply at once against the reopening were worked by hand.
