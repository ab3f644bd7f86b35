Runs
====

Each row is one run of the flow on committed sources, at four threads up to
placement and eight in the back end (twelve from release 1.3's run r21 on),
seed 20. Timing is at the slow corner
(setup) and at both corners (hold), with placement parasitics until the
chip is routed; for routed runs it is sign-off's, on extracted parasitics. The records beside this
table give the cause and the fix for every run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - e6cbe6e
     - synthesis, W = 32
     -
     -
     -
     -
     -
     - 846,858 at W = 24; 49,483 cells at W = 32
     - ``r01_first_synthesis.rst``
   * - r02a
     - 45674de
     - placement, no repair
     - -6.69
     - -4412
     -
     - 0 (global route of this placement)
     -
     - 1,125,725
     - ``r02_placement.rst``
   * - r02b
     - 297cd64
     - placement with repair
     - -0.099
     - -1.22
     - +0.003
     -
     -
     - 1,133,693
     - ``r02_placement.rst``
   * - r02c
     - 1a9ab7e
     - placement with repair, clean checkout (CI)
     - -0.061
     - -0.47
     - -0.0001
     -
     -
     - 1,144,407
     - ``r02_placement.rst``
   * - r03
     - (earlier netlist, W = 32)
     - clock tree, global route with overflow
     - -0.61
     - -19.1
     - -0.55 (fast)
     - 1,106
     -
     - 1,317,383
     - ``r03_backend_trial.rst``
   * - r04
     - 76fed79
     - unrotated floorplan, routed, GDS with seal ring and fill, whole sign-off run
     - -1.256 (sign-off, func)
     - -45.8
     - -0.314 (func, slow); -2.03 (shift)
     - 0
     - 97,514 GFil.c and 15 others; router 0
     - 1,273,471
     - ``r04_first_full_pass.rst``
   * - r06
     - 406fc50, ca29231
     - fixes of r04, routed, GDS, whole sign-off run
     - -1.783 (sign-off, func)
     - -51.3
     - -0.071 (func, fast); -0.799 (shift, slow)
     - 0
     - router 0; deck: see record
     - 1,351,706
     - ``r04_first_full_pass.rst``
   * - r06 ECO
     - 6e40cfe
     - ECO on sign-off's parasitics of r06, routed, GDS
     - -2.201 (sign-off, func)
     - -457
     - +0.046 (func); -0.653 (shift, slow)
     - 0
     - router: 4 opens, 5 shorts, 9 min-area on the trunks
     - 1,355,259
     - ``r04_first_full_pass.rst``
   * - r07
     - 1a1d91c (fill 6e91d9d)
     - calibrated wire values, crossing hold repair (ineffective, see record), routed, GDS, whole sign-off run
     - -0.452 (sign-off, func)
     - -2.19
     - -0.109 (func, slow); -0.740 (shift, slow)
     - 0
     - router 0
     - 1,367,237
     - ``r07_closure.rst``
   * - r08
     - b271f1a
     - tree with gate copies clustered like registers and balanced medians, routed, GDS
     - -0.781 (routed-timing, func)
     - -5.79
     - -0.049 (func, fast); -0.220 (shift, slow)
     - 0
     - router 0
     - 1,381,624
     - ``r07_closure.rst``
   * - r09
     - 25169be (sign-off at 892db1c)
     - ``make signoff``: r08's tree, crossing hold repaired, SRAM outputs buffered, 40 % margins; routed, GDS, whole sign-off run with --record
     - -0.595 (sign-off, func)
     - -3.44
     - -0.089 (func and shift, fast); shift slow met
     - 0
     - router 0; kit deck 0 (989 inside the pad cells not counted)
     - 1,399,414
     - ``r07_closure.rst``
   * - r10 trial a
     - 9b3e8bf
     - ECO stage on r09's routed database (hold target 0.05 ns), routed; ``routed-timing``
     - -0.062 (routed-timing, func)
     - -0.154
     - +0.041 (func, fast); -0.036 (shift, fast, 26 endpoints)
     - 0
     - router 0
     - 1,401,453
     - ``r10_eco.rst``
   * - r10 trial b
     - 147a75a
     - second ECO round on trial a's database; stopped in detailed routing (DRT-0206 on three trunk nets)
     -
     -
     -
     -
     - router: connectivity broken on clk_sys_trunk_0, clk_core_trunk_0, net15234
     -
     - ``r10_eco.rst``
   * - r10
     - da31b40
     - ``make signoff`` in a clean clone: r09's routed database rebuilt byte for byte, ECO stage (hold target 0.1 ns), GDS; sign-off stopped after 50 minutes on antenna and LVS
     - -0.062 (routed-timing, func)
     - -0.155
     - met in both modes at every corner (+0.019, shift, fast)
     - 0
     - router 0; sign-off LVS 4 opens on the trunks, antenna 1 net
     - 1,405,641
     - ``r10_eco.rst``
   * - r11
     - 4a4c061 (sign-off restarted at ea944c1)
     - ``make signoff JOBS=12`` in the same clean clone: ECO stage with trunk wires kept and restored, antenna rounds until clean, buffer-to-buffer repair buffers out; GDS; whole sign-off run with --record
     - -0.007 (sign-off, func; 1 endpoint)
     - -0.007
     - +0.034 (sign-off, shift, fast); met in both modes at every corner
     - 0
     - router 0 at its last pass; sign-off routing 1 Metal2 spacing at a restored trunk wire; kit deck M2.b 2, M3Fil.c 6 (989 inside the pad cells not counted); LVS clean
     - 1,405,330
     - ``r10_eco.rst``, ``r11_excerpts.rst``
   * - r12 back end
     - 10ae776 (placement, tree, global route); 8aebb1b (detailed route)
     - clean clone: record FIFO given a channel of rows (floorplan), placement, tree, global route, detailed route; ``routed-timing``
     - -0.769 (routed-timing, func; 71 endpoints)
     - -13.96
     - -0.024 (func, fast, 6 endpoints); -0.063 (shift, fast, 17)
     - 0
     - router 0
     - 1,391,324
     - ``r12_floorplan.rst``
   * - r12 ECO trial
     - a3bf1ce
     - ECO stage with buffers at weak drivers (step 3b), without useful skew; routed, not used
     - -0.293 (the stage's estimate)
     -
     -
     - 0
     - router 0
     -
     - ``r12_floorplan.rst``
   * - r12 ECO pass 1
     - 3bf50a4
     - ECO stage with useful skew (35 clock buffers at 13 registers); routed; ``routed-timing``
     - -0.174 (routed-timing, func; 3 endpoints)
     - -0.200
     - +0.054 (func, fast); met in both modes at every corner
     - 0
     - router 0
     - 1,396,776
     - ``r12_floorplan.rst``
   * - r12 ECO pass 2
     - 4c7929a
     - second pass on pass 1's routed result with its own targets; routed; ``routed-timing``
     - -0.0067 (routed-timing, func; 1 endpoint)
     - -0.0067
     - +0.063 (func and shift, fast); met in both modes at every corner
     - 0
     - router 0
     - 1,397,043
     - ``r12_floorplan.rst``
   * - r12 ECO pass 3
     - 40e7dd8 (sign-off at 3c660b5)
     - third pass, skew where the routed timing reads a miss; routed; GDS; whole sign-off run (``make signoff JOBS=12``) with --record: SIGNOFF FAIL, clocks 17 of 19 (12 register clock pins up to 212.4 ps at typical behind three clock-gate copies), every other check passed
     - +0.0659 (sign-off, func)
     - 0
     - +0.1001 (sign-off, func, fast); met in both modes at every corner
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,397,215
     - ``r12_floorplan.rst``
   * - r13
     - f4437d1
     - ``make signoff JOBS=12`` in a clean clone carrying r12's databases to the second pass: third pass again with a buffer after each clock gate whose registers' clock pins read over 0.22 ns at slow (24 gates); GDS; whole sign-off run with --record: SIGNOFF PASS (28 passed); own checks pass; views built and read back
     - +0.0638 (sign-off, func)
     - 0
     - +0.0818 (sign-off, fast, both modes)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,397,781
     - ``r12_floorplan.rst``, ``r13_excerpts.rst``
   * - r14a
     - da95496 (stage as first written)
     - ECO 1 on r13's routed database: 84 cells added, 25 removed, routed; ``signoff --only frozen,equiv``: frozen 7 of 7, equiv failed at the 24 expired flags (a ``<`` compare taken for the patched ``<=``)
     -
     -
     -
     - 0
     - router 0
     -
     - ``eco1.rst``
   * - r14b
     - da95496
     - ECO 1 with sparse and dense random values: 166 cells added, 25 removed, routed; equiv 6 of 6, frozen 7 of 7 (526 nets rerouted); ``routed-timing``
     - -0.326 (routed-timing, func; 9 expired flags)
     - -1.831
     - +0.082 (fast)
     - 0
     - router 0
     -
     - ``eco1.rst``
   * - r14h
     - 4aa3eb6
     - ECO 1 with the patch sized and buffered (5 upsized, 3 buffers), routed, GDS; whole sign-off run: SIGNOFF FAIL, electrical 13 of 19 (fanout: 14 release buffers loaded to 9 or 10 by the patch), every other check that ended passed
     - +0.061 (routed-timing, func); the flags +0.457
     - 0
     - +0.082 (fast)
     - 0
     - router 0; sign-off routing 4 of 4; LVS 25 of 25
     -
     - ``eco1.rst``
   * - r14i
     - 1f03ae3
     - ECO 1 with the fanout rule in ``cone.py`` (169 cells), routed, GDS; whole sign-off run (six jobs) stopped during DRC to free memory: every check that ended passed (electrical 19 of 19, slack 36 of 36, equiv, frozen, gatesim, lvs, ir); own checks pass
     - +0.0638 (sign-off, func); the flags +0.523
     - 0
     - +0.0818 (sign-off, fast)
     - 0
     - router 0; sign-off routing 4 of 4; LVS 25 of 25
     - 1,399,002
     - ``eco1.rst``
   * - r15
     - f4205d3 to 1f03ae3
     - ``make signoff JOBS=8`` in a clean clone with the locked files beside it: release 1.0 rebuilt from the RTL (routed database equal to r13's), its sign-off SIGNOFF PASS (29 passed, lock judged, record equal to r13's), own checks pass; 3 h 28 min
     - +0.0638 (sign-off, func)
     - 0
     - +0.0818 (sign-off, fast, both modes)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,397,781
     - ``eco1.rst``
   * - r15 ECO 1
     - 1f03ae3
     - ECO 1 on r15's routed database (equal to r14i's result), routed-timing gate, GDS; sign-off of ``ths_chip_eco1``: SIGNOFF PASS (30 passed, lock and frozen among them; a first attempt ended by the out-of-memory killer), own checks pass, supply reports (after the fix of ``power_report.py``), views
     - +0.0638 (sign-off, func)
     - 0
     - +0.0818 (sign-off, fast, both modes)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,399,002
     - ``eco1.rst``
   * - r16
     - 40fbe1e
     - ECO 1 rebuilt in a clone of r15's results with ECO 1's scripts as parametrized (byte for byte r15's), ECO 2's first layout (24 min 37 s), sign-off of ``ths_chip_eco2`` at four jobs without ``--record``: SIGNOFF FAIL, 29 passed; goals failed (``nets_rerouted`` 72, at most 64) and record (no row); the router had rerouted a ``clk_core`` leaf net and two gated clock nets
     - +0.0638 (sign-off, func)
     - 0
     - +0.0818 (sign-off, fast)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,399,089
     - ``eco2.rst``
   * - r17
     - 40fbe1e
     - ``make signoff`` in a clean clone with the locked files beside it; stopped by hand after 1 h 25 min in release 1.0's back end, once r16 had shown the two faults of the ECO 2 stage
     -
     -
     -
     -
     -
     -
     - ``eco2.rst``
   * - r18
     - fdb47a2
     - ECO 2's stage with the clock nets near the patch held aside (31 min 12 s, no clock net rerouted), sign-off of ``ths_chip_eco2`` at four jobs: SIGNOFF PASS (30 passed; frozen 7 of 7 with 14 cells added, 5 removed, 73 nets rerouted; goals 5 of 5; mutants 28 of 30 and 18 of 20); own checks pass; supply reports
     - +0.0638 (sign-off, func)
     - 0
     - +0.0818 (sign-off, fast, both modes)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,399,089
     - ``eco2.rst``
   * - r19
     - fdb47a2
     - ``make signoff JOBS=8`` in a clean clone with the locked files beside it, uninterrupted, 4 h 43 min: release 1.0 (routed database byte for byte r15's), release 1.1 (ECO 1, byte for byte r15's) and release 1.2 (ECO 2, byte for byte r18's); SIGNOFF PASS on ``ths_chip`` (29 passed), ``ths_chip_eco1`` (30) and ``ths_chip_eco2`` (30); own checks and supply reports of all three pass; sign-off runs side by side at four jobs, machine peak 40.4 GB
     - +0.0638 (sign-off, func, all three)
     - 0
     - +0.0818 (sign-off, fast, both modes)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25 (all three)
     - 1,399,089 (release 1.2)
     - ``eco2.rst``
   * - r20
     - 3e49672, with the grid of c9d1129 not yet committed
     - trial of release 1.3's grid (TopMetal1 straps of 2 um every 50 um) on release 1.2's RTL, eight back-end threads, to global route; stopped by hand in the global route's timing repair once it had shown no overflow
     - -0.753 (global route, in repair)
     -
     -
     - 0 (Metal2 37.8 %, Metal3 35.2 %)
     -
     -
     - ``eco3.rst``
   * - r21
     - 7252f15, brought forward to 73b2099 and b7c9114
     - ``make signoff JOBS=8`` in a clean clone with the locked files beside it, twelve back-end threads: synthesis to the global route; detailed routing stopped in the flow's antenna repair (ODB-0373 on ``clk_core_trunk_0``); resumed at b7c9114 from the global route (dates renewed): routed, three ECO passes, GDS; sign-off SIGNOFF FAIL, 28 passed, electrical 17 of 19 (slew at the slow corner, ``_50002_`` 2.58 ns and an SRAM data input 0.69 ns); own checks, supply reports, latency and pictures pass
     - +0.061 (third pass, routed timing)
     - 0
     - +0.100 (routed timing, fast)
     - 0
     - router 0; DRC clean (3 of 3); LVS 25 of 25
     - 1,400,223
     - ``eco3.rst``
   * - r22
     - b7c9114
     - ``make signoff`` in a third clean clone: synthesis and placement byte for byte r21's; stopped by hand in the tree to free its cores
     -
     -
     -
     -
     -
     -
     - ``eco3.rst``
   * - r23
     - f77d023
     - ``make signoff JOBS=8`` in a copy of r21's clone brought forward (dates renewed): the fourth ECO pass with the slew step (17 min 49 s), sign-off of ``ths_chip_eco3``: SIGNOFF PASS (29 passed, lock judged); own checks, supply reports at the full-rate frames (EM 55.9 % of the derated limit, VSS Metal1; drop 0.32 %), merge latency 6 and pictures pass
     - +0.0611 (sign-off, func)
     - 0
     - +0.0975 (sign-off, fast, shift)
     - 0
     - router 0; sign-off routing 4 of 4; kit deck clean (3 of 3); LVS 25 of 25
     - 1,400,267
     - ``eco3.rst``
   * - r24
     - a0406fe
     - ECO 4 stage (first version, counters) on r23's database (copy of its clone): routed clean; routed timing missed
     - -0.535 (routed timing)
     - -1.64
     - +0.097 (routed timing, fast)
     - 0
     - router 0
     -
     - ``eco4.rst``
   * - r25
     - af058d2
     - ECO 4 stage (queue pointer) on r23's database: routed timing missed at two configuration registers
     - -0.110 (routed timing)
     - -0.12
     - +0.094
     - 0
     - router 0
     -
     - ``eco4.rst``
   * - r26
     - 3119f63
     - ``make signoff`` in a clean clone; stopped by hand in detailed routing once r25 had missed
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r27
     - 3d5e779
     - ECO 4 stage on r23's database, then sign-off: capacitance (302.5 fF at ``_65529_``) and equivalence (44 registers) failed; frozen and slack passed
     - +0.0611 (sign-off)
     - 0
     - +0.0957
     - 0
     - router 0
     -
     - ``eco4.rst``
   * - r28
     - 3d5e779
     - ``make signoff`` in a clean clone; stopped by hand after the routed database
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r29
     - 4e32f28
     - ``make signoff`` in a clean clone; stopped by hand at once
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r30
     - 176cb6b
     - ECO 4 stage on r23's database, cones copied whole (550 cells): stopped by its global-route judge
     - -0.990 (global route, new cells)
     -
     - +0.196
     - 0
     -
     -
     - ``eco4.rst``
   * - r31
     - 176cb6b
     - ``make signoff`` in a clean clone; stopped by hand in the back end
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r32
     - ed568b5
     - ECO 4 stage on r23's database, copies at their twins' places: stopped by its global-route judge
     - -0.048 (global route, new cells)
     -
     - +0.195
     - 0
     -
     -
     - ``eco4.rst``
   * - r33
     - ed568b5
     - ``make signoff`` in a clean clone; stopped by hand in the back end
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r34
     - 8c412d2
     - ECO 4 stage on r23's database: routed timing met; sign-off's equivalence failed the same 44 registers
     - +0.0611 (routed timing)
     - 0
     - +0.0978
     - 0
     - router 0
     -
     - ``eco4.rst``
   * - r35
     - 8c412d2
     - ``make signoff`` in a clean clone; stopped by hand in the back end
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r36
     - 9ac5f87
     - ECO 4 stage on r23's database, then sign-off: equivalence, frozen, electrical, slack, LVS, IR and 17 more passed; routing failed (4 Metal2 spacing faults beside held clock wires); stopped before gatesim and DRC
     - +0.0611 (sign-off)
     - 0
     - +0.0977 (sign-off)
     - 0
     - router 0; sign-off routing 3 of 4
     -
     - ``eco4.rst``
   * - r37
     - 9ac5f87
     - ``make signoff`` in a clean clone: synthesis, placement, routed database and the four timing passes byte for byte r21's and r23's; stopped by hand before ECO 4's stage
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r38
     - ebbd319
     - ECO 4 stage on r23's database with the check of the restored layout: stopped, since the check counted faults among the held trunk nets
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r39
     - a7b90c2
     - ECO 4 stage on r23's database: the three signal nets of r36's faults routed again beside the restored wires; the router then read 109,964 violations (stopped)
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r40
     - 6a2057d
     - ECO 4 stage on r23's database with obstructions 0.05 um wider than their wires: 21,357 router violations after three iterations (stopped)
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r41
     - 7262c39
     - ECO 4 stage on r23's database (trunks alone held aside), routed, ``drt::check_drc`` 0 faults, routed timing met; sign-off of the result: 28 checks passed, none failed; DRC still running when the session closed (no verdict)
     - +0.0611 (sign-off)
     - 0
     - +0.0977 (sign-off, fast)
     - 0
     - router 0; check_drc 0; sign-off routing 4 of 4; LVS 25 of 25; DRC not finished
     -
     - ``eco4.rst``
   * - r42
     - 1e1c889
     - ``make signoff`` in a clean clone; stopped in the back end when the new registers were made scan flops
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r43
     - 945e07e
     - ECO 4 stage on r23's database with the new registers as scan flops: routed, ``drt::check_drc`` 0 faults, routed timing met; scan flush failed on chain 3 (124 of 256 bits wrong: the new flops' reset was a delayed copy of ``core_run``)
     - +0.0611
     - 0
     - +0.0910 (fast)
     - 0
     - router 0; check_drc 0
     -
     - ``eco4.rst``
   * - r44
     - 945e07e
     - ``make signoff`` in a clean clone; stopped in clock-tree synthesis after r43's scan flush
     -
     -
     -
     -
     -
     -
     - ``eco4.rst``
   * - r45
     - 1c6f070
     - ECO 4 stage on r23's database, the new flops' resets from ``rst_core_n``'s tree: routed, ``drt::check_drc`` 0 faults, routed timing met, scan flush passed (chain 7 1,436 flops); sign-off of the result (no ``--record``): 29 passed, record and DRC failed, DRC on the unfilled GDS that the flow's own copy left when ``6_final.gds`` was named as a goal after the stage; DRC 3 of 3 on the GDS with seal ring and fill
     - +0.0611 (sign-off)
     - 0
     - +0.0910 (sign-off, fast)
     - 0
     - router 0; check_drc 0; DRC 0 (filled GDS); LVS 25 of 25
     -
     - ``eco4.rst``
   * - r46
     - 1c6f070
     - ``make signoff JOBS=8`` in a clean clone: release 1.3 byte for byte as r37, ECO 4 byte for byte as r45, SIGNOFF PASS on ``ths_chip_eco4`` (30 passed), own checks pass; the supply report step failed (fixed in 86dc0ef, rerun on r46's folder)
     - +0.0611 (sign-off)
     - 0
     - +0.0910 (sign-off, fast)
     - 0
     - router 0; check_drc 0; DRC 0; LVS 25 of 25
     - 1,405,271
     - ``eco4.rst``
   * - r47
     - ea6213a to 302d8c5
     - in the work folder, not a clean clone: release 1.3 and ECO 4 rebuilt byte for byte as r46 (MD5 42461f1f... of ``base_eco4/6_final.odb``, ad9de937... of ``eco4/6_final.odb``, ECO 4's stage at ea6213a); the GDS antenna check on both reads six nets over the limit (256.5 to 205.3); trial stage ``eco4d`` (e19b02f, 3,387 diodes at the SRAM and pad pins): routed, setup -0.0267 ns at slow on five clock gates, one net left at 231.4; trial stage ``eco4t`` (302d8c5, one buffer and one diode): routed timing met; sign-off on ``eco4t``: electrical 7 of 19 (57 pins over slew, 14 over capacitance at slow, diodes up to 370 um from their pins), the other 29 checks passed (DRC 3 of 3, LVS 25 of 25, goals 5 of 5), SIGNOFF FAIL; release 1.4 stays ``eco4``
     - +0.0321 (routed timing, ``eco4t``)
     - 0
     - +0.0819 (routed timing, fast)
     - 0
     - router 0; check_drc 0; DRC 0; LVS 25 of 25 (``eco4t``)
     -
     - ``eco4.rst``
   * - r48
     - before c059d46, uncommitted diode rule (tie cells within 80 um)
     - in the work folder, not a clean clone, on r46's databases (ECO 4's ``eco4/6_final.odb`` ad9de937...): diode stage ``eco4d`` with 1,181 diodes (every SRAM and pad input but those tied within 80 um, every gate that they drive); GDS antenna check PASS, no marker; sign-off electrical (``--only electrical``) 17 of 19: three SRAM pins over slew at slow, worst 0.7132 ns against 0.5952 (stream 4's ``A_DIN[9]``, driven by a ``nand2_1`` 86 um away)
     -
     -
     -
     - 0
     - router 0; check_drc 0
     -
     - ``eco4d.rst``
   * - r49
     - before c059d46, uncommitted diode rule (drivers within 80 um)
     - as r48 with inputs whose driver stands within 80 um left out (1,028 diodes); electrical 17 of 19, one pin over (0.726 ns, stream 4's ``A_DIN[9]``); stopped before the GDS check
     -
     -
     -
     - 0
     - router 0; check_drc 0
     -
     - ``eco4d.rst``
   * - r50
     - c059d46
     - in the work folder, on r46's databases: diode stage ``eco4d`` with 873 diodes on 855 nets (inputs whose driver stands within 100 um left out); GDS antenna check PASS, no marker; electrical 19 of 19; sign-off FAIL, 28 passed: routing and DRC on one Metal2 spacing fault, ``net1052`` 0.235 um from the trunk ``clk_core_trunk_0`` (0.24 required); own checks pass
     - +0.0486
     - 0
     - +0.0950
     - 0
     - router 0; check_drc 0; DRC 1 (M2.e); LVS 25 of 25
     - 1,410,039
     - ``eco4d.rst``
   * - r51
     - 24f8495
     - in the work folder, on r50's ``eco4d``: stage ``spacing`` (``eco4s``) routed ``net1052`` again beside a keep-out band, no spacing fault left; SIGNOFF PASS on ``ths_chip_eco4`` (30 passed); own checks pass, GDS antenna check no marker; merge latency 6; release 1.5
     - +0.0486
     - 0
     - +0.0950
     - 0
     - router 0; check_drc 0; routing 4 of 4; DRC 0; LVS 25 of 25
     - 1,410,039
     - ``eco4d.rst``
