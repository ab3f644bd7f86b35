Monsaraz-THS releases
=====================

Monsaraz-THS was released first as one routed chip (release 1.0) and then as
functional ECOs on it. The RTL of release 1.0 is frozen and locked, and each
ECO's RTL, bench and model changes are patches in ``eco/`` that
``eco/apply.sh`` applies to a copy. Releases 1.1 and 1.2 are ECOs on the
previous release's routed database, each a scripted stage under ``flow/``
with a sign-off configuration of its own (the chip's limits, a ``[frozen]``
table and its own targets). Release 1.3 is laid out anew from the RTL with
the patches of ECO 1, ECO 2 and ECO 3 applied, because its power grid had to
change. Release 1.4 is ECO 4 on release 1.3's routed database, and release
1.5 adds antenna diodes at the hardened blocks' edges to release 1.4's
routed database. ``make signoff`` builds release 1.3's layout, release 1.4
and release 1.5 on it from a clean checkout and signs off release 1.5.
Release 1.4 builds and signs off alone with ``make signoff`` at commit
9dbea54, release 1.3 at commit 8ec9d48, and releases 1.0 to 1.2 at commit ef1c266,
where their stages and configurations run as described below; their scripts,
patches and configurations stay in the tree, outside the build and CI. The run
table (``runs/runs.rst``) and the run records beside it give the cause and fix
behind each figure below.

=======  ==================================  =========  ============  ===========
release  change                              commit     sign-off run  state
=======  ==================================  =========  ============  ===========
1.5      antenna diodes on 1.4               24f8495    r51           signed off
1.4      ECO 4 on 1.3, fixes DR-29           1c6f070    r46           signed off
1.3      new layout, ECO 3, DR-25 to DR-28   f77d023    r23, r21      signed off
1.2      ECO 2 on 1.1, fixes DR-24           fdb47a2    r19, r18      signed off
1.1      ECO 1 on 1.0, fixes DR-23           1f03ae3    r15           signed off
1.0      first release                       f4437d1    r13           signed off
=======  ==================================  =========  ============  ===========

Release 1.5: antenna diodes
---------------------------

Release 1.5 is release 1.4 with an ``sg13g2_antennanp`` diode at the edges
of the SRAMs and pads, on ECO 4's routed database (variant ``eco4d``, the
stage ``diodes`` in ``flow/eco4/eco4.mk``). It changes no logic. The
router's antenna check does not see the SRAMs' own wires and gates, and the
GDS antenna check (``scripts/check_antenna_gds.py``), which does, reads six
nets into the SRAMs of streams 4 and 5 above the limit of 200 on release
1.3's and 1.4's layouts (run r47). ``flow/eco4/diodes.tcl`` writes one diode
for each SRAM or pad input whose driver stands more than 100 um from the
pin, aimed at the halo's edge in front of the pin, and one beside each gate
that an SRAM or pad drives: 873 diodes on 855 nets, each net routed again.
A second stage (``spacing``, variant ``eco4s``) routes again the one net that
the first left 0.235 um from a clock trunk's wire, against 0.24 um
(``flow/eco4/trunk_spacing.tcl``). Its sign-off configuration is
``signoff/ths_chip_eco4.toml`` with ``variant = "eco4s"``, the same limits
and ``[frozen]`` table as release 1.4, and goals that allow the diodes'
nets.

It is design and flow as at commit 24f8495, signed off in run r51, which
continued the work folder's databases: release 1.3's layout and ECO 4 as
r46's clean ``make signoff`` built them (MD5 42461f1f... of
``base_eco4/6_final.odb``, ad9de937... of ``eco4/6_final.odb``), the diode
stage of run r50 and the spacing stage (19 min). Sign-off gave SIGNOFF PASS
on ``ths_chip_eco4``, 30 checks passed (1 h 8 min at eight jobs); the own
checks, the GDS antenna check among them, the merge latency, the supply
report and the pictures passed. No ``make signoff`` in a clean clone has run
with the two new stages. Run r50's sign-off of the diode stage alone failed
routing and DRC on the one Metal2 spacing fault that the spacing stage
mends (``runs/eco4d.rst``).

.. image:: ../runs/eco4d_chip.png
   :alt: Release 1.5, the routed chip of run r50, with the diodes highlighted

=========================================== ================================ ======
figure                                      measured                         run
=========================================== ================================ ======
sign-off                                    SIGNOFF PASS, 30 passed          r51
antennas in the GDS, SRAMs' own metal       no marker in 31 rules            r51
included
diodes                                      873 on 855 nets                  r50
frozen; equivalence                         7 of 7; 6 of 6                   r51
cells added (without diodes); removed       589; 91                          r51
scan flops; chain 7                         11,172, no other flip-flop;      r51
                                            1,436 flops
bench; mutants; control                     17 of 17; 28 of 30; 17 of 20     r51
coverage, lines and branches                99.8 %, 96.9 %                   r51
setup WNS, slow                             +0.0486 ns                       r51
hold WNS, fast                              +0.0950 ns                       r51
power at the full-rate frames               46.92 mW                         r51
static IR drop                              0.32 % VDD, 0.31 % VSS           r51
supply EM, worst segment                    56.2 % of the derated limit      r51
                                            (VSS Metal1)
``clk_sys`` insertion, slow, typical, fast  3.117, 2.098, 1.497 ns           r51
utilization                                 59.9 %                           r51
routing; DRC; LVS                           4 of 4; 0; 25 of 25              r51
=========================================== ================================ ======

The run record is ``runs/eco4d.rst``. ``make signoff`` runs these steps:

.. code-block:: sh

   make place
   make -f Makefile -f flow/backend.mk eco                           # release 1.3's layout
   make -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk eco4     # ECO 4 on it
   make -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk diodes   # the blocks' diodes
   make -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk spacing  # nets too close to a trunk
   signoff run signoff/ths_chip_eco4.toml --record --out build/signoff/ths_chip_eco4
   make own-checks
   make em-ir-report
   make latency
   make pictures

Release 1.4: ECO 4
------------------

Release 1.4 is ECO 4 on release 1.3's routed database (the fourth timing
pass, ``base_eco4``), with the patches of ECO 1 to ECO 4 applied to the RTL
(``eco/apply.sh --eco4``, into ``build/eco4/``). It fixes DR-29: a fill
marker queued before a sys reset neither loads nor reports the
configuration, however its wait ends, because the reset's end has already
applied the update. The stage (``flow/eco4/eco4.mk``) runs ECO 1's scripts by
parameter into variant ``eco4``. Its sign-off configuration is
``signoff/ths_chip_eco4.toml`` with the locked limits
``signoff/ths_chip_eco4.limits.toml`` (release 1.3's under a new name) and a
``[frozen]`` table against ``base_eco4``.

Its eight new registers are mux-D scan flops, which the stage stitches into
chain 7 (1,436 flops), so the chip stays full scan.

It is signed off in run r46: one ``make signoff JOBS=8`` from a clean
checkout at 1c6f070 with the locked files beside it. It rebuilt release 1.3's
synthesis, placement, routed database and four timing passes byte for byte as
r21, r23 and r37 did (MD5 42461f1f... of ``base_eco4/6_final.odb``), ran ECO
4's stage on it (24 min 50 s) and gave SIGNOFF PASS on ``ths_chip_eco4``, 30
checks passed, 2 h 47 min after its start; the own checks, the merge latency
and the pictures passed. Its supply report step stopped on a fault of
``scripts/power_report.py``, which found two layouts among the run's inputs
(the ``[frozen]`` start beside the layout), so the make ended with status 1.
Commit 86dc0ef mends the script, and ``make em-ir-report RUN_LABEL=r46`` on
r46's sign-off folder wrote ``runs/em_ir_eco4``. Trial r45, the same stage at
the same commit on r23's database, wrote the same ``eco4/6_final.odb`` (MD5
ad9de937...).

The GDS antenna check (``scripts/check_antenna_gds.py``), which counts the
SRAMs' own metal and gates that the router's antenna check does not see,
reads six nets into the SRAMs of streams 4 and 5 above the limit of 200 on
this layout, from Metal3 up (256.5 to 205.3; run r47, on the databases
rebuilt byte for byte as r46's), and on release 1.3's. They stand as a listed
miss of both releases (``antenna_gds``), which release 1.5 mends. Run r47's
trial stages, with a diode beside every SRAM and pad input and every gate
that they drive, failed sign-off's slew and capacitance checks
(``runs/eco4.rst``).

.. image:: ../runs/eco4_chip.png
   :alt: Release 1.4, the routed chip of run r46

=========================================== ================================ ======
figure                                      measured                         run
=========================================== ================================ ======
sign-off                                    SIGNOFF PASS, 30 passed          r46
frozen; equivalence                         7 of 7; 6 of 6                   r46
cells from the patch, repair; removed       553, 36; 91                      r46
scan flops; chain 7                         11,172, no other flip-flop;      r46
                                            1,436 flops
bench; mutants; control                     17 of 17; 28 of 30; 17 of 20     r46
coverage, lines and branches                99.8 %, 96.9 %                   r46
setup WNS, slow                             +0.0611 ns                       r46
hold WNS, fast                              +0.0910 ns                       r46
power at the full-rate frames               46.90 mW                         r46
static IR drop                              0.32 % VDD, 0.31 % VSS           r46
supply EM, worst segment                    56.1 % of the derated limit      r46
                                            (VSS Metal1)
``clk_sys`` insertion, slow, typical, fast  3.116, 2.097, 1.496 ns           r46
utilization                                 59.8 %                           r46
routing; DRC; LVS                           4 of 4; 0; 25 of 25              r46
antennas in the GDS, SRAMs' own metal       six nets over 200, 205.3 to      r47
included                                    256.5 (missed)
=========================================== ================================ ======

The run record is ``runs/eco4.rst``. ``make signoff`` at 9dbea54 runs these steps:

.. code-block:: sh

   make place
   make -f Makefile -f flow/backend.mk eco                        # release 1.3's layout
   make -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk eco4  # ECO 4 on it
   signoff run signoff/ths_chip_eco4.toml --record --out build/signoff/ths_chip_eco4
   make own-checks
   make em-ir-report
   make latency
   make pictures

Release 1.3: ECO 3 and a new layout
-----------------------------------

Release 1.3 is the RTL with the patches of ECO 1, ECO 2 and ECO 3 applied
(``eco/apply.sh --eco3``, into ``build/eco3/``), laid out anew by the flow
that built release 1.0, with a denser power grid. ECO 3 fixes DR-25 (a record
dropped at a full record FIFO no longer waits for the SRAM port, so the
record path never holds up the sort), DR-26 (a fill marker's wait also ends
on a later fill's boundary, so a sys reset no longer hangs the matcher with
``cal_timeout`` 0) and DR-27 (``snapshot_done`` reads 0 while its domain is
in soft reset). The grid's TopMetal1 straps are 2 um wide and stand 50 um
apart for each rail, so that the supply EM check passes at the peak
workload's full-rate frames (DR-28), between the two times that the
``fill_start`` run prints. Its sign-off configuration is
``signoff/ths_chip_eco3.toml`` with the locked limits
``signoff/ths_chip_eco3.limits.toml``. It has no ``[frozen]`` table, since
the layout is new. The back end runs at twelve threads.

It is design and flow as at commit f77d023, signed off in run r23. Later
commits change records, documents and one comment of ``flow/pdn.tcl``. Run r21,
``make signoff`` in a clean clone with the locked files beside it, built the
layout from the RTL at twelve back-end threads. Its detailed routing stopped
once in the flow's antenna repair on a clock trunk net and went on from the
global route after the fix, and its sign-off of the third ECO pass failed only
on slew at the slow corner, two pins behind one weak gate. The ECO stage then
gained a slew step and a fourth pass, and r23 ran ``make signoff`` at
f77d023 in a copy of r21's clone, from its third pass (the earlier databases'
dates renewed), to SIGNOFF PASS. The layout judged is the fourth pass
(variant ``base_eco4``). No uninterrupted ``make signoff`` of release 1.3
has run; a clean clone (r22) rebuilt its synthesis and placement byte for
byte.

.. image:: ../runs/eco3_chip.png
   :alt: Release 1.3, the routed chip

=========================================== ================================ ======
figure                                      measured                         run
=========================================== ================================ ======
sign-off                                    SIGNOFF PASS, 29 passed          r23
bench; mutants; control                     17 of 17; 28 of 30; 18 of 20     r23
coverage, lines and branches                99.8 %, 96.9 %                   r23
setup WNS, slow                             +0.0611 ns                       r23
hold WNS, fast                              +0.0975 ns                       r23
power at the full-rate frames, typical      46.79 mW                         r23
static IR drop                              0.322 % VDD, 0.304 % VSS         r23
supply EM, worst segment                    55.9 % of the derated limit      r23
                                            (VSS Metal1)
``clk_sys`` insertion, slow, typical, fast  3.094, 2.079, 1.482 ns           r23
utilization                                 59.7 %                           r23
cells placed                                73,571                           r23
DRC, LVS                                    clean (3 of 3), 25 of 25         r23
merge latency; throughput                   6 cycles; 1.0000                 r23
=========================================== ================================ ======

The run record is ``runs/eco3.rst``, and the supply reports are in
``runs/em_ir_eco3/``. ``make signoff`` runs these steps:

.. code-block:: sh

   make place
   make -f Makefile -f flow/backend.mk eco     # four ECO passes, the last with the slew step
   signoff run signoff/ths_chip_eco3.toml --record --out build/signoff/ths_chip_eco3
   make own-checks
   make em-ir-report
   make latency
   make pictures

Release 1.3's hand-off views were built from r23's database with
``make views`` in the clone of that run and read back: three timing models
of 81 pins each, the abstract of 81 pins at 3,020 by 2,550 um, the netlists
with 31 ports and 73,328 cells, the GDS with 395 cells. They are written to
``build/views/``.

Release 1.2: ECO 2
------------------

Release 1.2 is ECO 2 on release 1.1's routed database. It fixes DR-24:
after a core reset the core applies its first copy of the configuration but
reports it applied only as the sys domain decides, at once when the
interfaces open again with no update pending, else at the next fill's
apply-flagged marker. The patches are under ``eco/eco2/`` and are applied
after ECO 1's (``eco/apply.sh --eco2``). The stage (``flow/eco2``) runs ECO
1's scripts with its own parameters, judges the patch at global route, and
holds the clock nets near the patch aside so that their wires stay. The
sign-off configuration is ``signoff/ths_chip_eco2.toml``, with the chip's
limits and a ``[frozen]`` table whose start is release 1.1's routed
database. It is design and flow as at commit fdb47a2, signed off in run
r19, one uninterrupted ``make signoff`` from a clean checkout (4 h 43 min)
that rebuilt releases 1.0 and 1.1 byte for byte as r15 and release 1.2 byte
for byte as the trial r18, and gave SIGNOFF PASS on all three.

.. image:: ../runs/eco2_chip.png
   :alt: Release 1.2, the routed chip after ECO 2

=========================================== ================================ ======
figure                                      measured                         run
=========================================== ================================ ======
sign-off                                    SIGNOFF PASS, 30 passed          r19, r18
patch                                       4 registers, 14 cells added, 5   r18
                                            removed, 73 nets rerouted
goals (added, removed, rerouted)            at most 24, 5, 78: met           r18
bench; the configuration cases              17 of 17; 12 of 12 (3 fail on    r18
                                            release 1.1)
mutants; control                            28 of 30; 18 of 20               r18
coverage, lines and branches                99.8 %, 96.8 %                   r18
setup WNS, slow; the changed registers      +0.0638 ns; +2.158 ns            r18
hold WNS, fast                              +0.0818 ns                       r18
power at the workload, typical              40.71 mW                         r18
static IR drop                              0.2885 % VSS, 0.2787 % VDD       r18
supply EM, worst segment                    25.75 % (VDD Metal1)             r18
``clk_sys`` insertion, slow, typical, fast  2.659, 1.761, 1.240 ns           r18
utilization                                 59.6 %                           r18
DRC, LVS                                    clean (3 of 3), 25 of 25         r18
=========================================== ================================ ======

The run record is ``runs/eco2.rst``, and the supply reports are in
``runs/em_ir_eco2/``.

At commit ef1c266, ``make signoff`` runs these steps for it once release 1.1's
stage has ended:

.. code-block:: sh

   make -f Makefile -f flow/backend.mk -f flow/eco1/eco1.mk -f flow/eco2/eco2.mk eco2
   signoff run signoff/ths_chip_eco2.toml --record --out build/signoff/ths_chip_eco2
   make own-checks-eco2
   make em-ir-report-eco2

``make views-eco2`` writes its hand-off views, and ``make function-eco2``
judges the patched sources alone (lock, design and bench).

Release 1.1: ECO 1
------------------

Release 1.1 is release 1.0 with ECO 1, a functional ECO on its routed
database that fixes the window's expiry rule (DR-23). A time marker or hit in
the cycle right after a hit now expires that hit's entry, so its candidate no
longer closes one marker late. It is design and flow as at commit 1f03ae3,
signed off in run r15. Later commits change records, documents and the
supply report script. ECO 1's RTL, bench and model changes are the patches
in ``eco/`` (``ths_window.patch``, ``tb_expiry.patch``,
``model_expiry.patch``), the stage is ``flow/eco1``, and the sign-off
configuration is ``signoff/ths_chip_eco1.toml`` (the chip's limits, a
``[frozen]`` table and its own targets).

.. image:: ../runs/eco1_chip.png
   :alt: Release 1.1, the routed chip after ECO 1

Run r15 was ``make signoff JOBS=8`` in a clean clone of the project with the
locked files beside it, started at commit f4205d3 and brought forward to
1f03ae3 while the back end ran (those commits touched no input of the
release's stages). It rebuilt release 1.0 from the RTL, byte for byte equal
to r13's routed database, and signed it off again: SIGNOFF PASS on
``ths_chip``, 29 checks passed with the lock judged, the record equal to
r13's, every own check passed (3 h 28 min). The ECO half then ran as the
Makefile's recipe runs it, at 1f03ae3: the stage (25 min), SIGNOFF PASS on
``ths_chip_eco1`` (30 checks passed, the lock and ``[frozen]`` among them)
and every own check of the ECO's layout. The first attempt at that sign-off
run was ended by the kernel's out-of-memory killer beside another sign-off
run, and was run again. The supply reports failed once on the run's two
layouts (the ``[frozen]`` start is an input too) and were written after
``scripts/power_report.py`` was fixed to take the layout that the
configuration judges. The ECO's routed database is byte for byte equal to
that of trial r14i on r13's database. The patch, its trials and the
figures are in ``runs/eco1.rst``, the supply reports in
``runs/em_ir_eco1/``.

.. image:: ../runs/eco1_patch.png
   :alt: ECO 1's cells and the 24 expired flags they feed

Figures of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 20 24 36 20

   * - target
     - specification
     - measured
     - run
   * - window expiry (Window and candidates)
     - a marker or hit above an entry's expiry expires it, also in the cycle right after the hit
     - met: the 8 expiry cases pass (5 fail on release 1.0)
     - ECO 1's bench, ``window`` run; sign-off of r15
   * - bench runs
     - all pass
     - 17 of 17 items
     - sign-off of r15
   * - mutants
     - 85 % of 30, 70 % of 20 in control
     - passed, 28 of 30 and 18 of 20 in control; survivors 19, 23, 94 and 109 have written reasons in the design review
     - sign-off of r15
   * - coverage
     - 90 % of lines and branches
     - 99.8 % of lines, 96.8 % of branches
     - sign-off of r15
   * - gate-level bench, equivalence, RTL match
     - pass
     - pass on the final netlist against the patched RTL's synthesis and RTL (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6)
     - sign-off of r15
   * - frozen (ports, pins, pin order, outline, clock tree, placement)
     - unchanged but for the listed removals
     - 7 of 7: 172 cells added, 25 removed (listed), none moved or resized, 533 nets rerouted
     - sign-off of r15
   * - ECO size (own goals)
     - at most 201 cells added, 25 removed, 621 nets rerouted
     - met
     - sign-off of r15
   * - clk_core setup, slow corner
     - met at 8.333 ns
     - met, worst +0.064 ns (as release 1.0); the 24 flags +0.523 ns
     - sign-off of r15; routed timing of r14i
   * - hold, every mode and corner
     - met
     - met, worst +0.082 ns (fast)
     - sign-off of r15
   * - slew, capacitance, fanout
     - within Liberty and SDC limits
     - pass, 19 of 19 items (r14h: fanout 9 or 10 at 14 release buffers)
     - sign-off of r15
   * - register clock slew
     - at most 150 ps at typical
     - pass, 19 of 19 items
     - sign-off of r15
   * - core utilization
     - 53 % (bound 45 to 60 %)
     - 59.6 % routed
     - own check, r15
   * - supply EM
     - every segment and via below 35 % of the LEF DC limit
     - at most 25.75 % of the LEF limit (VDD Metal1); reports per rail in ``runs/em_ir_eco1/``
     - own check on r15
   * - static IR drop
     - 1.6 % at the workload's power
     - 0.29 % (3.46 mV, VSS); VDD 0.28 %
     - sign-off of r15
   * - clock trunks, clk_sys insertion
     - as release 1.0
     - trunks pass (wires of the release kept); insertion 2.659 ns slow, 1.761 typical, 1.240 fast
     - own checks, r15
   * - signal layers, TopMetal2 spacing
     - as release 1.0
     - pass (73,785 signal nets); pass (117 wide parts)
     - own checks, r15
   * - scan flush, four-state reset
     - every chain in order; no unknown control output
     - pass (8 chains); pass on the patched RTL
     - own checks, r15
   * - routing, DRC, LVS
     - clean, no waiver
     - router 0 violations; routing 4 of 4; antennas clean; DRC clean (3 of 3 items); LVS 25 of 25
     - sign-off of r15
   * - throughput
     - 1.0 sorted hit per core cycle
     - 1.0000 (bench ``saturate`` on the patched copy)
     - sign-off of r15
   * - merge latency, die, pads, macros
     - as release 1.0
     - die 3,020 x 2,550 um, pads and macros unchanged (frozen); the merge latency bench was not run on the patched copy, whose change lies in the window's expired flags only
     - sign-off of r15

Release 1.1's hand-off views were built from r15's ECO database with
``make views-eco1`` in the clone of that run and read back: three timing
models of 81 pins each, the abstract of 81 pins, the netlists with 31 ports
and 73,488 cells, the GDS with 396 cells. They are written to
``build/views_eco1/``.

To rebuild release 1.1, ``make signoff`` at commit ef1c266 runs ECO 1 on the
routed database of release 1.0 that it has just built:

.. code-block:: sh

   make -f Makefile -f flow/backend.mk -f flow/eco1/eco1.mk eco1
   signoff run signoff/ths_chip_eco1.toml --record --out build/signoff/ths_chip_eco1
   make own-checks-eco1
   make em-ir-report-eco1

The supply reports go to ``runs/em_ir_eco1/``, and ``make views-eco1``
writes the hand-off views. ``make function-eco1`` judges the
patched sources alone (lock, design and bench), and ``make model-eco1`` runs
the Murphi models on the patched copy. A checkout of 1f03ae3 holds the
release's design and flow as r15 ran them, but its
``scripts/power_report.py`` fails on the ECO's two layouts. The script is
fixed from commit 419e38b on. No rebuild of release 1.1 at a later commit
has been recorded.

Release 1.0
-----------

Release 1.0 is design and flow as at commit f4437d1, signed off in run r13
and rebuilt unchanged by every ``make signoff`` up to commit ef1c266. The flow
runs from the RTL
to a GDS with seal ring and fill: scan stitching, clock trunks and tree,
global and detailed routing with no overflow and no router violation, and a
scripted ECO stage on the routed database (``flow/backend/eco.tcl``) in
three passes, each taking its targets from its input's own extraction and
timing.

.. image:: ../runs/r13_final.png
   :alt: Release 1.0, the routed chip of run r13

Run r12 gave the record FIFO a channel of cell rows in the floorplan, which
cleared the SRAM output loads of r11, held the clock trunks as routing
obstructions while the ECO routes, and kept the metal fill clear of the
chamfered supply bands. Its sign-off failed only on register clock slew
behind three clock-gate copies, which r13's third pass buffers. The records
are ``runs/r12_floorplan.rst`` (r12 and r13), ``runs/r10_eco.rst`` (the ECO
stage), ``runs/r13_excerpts.rst`` and ``runs/em_ir/``.

The RTL is frozen at commit 7e013bb (the last change to ``rtl/``) and locked
as released. The closure runs r07 to r13 asked for no RTL change, and
ECO 1's change stands in ``eco/ths_window.patch``. At freeze the placed chip
holds 1,141,118 um2 of standard cells and 991,085 um2 of macros. 53.2 % of
the core gives a core of 2,252.64 x 1,780.38 um (4,010,555 um2) and a die of
3,020 x 2,550 um (7,701,000 um2) (``make place``, r04, unchanged since).

Figures of the final layout come from run r13, ``make signoff JOBS=12`` in a
clean clone of the project at commit f4437d1, whose sign-off run is recorded
in ``runs/signoff.csv``. The clone carried r12's databases up to the second
ECO pass, built there at earlier commits of the same flow whose changes did
not reach those stages' inputs, and ran the third pass, the GDS and the
sign-off run anew. A second clean checkout at f4437d1 then rebuilt
everything from the RTL with ``make place`` and the ECO target. Placement,
tree, routed database and all three ECO passes came out byte for byte equal
to r13's (MD5 of ``3_6_place_repair_timing.odb``, ``4_cts.odb``, the routed
``6_final.odb`` and each pass's ``6_1_fill.odb``). Its final GDS holds the
same top-cell shapes on every layer and the same 738,016 cell instances (the
files differ only in the order of their records). ``signoff run --release``
on r13's database gave SIGNOFF PASS as well (29 passed, the record's 16
figures equal to ``runs/signoff.csv``). Run r15 (``make signoff`` from a
clean checkout, under release 1.1) rebuilt release 1.0 once more, byte for
byte equal, and signed it off with the lock judged and the current bench
(29 passed; the bench's ``limits`` run now ends with the record FIFO full
case; coverage 99.8 % of lines and 96.8 % of branches).

Figures of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 18 24 40 18

   * - target
     - specification
     - measured
     - run, commit
   * - throughput
     - 1.0 sorted hit per core cycle
     - 1.0000
     - bench ``saturate``, 2e261ba; sign-off of r13
   * - merge latency
     - at most 6 core cycles
     - 6
     - ``make latency``, 35b14c2
   * - bench runs
     - all pass
     - 17 of 17 items, the ring register map inside ``config``
     - sign-off of r13
   * - mutants
     - 85 % of 30, 70 % of 20 in control
     - passed, 28 of 30 and 19 of 20 in control; survivors 19, 23 and 94 have written reasons in the design review
     - sign-off of r13
   * - coverage
     - 90 % of lines and branches
     - 99.5 % of lines, 96.6 % of branches (3 of 3 items)
     - sign-off of r13
   * - gate-level bench, equivalence, RTL match
     - pass
     - pass on the final netlist (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6)
     - sign-off of r13
   * - clk_core setup, slow corner
     - met at 8.333 ns
     - met, worst +0.064 ns (``u_merge.order[12]``); typical +3.174 ns, fast +4.922 ns
     - sign-off of r13
   * - hold, every mode and corner
     - met
     - met in both modes at every corner, worst +0.082 ns (fast)
     - sign-off of r13
   * - slew, capacitance, fanout
     - within Liberty and SDC limits
     - pass, 19 of 19 items (r11: 35 SRAM outputs up to 203.7 fF against 64 fF)
     - sign-off of r13
   * - register clock slew
     - at most 150 ps at typical
     - pass, 19 of 19 items (r12: 12 pins up to 212.4 ps)
     - sign-off of r13
   * - core utilization
     - 53 % (bound 45 to 60 %)
     - 53.2 % placed, 59.6 % routed
     - own check, r13
   * - die area
     - at most 7,701,000 um2
     - 7,701,000 um2 (3,020 x 2,550 um)
     - sign-off of r13
   * - cells
     - about 30,000 (size bar 90,000)
     - 46,643 logic cells synthesized (57,712 with ABC buffers); 73,603 instances placed and routed
     - sign-off of r13
   * - supply EM
     - every segment and via below 35 % of the LEF DC limit
     - at most 25.8 % of the LEF limit (VDD Metal1 rail; 22.1 % on VSS); reports per rail in ``runs/em_ir/``
     - own check on r13
   * - static IR drop
     - 1.6 % at the workload's power (40.69 mW)
     - 0.288 % (3.46 mV), worst rail VSS; VDD 0.279 %
     - sign-off of r13
   * - clock trunks
     - double width and spacing, pad to first branch
     - pass, clk_core 3 nets, clk_sys 4
     - own check, r13
   * - clk_sys insertion
     - at most 3.5 ns from its pad
     - 2.659 ns slow, 1.761 typical, 1.240 fast
     - own check on sign-off's parasitics, r13
   * - signal layers
     - Metal1 to Metal5, pad connections on TopMetal1 and TopMetal2
     - pass, 73,638 signal nets, 77 pad connections
     - own check, r13
   * - TopMetal2 spacing
     - 5 um beside lines wider than 5 um over 50 um
     - pass, 117 wide parts
     - own check, r13
   * - scan flush
     - every chain shifts in order
     - pass, 8 chains, 256 bits each
     - own check on the final netlist, r13
   * - four-state reset
     - no unknown control output after reset
     - pass
     - own check, r13
   * - global route
     - no overflow
     - 0
     - r12 (r13's routed database is r12's)
   * - detailed route
     - no violation
     - router 0 violations at every pass; sign-off routing 4 of 4; antennas clean (OpenROAD's check and sign-off's)
     - r13
   * - DRC, LVS
     - clean, no waiver
     - DRC clean (3 of 3 items, 863 rules and density; 989 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted: the kit's cells are black boxes to sign-off); LVS clean (25 of 25, 175,636 instances, 74,005 nets, 81 ports)
     - sign-off of r13

Release 1.0 has two known deviations, neither a sign-off check, and both
stand in ``signoff/pending``. A time marker that pops in the cycle right
after a hit does not expire that hit's window entry (the RTL against the
specification's section Window and candidates). The candidate closes at the
next marker, late, with no hit lost or reordered. ECO 1 fixes it. After a
core reset, a configuration update accepted between the next ``fill_sync``
and that fill's marker is loaded by the core one fill early (DR-24, the RTL
against the interface notes' section Configuration timing). The bench run
``config_after_core_reset``, run alone and not among the sign-off's twelve,
fails on releases 1.0 and 1.1. ECO 2 (release 1.2) fixes it.

The hand-off views were built from r13's database and read back in the clone
of that run (``make views``): three timing models of 81 pins each, the
abstract of 81 pins at 3,020 by 2,550 um, the netlists with 31 ports and
73,341 cells, the GDS with 396 cells. They are written to ``build/views/``.

To rebuild release 1.0, ``make signoff`` at commit ef1c266 runs the back end
to the routed
database, the three ECO passes and the GDS
(``make -f Makefile -f flow/backend.mk eco``), the whole sign-off run of
``signoff/ths_chip.toml`` with its figures recorded in ``runs/signoff.csv``,
the own checks of the layout (``make own-checks``) and the supply reports per
rail in ``runs/em_ir/`` (``make em-ir-report``). The ECO stage's three passes
each take their input's own extraction and timing (``routed-timing`` into
the input variant's ``eco_targets/``), then the edits, legalization and
incremental routing into variants ``base_eco``, ``base_eco2`` and
``base_eco3``, each with its final report, and the GDS of the last.
``make -f Makefile -f flow/backend.mk routed-timing`` times the routed
database on its own extraction, as sign-off times it, and
``flow/backend/compare_timing.py`` compares that with a sign-off run.

Hand-off views
--------------

``make views`` writes the views of release 1.3's final database with the
flow's own commands and reads each back once (at commit ef1c266 it writes
those of releases 1.0 to 1.2). None is committed. The SPEF
files are sign-off's, taken only after the sign-off report is checked to
have judged this very database. The timing models are written one corner a
session, from the functional SDC without its driving cells, on sign-off's
parasitics of the same database. Release 1.3's views are in
``build/views/``, as release 1.0's were at ef1c266, and releases 1.1 and 1.2
wrote theirs to ``build/views_eco1/`` and ``build/views_eco2/``, each with the
same files:

.. list-table::
   :header-rows: 1
   :widths: 34 34 20 12

   * - view
     - file under ``build/views/``
     - corner
     - mode
   * - GDS with seal ring and metal fill
     - ``ths_chip.gds``
     - -
     - -
   * - LEF abstract
     - ``ths_chip.lef``
     - -
     - -
   * - Liberty timing model
     - ``ths_chip_slow_1p08V_125C.lib``
     - slow, 1.08 V, 125 C
     - func
   * - Liberty timing model
     - ``ths_chip_typ_1p20V_25C.lib``
     - typical, 1.20 V, 25 C
     - func
   * - Liberty timing model
     - ``ths_chip_fast_1p32V_m40C.lib``
     - fast, 1.32 V, -40 C
     - func
   * - Verilog netlist
     - ``ths_chip.v``
     - -
     - -
   * - Verilog netlist with supply pins
     - ``ths_chip.pg.v``
     - -
     - -
   * - SPEF
     - ``ths_chip_slow_1p08V_125C.spef``
     - slow
     - -
   * - SPEF
     - ``ths_chip_typ_1p20V_25C.spef``
     - typical
     - -
   * - SPEF
     - ``ths_chip_fast_1p32V_m40C.spef``
     - fast
     - -
   * - SDC
     - ``ths_chip_func.sdc``
     - -
     - func
   * - SDC
     - ``ths_chip_shift.sdc``
     - -
     - shift
