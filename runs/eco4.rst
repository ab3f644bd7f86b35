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
       chains flushed). Its eight new registers were plain
       ``sg13g2_dfrbpq_1`` flops on no chain; the scan flush check, which
       then traced only the stitched chains, passed. ``scan_chains.py`` now
       fails a flip-flop that is no scan flop, and on r41's netlist it reads
       "8 of 11172 flip-flops are no scan flops".
   * - r42
     - 1e1c889
     - ``make signoff`` in a clean clone, stopped in its back end when the
       new registers were made scan flops (r43).
   * - r43
     - 945e07e
     - the new registers as scan flops (``cone.py --scan``), stitched between
       ``u_core.u_window.resolve_time[18]`` and ``resolve_time[16]``, enables
       from a new buffer on ``scan_en_3_2_2``. Global route +0.465 ns setup,
       +0.194 ns hold through the new cells; router 0 violations,
       ``drt::check_drc`` 0 faults, routed timing with no violating endpoint.
       The scan flush check failed: "chain 3: 124 of 256 bits wrong, the
       first at bit 0, after 1436 flops". Their ``RESET_B`` was a delayed
       copy of ``core_run``, which has the reset's values with
       ``test_mode`` at 0 but not the reset synchronizer's test-mode bypass,
       so in shift the flops were reset as the reset block's own flops
       shifted. A new register's control pins now take the nets that the
       release's registers with the same net of the new netlist have on
       that pin (1c6f070).
   * - r44
     - 945e07e
     - ``make signoff`` in a clean clone, stopped in clock-tree synthesis once
       r43's scan flush had failed.
   * - r45
     - 1c6f070
     - resets from ``rst_core_n``'s tree nets near the window; stitched
       between ``u_core.u_window.entry_valid[4]`` and ``resolve_match[5]``
       (chain 7, 1,436 flops), enables from a new buffer on
       ``scan_en_7_3_0``. Global route +0.071 ns setup, +0.194 ns hold
       through the new cells; router 0 violations, ``drt::check_drc`` 0
       faults, routed timing with no violating endpoint (func setup
       +0.0611 ns slow, func and shift hold +0.0910 ns fast). The scan flush
       check passed: 8 chains traced, 11,172 scan flops and no other
       flip-flop, 256 bits in order through every chain. Its sign-off run
       (``-j 4``, no ``--record``) passed 29 checks (equivalence 6 of 6,
       frozen 7 of 7, LVS 25 of 25) and failed record and DRC: the trial had
       named ``6_final.gds`` as a goal after the stage, so the flow's own
       copy of the merged GDS, without seal ring and fill, stood for it and
       the density rules failed. With the GDS finished, DRC alone passed (3
       of 3).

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

Scan of the new registers
-------------------------

With ``--scan`` (``flow/eco4/eco4.mk``), ``cone.py`` makes each register
that only the new netlist has its kit's mux-D scan twin
(``sg13g2_sdfrbpq_1``) and stitches the new flops, in the order of their
names, into the chain link between two release scan flops on the same clock
nearest to their estimated places; one new ``sg13g2_buf_2`` on the nearest
enable-tree net with room below the fanout limit drives their scan enables.
A new register's reset and other control pins take one of the nets that the
release's registers with the same net of the new netlist have on that pin,
so the test-mode bypass of the reset reaches them. In r46 the link is
``u_core.u_window.entry_valid[4]`` to ``resolve_match[5]`` and the enables
come from ``scan_en_7_3_0``. The scan flush check (``scan_chains.py``) fails
a flip-flop that is no scan flop: on trial r41's netlist it reads "8 of
11172 flip-flops are no scan flops", and the selftest's ``bad_plain`` case
fails it too. It failed r43's netlist, whose new flops were reset in shift,
with "chain 3: 124 of 256 bits wrong".

Sign-off run r46
----------------

Run r46 was one ``make signoff JOBS=8`` in a clean clone at 1c6f070 with the
locked files beside it, from 00:06 to 02:55 (``build/stamps/times.log``):

================  =============  ===================================================
step              wall           result
================  =============  ===================================================
place             5 min 14 s     byte for byte as r21, r23 and r37 (MD5 a683701d...
                                 of ``1_2_yosys.v``, f88c13b4... of
                                 ``3_6_place_repair_timing.odb``)
back end          1 h 20 min     ``base/6_final.odb`` 0ba624e7..., ``base_eco``
                                 12936916..., ``base_eco4`` 42461f1f..., as r37
ECO 4 stage       24 min 50 s    as trial r45: 553 cells added, 36 by repair, 91
                                 removed; global route setup +0.071 ns, hold
                                 +0.194 ns through the new cells; router 0
                                 violations, ``drt::check_drc`` 0 faults; routed
                                 timing with no violating endpoint;
                                 ``eco4/6_final.odb`` MD5 ad9de937..., as r45
sign-off          56 min 39 s    SIGNOFF PASS on ``ths_chip_eco4``, 30 passed
own checks        2 min 37 s     all pass
supply report     1 s            failed: "report.json: 2 layouts among the run's
                                 inputs"
merge latency     6 s            6 cycles (limit 6)
pictures          3 s            ``runs/eco4_chip.png``, ``runs/eco4_patch.png``
================  =============  ===================================================

The make ended with status 1 because of the supply report:
``scripts/power_report.py`` did not expand ``$variant`` in ``files.odb`` and
so could not tell the layout from the ``[frozen]`` start among the run's
inputs. Commit 86dc0ef mends it (and adds two selftest cases), and
``make em-ir-report RUN_LABEL=r46`` on r46's folder wrote
``runs/em_ir_eco4``: VDD drop 3.87 mV (0.323 %), EM 50.7 % of the derated
limit; VSS drop 3.67 mV (0.305 %), EM 56.1 % of the derated limit on a Metal1
rail. No ``make signoff`` after 86dc0ef has run.

Figures of r46's sign-off (``build/signoff/ths_chip_eco4/report.json``,
recorded in ``runs/signoff.csv``): lock 2 of 2, bench 17 of 17 (1.0 hit per
cycle), coverage 99.8 % of lines and 96.9 % of branches, mutants 28 of 30 and
17 of 20 in control, gatesim 24 of 24, equivalence 6 of 6, RTL 6 of 6,
frozen 7 of 7 (589 cells added, 91 removed, 1,259 nets rerouted, none moved
or resized), crossings 10 of 10, slack 36 of 36 (setup +0.0611 ns at slow,
hold +0.0910 ns at fast in both modes), electrical 19 of 19, clocks 19 of 19,
power 5 of 5 (46.90 mW), IR 0.32 % VDD and 0.31 % VSS, routing 4 of 4 (0
router violations), antenna 1 of 1, DRC 0, LVS 25 of 25, goals 5 of 5.
Own checks: EM 28.05 % of the LEF value on a VSS Metal1 rail (bar 35 %),
VDD 25.36 %; ``clk_sys`` insertion 3.116, 2.097 and 1.496 ns at slow,
typical and fast (at most 3.50); utilization 53.1 % placed and 59.8 %
routed; trunks, signal layers, pinout, TopMetal2 spacing, reset_x; the scan
flush traced 686, 1,427, 1,670, 1,428, 1,427, 1,428, 1,670 and 1,436 flops
on chains 0 to 7, 11,172 scan flops and no other flip-flop, and shifted 256
bits in order through each.

Antenna diodes at the blocks' edges (trial r47)
-----------------------------------------------

OpenROAD's ``check_antennas`` reads an SRAM's or pad's pins with their LEF
values only: the metal and gates inside the block, and the layer on which a
diffusion joins a net there, it does not see. ``scripts/check_antenna_gds.py``
runs a copy of the kit's antenna deck on the GDS, written at run time, in
which a net's metal on a layer counts unless a diffusion of more than
0.16 um2 (a driver or a diode) joins the gate through that layer or one
below it, judged against the limit without a diode (Ant.b, 200). Run r47
rebuilt release 1.3's layout and ECO 4 byte for byte as r46 (MD5 42461f1f...
of ``base_eco4/6_final.odb``, ad9de937... of ``eco4/6_final.odb``). On both
GDS files the check reads markers on six nets into the SRAMs of streams 4
and 5, each from Metal3 up to TopMetal2, at 256.5, 238.5, 234.0 (from
Metal4), 224.0, 223.9 and 205.3 (``base_eco4``: 22 min 35 s at three
threads, 3.5 GB).

Two trial stages followed ECO 4's in ``flow/eco4/eco4.mk`` at commit
302d8c5 (targets ``diodes`` and ``split``, outside ``make signoff``; release
1.5's diode stage has since taken the target ``diodes``), each by ECO 1's script
``flow/eco1/eco1.tcl`` with a patch of new cells, which skips the resizer
when the patch changes no register input:

``eco4d``
   ``flow/eco4/diodes.tcl`` writes one ``sg13g2_antennanp`` beside each
   signal input of an SRAM or pad and beside each standard-cell input that an
   SRAM or pad drives: 3,387 diodes on 3,356 nets (2,945 and 442). The
   blocks' 36 clock inputs, on the tree's nets, take none. The legalizer puts
   the diodes outside the SRAMs' 40 um halo, so of the block-input diodes 203
   lie 25 to 50 um from their pins, 1,730 lie 50 to 100 um and 977 farther;
   of the diodes beside gates, 169 lie within 10 um, 248 within 100 um and 47
   farther. All 3,356 nets were routed again: router 0 violations,
   ``check_antennas`` 10 and then 1 net repaired in two rounds,
   ``drt::check_drc`` 0 faults. The routed timing read setup -0.0267 ns at
   slow in the functional mode on five copies of the clock gate
   ``u_core.u_merge.stream[6].entry[1].u_gate``: the neighbours that the new
   routes displaced add load along the path, 0.26 ns against ECO 4's
   database, most at ``_52015_`` (``sg13g2_nand3_1``, 92.6 fF at 1.26 ns of
   slew). The GDS check read one net above the limit, at 231.4 from Metal3
   up, on the gates of an input stage inside stream 5's SRAM at
   (1784.75, 1471.5 to 1474.1) um, beside its ``B_ADDR[1:0]``, ``B_MEN`` and
   ``B_CLK`` pins. The markers of the other five nets are gone (20 min 53 s
   at six threads).

``eco4t``
   The patch ``flow/eco4/split.json`` of commit 302d8c5 adds an ``sg13g2_buf_4``
   beside ``_52015_``, which takes over its wire, and a second diode on
   ``net14540`` (``B_ADDR[0]``), so that the net is routed again; the
   legalizer placed that diode 245 um from the first, since the rows by the
   pin are full. Router 0 violations, ``drt::check_drc`` 0 faults; routed
   timing: setup +0.0321 ns at slow (``u_core.u_merge.order[1]``), hold
   +0.0819 ns at fast, no violating endpoint. The GDS check reads the same
   marker, 231.4 from Metal3 up at the same gates (26 min 34 s at eight
   threads beside the sign-off run), although ``net14540`` now has 219 um2 of
   Metal2 and Metal3 instead of 34: the marker lies on another net. Of the
   SRAM's pins there, only ``B_ADDR[1]`` (``net14539``) has lower metal that
   the diode stage changed and ``eco4t`` kept (33 um2 of Metal2 and Metal3),
   and its diode, 57 um below the pin, joins it from Metal4 and Metal5. This
   was read from the wires of the database, not traced in the GDS. A diode
   that joins such a net on Metal2 needs a site inside the halo by the pin,
   or the net's route held to Metal2 and Metal3; neither was run in r47.

With the diodes the routed utilization is 60.3 %, above the bound of 60 %
(59.8 % in r46); the diodes take 18,400 um2.

The sign-off run on ``eco4t`` (``ths_chip_eco4`` with ``variant = "eco4t"``
and goals sized for the diodes, 4,016 cells added and 8,768 nets rerouted at
most; commit 302d8c5; ``runs/signoff.csv`` keeps r46's figures, the release's;
excerpts in ``runs/r47_excerpts.rst``) failed the
electrical check, 7 of 19 items: 57 pins over the slew limit at slow, worst
``u_core.stream[2].u_buffer.u_ram.u_macro/A_DIN[11]`` at 4.067 ns (at most
0.5952 ns), and 14 over the capacitance limit, worst that SRAM's
``B_DOUT[12]`` net at 404.6 fF (at most 64 fF). The diodes of those nets
lie far from their pins: ``B_ADDR[2]``'s 320 um above it, ``A_DIN[11]``'s
and ``B_DOUT[12]``'s 180 um to the side, so each net carries a long branch
that the stage's routed timing, which judges setup and hold only, did not
weigh. The other 29 checks passed, among them slack 36 of 36, frozen 7 of 7, goals 5 of 5, DRC 3 of 3 and LVS 25 of 25 (SIGNOFF FAIL, 29 passed). Release 1.4 therefore stays ECO 4's layout
(variant ``eco4``), and its six antenna faults stand as a listed miss
(``antenna_gds`` in ``signoff/pending``). A diode that protects these nets
has to lie by the pin and join it low: a site inside the halo, room held
for diodes before global routing, or the nets' routes held to Metal2 and
Metal3. Release 1.5 (runs r48 to r50, ``runs/eco4d.rst``) aims each diode at
the halo's edge in front of its pin and leaves out inputs whose driver
stands within 100 um.

Open points
-----------

* The GDS antenna check reads six nets into the SRAMs of streams 4 and 5
  above the limit (256.5 to 205.3 against 200, from Metal3 up) on release
  1.4's layout, as on release 1.3's; the trial diode stages above left one
  net but failed sign-off's slew and capacitance checks. Listed as
  ``antenna_gds`` in ``signoff/pending`` for both releases; release 1.5
  (``runs/eco4d.rst``) mends it.

* r46's ``make signoff`` ended with status 1 at its supply report step (the
  sign-off and own checks passed); the supply report was rerun from r46's
  folder with the mended script, and no later ``make signoff`` has run.
* The patch's cut points are matched on functional values with ``test_mode``
  at 0, so in test mode the copied logic may read other nets than the RTL
  would; only the new flops' clocks, resets, other control pins and scan
  pins are matched by structure. Scan patterns are to be generated from the
  final netlist.
* ECO 4's stage no longer holds the tree's clock nets near the patch aside,
  so the router may reroute them as neighbours; their cells, places and sinks
  stay, as the frozen check reads.
* The patch copies the data-input cones of 42 registers whole (553 cells with
  the registers and buffers, 36 more from repair), because ``cone.py`` cannot
  tell release 1.3's nets apart from the patch's under the rare condition
  ``fill_done``; sign-off's equivalence check is the only proof that the copy
  is right.
* Mutant 107 survives with its reason (design review, ECO 4); the margins of
  the apply at once against the reopening were worked by hand.
