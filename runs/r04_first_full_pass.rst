r04: first full pass, unrotated floorplan to GDS
================================================

Run r04 takes the current netlist (W = 24) from synthesis to a GDS with
seal ring and fill, at four threads up to placement and eight in the back
end, seed 20. The figures below are the flow's own reports; the sign-off
figures are in the section of that name.

Floorplan
---------

Global route of the trial tree (r03) left 1,106 overflow over the rotated
north block. The rotated macros' supply pins run east to west, parallel to
Metal5, so their straps come down from TopMetal1 through stacked vias, and
those close Metal5 over the macros as well as Metal1 to Metal4: the gcells
there had no capacity at all. Every macro now stands unrotated; the north
block is a stack of two face-to-face pairs like the west block, 200 um east
of it, and the cluster buffer and record FIFO stand on the east edge with
their pins facing north (commit b444a9b).

Placement (``make place``, 3_6_place_repair_timing.odb)::

    die box      0.00 0.00 3020.00 2550.00
    core box     383.52 385.56 2636.16 2165.94
    cells        61827, 1141118 um2
    macros       10, 991085 um2
    utilization  53.2% (cells and macros over the core)
    WNS          -0.107081 (slow and fast corners, placement parasitics)
    TNS          -0.647558 (slow and fast corners, placement parasitics)
    hold WNS     0.00200248 (slow and fast corners, placement parasitics)

The floorplan check passes (``make floorplan-check``). A clean checkout of
commit 1cfeece gave the same placement figures and the same tree figures.

Scan and clock tree
-------------------

Eight chains, each of one clock (``scan_chains.rpt``): two of ``clk_sys``
(1,669 flops each), five of ``clk_core`` (1,427 or 1,428) and one of
``clk_ring`` (686). Each chain's scan input passes an AND gate with
``test_mode``, so that in functional mode no path runs from a frame pad into
a chain. The clock gates were copied to drive at most eight registers each
(1,549 copies).

The first tree of this run repaired to a slow setup WNS of -0.650 ns: the
copies loaded each clock gate's enable net with up to eight gates, and an
enable driver sized for one (a ``sg13g2_nor4_1``) gave a 3.9 ns slew and
3.2 ns of delay. ``repair_design`` now runs after the tree, ahead of timing
repair (commit 1cfeece)::

    tree built: slow  setup WNS   -6.987 ns TNS   -498.170 ns, hold WNS   -2.156 ns TNS  -90.628 ns
    tree repaired: 68117 standard cells, 1261148 um2
    tree repaired: slow  setup WNS   -0.021 ns TNS     -0.049 ns, hold WNS    0.053 ns TNS    0.000 ns
    tree repaired: fast  setup WNS    3.910 ns TNS      0.000 ns, hold WNS   -0.010 ns TNS   -0.010 ns
    tree repaired: slow  clk_sys insertion 3.380 ns from the rising edge, 4.080 ns from the falling edge

Global route
------------

No overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          405399        147011           36.26%             0 /  0 /  0
    Metal3          713398        243680           34.16%             0 /  0 /  0
    Metal4          990693        141917           14.33%             0 /  0 /  0
    Metal5         1245339        139156           11.17%             0 /  0 /  0
    Total          3354829        671764           20.02%             0 /  0 /  0

After the flow's repair at global route, 457 antenna diodes and the
fillers (``5_1_grt_backend.rpt``)::

    global route: 69156 standard cells, 1273063 um2
    global route: slow  setup WNS   -0.229 ns TNS     -0.967 ns, hold WNS    0.031 ns TNS    0.000 ns
    global route: fast  setup WNS    4.477 ns TNS      0.000 ns, hold WNS    0.029 ns TNS    0.000 ns
    global route: slow  clk_sys insertion 3.320 ns from the rising edge, 3.990 ns from the falling edge
    global route: clk_sys 81 port registers, late arrival mean 2.420 ns, largest offset 0.657 ns

Detailed routing, fill and GDS
------------------------------

The first detailed route (commit 36d2e01) reached 0 violations after the
fourth iteration, in 12 minutes at eight threads, and then stopped in the
flow's antenna repair::

    [ERROR DPL-0036] Detailed placement failed.

The fillers had been placed at global route, so the new diodes found no
free site. The fillers now go in after detailed routing, in the flow's fill
stage (commit 76fed79). The rerun routed with 0 violations, repaired the 5
antenna violations that remained with diodes, and ended with no net over
the antenna ratio (``5_2_route_backend.rpt``). The GDS step added the seal
ring and the metal fill (``6_finish_gds.log``)::

    finish_gds: seal ring 3020.0 x 2550.0 um at (0.0, 0.0), 307 shapes (4 s)
    finish_gds: Activ     density  37.8 % (162 s)
    finish_gds: Metal1    drawn  27.6 %,   913412 squares of 1.0 um at 1.80 um, density  39.5 % (280 s)
    finish_gds: TopMetal2 drawn  24.9 %,    54053 squares of 5.0 um at 9.80 um, density  42.4 % (426 s)

The flow's own final report read setup WNS -0.64 ns (a recovery path from
``u_core.u_reset.core_run`` through a chain of ``sg13g2_buf_1`` fanout
buffers).

Sign-off of r04
---------------

``signoff run signoff/ths_chip.toml`` on this layout (commit 76fed79) showed
what the next run had to fix:

* Every tool that reads the final netlist stopped: the trunk buffers had the
  names of their own output nets (``clk_core_trunk_0`` was both), which
  Verilog does not allow (``Cannot add cell `\clk_core_trunk_0' because a
  signal with the same name was already created``). gatesim, equiv, rtl,
  structure, crossings, power and ir could not run, and 14 trunk nets had no
  parasitics. The buffers are now named ``NET_buf``.
* ``clocks``: 5,762 of 11,155 register clock pins had more than 150 ps of
  slew at the typical corner, behind the size-1 clock gate copies of up to
  eight registers. Copies now drive at most four registers within 100 um.
* ``constrained``: five registers had no clock; the tree builder had left
  the clock pin of one clock gate (``u_core.u_window.slot[1].u_first_gate``)
  unconnected. A step after the tree now joins every tap sink that the tree
  builder left open to the nearest leaf with room (three in r06).
* ``electrical``: the scan enable net, driven by one ``sg13g2_and2_1`` across
  the die, had a 5.5 ns slew; a ``sg13g2_buf_16`` now drives the eight
  enable trees. Further slew and capacitance misses after routing (up to
  4.3 ns on a few logic nets, 207 fF on record FIFO outputs against 64 fF)
  are for the ECO stage.
* ``slack``: func setup -1.256 ns (``u_core.u_merge.head_fill[7]`` to
  ``hit_popped``, launched behind a clock gate 1.4 ns after the capturing
  register's clock), func hold -0.31 ns; in shift mode hold -2.03 ns on the
  scan inputs and -1.8 ns on the link inputs (the tester may change a pin at
  its clock edge, and the chains' clocks arrive up to 3.4 ns later), and
  setup -1.84 ns from ``rst_n``. Each scan input now passes four delay
  cells, the functional SDC takes the links' hold as 0 ns so that the
  repair covers shift, and ``rst_n`` is held high in shift mode.
* ``routing``: 77 nets above Metal5, each a signal pad's connection from its
  bond pad to its pad cell on TopMetal2 (see the pending list).
* Passed on this layout: placement, macros, grid, antenna, corners, sdc,
  exceptions, lvs (25 of 26 items; the 26th was the stale pending row), and
  the function checks.

Run r05 (the renaming alone) was stopped at global route in favour of r06,
which takes all of the fixes above.

Run r06: the fixes, routed
--------------------------

Run r06 (commits 406fc50 to 6e40cfe on the same placement) takes every fix
above. The tree builder again left three tap sinks unconnected, which the
new step joined to their nearest leaves (``4_cts_backend.rpt``)::

    tree built: 3 sinks joined again
    tree repaired: 71408 standard cells, 1339454 um2
    tree repaired: slow  setup WNS   -0.013 ns TNS     -0.019 ns, hold WNS    0.063 ns TNS    0.000 ns
    tree repaired: fast  setup WNS    3.867 ns TNS      0.000 ns, hold WNS   -0.024 ns TNS   -0.024 ns
    tree repaired: slow  clk_sys insertion 3.380 ns from the rising edge, 4.080 ns from the falling edge
    tree repaired: clk_sys 90 port registers, late arrival mean 2.719 ns, largest offset 0.576 ns

Global route had no overflow (Metal2 37.2 %, Metal3 34.8 %, Metal4 15.4 %,
Metal5 12.1 % of their capacity) and read slow setup WNS -0.390 ns after
435 antenna diodes; detailed routing ended with 0 router violations and no
net over the antenna ratio. Run r06 took 63 minutes from the placed
database to the GDS at eight threads.

Own checks on the routed r06 database (``make own-checks`` steps, run one
by one on the base variant):

* trunks: PASS, ``clk_core`` 3 trunk nets and ``clk_sys`` 4, every wire
  segment on the 2W2S rule;
* utilization: PASS, 53.2 % placed, 58.4 % routed (bound 45 to 60 %);
* clk_sys insertion: PASS at every corner, at most 3.478 ns slow, 2.212 ns
  typical, 1.493 ns fast (bound 3.5 ns), on sign-off's parasitics;
* scan flush: PASS, 256 bits out in order through each of the eight chains
  (686 to 1,669 flops) on the final netlist;
* TopMetal2 spacing: PASS, every TopMetal2 edge keeps 5 um to the 117
  parts wider than 5 um where they run side by side over 50 um;
* four-state reset check (Icarus, on the RTL): PASS, every control output
  known after the release.

Sign-off of r06
---------------

The whole run of the r06 layout (``signoff run signoff/ths_chip.toml -D
variant=base``, configuration of commit ca29231, 15:45 to about 16:55)
passed lock, design, size, structure, equiv, rtl, gatesim, bench,
coverage, mutants, placement, macros, antenna, parasitics, power, corners,
sdc, constrained, exceptions and lvs (the only failing item of several was
a pending row to remove). Its misses:

* slack: func setup -1.783 ns at slow (``u_core.u_merge.stream[3].valid[0]``
  to ``u_core.u_merge.hit_popped``; 185 of 26,383 endpoints, TNS -51.3 ns);
  the launching registers sit behind clock gate copies, whose branch of the
  tree the tree builder built apart from the registers' branch and did not
  balance against it (its latency balancing found no clock paths below the
  tap nets, ``CTS-0179``), so they are clocked up to 1.4 ns after the
  capturing register. Func hold -0.028 / -0.043 / -0.071 ns at slow,
  typical and fast (1, 7 and 18 endpoints). Shift hold -0.799 ns at slow
  (217 endpoints), on crossings that shift mode times as synchronous and that
  no repair step sees, since the flow repairs the functional mode only.
  Shift setup is met (+13.9 ns).
* electrical: 50 pins over the slew limit at slow (worst 5.37 ns), 51 over
  their capacitance limit (record FIFO outputs up to 228 fF against 64 fF).
* clocks: 2 of 11,160 register clock pins over 150 ps at typical (198 ps).
* grid and ir: the 32 scan input delay cells, marked dont_touch, were passed
  over by global_connect, so 64 supply pins are open and the drop cannot be
  computed. Fixed in the flow by commit 6e40cfe, after this layout.
* routing: ``top_layer``, the 77 pad connections on TopMetal2 (pending list).
* crossings: the shift-mode entry for ``rst_n`` matched nothing once the
  shift SDC held ``rst_n`` high; the entry is removed (commit 6e40cfe) and
  the next run passes crossings (10 of 10).

ECO on r06
----------

The ECO stage (commit 6e40cfe) read the parasitics of that run, and its
repair reached -0.378 ns of setup on them with 95 buffers and 19 resized
cells for slew and capacitance, 173 resized cells for setup and 101 hold
buffers (``6_0_eco.rpt``, ``r06_eco`` log). After the incremental route,
sign-off (``--only`` of every layout, logic and timing check, ``-D
variant=base_eco``) read:

* setup -2.201 ns at slow (626 endpoints, TNS -457 ns): worse;
* routing: 4 trunk nets open (``clk_sys_trunk_0``, ``clk_core_trunk_0``,
  ``pad_clk_sys``, ``net15235``), 5 shorts at the clock pads and 9
  minimum-area markers on them. The router's incremental pass rerouted the
  trunks, whose non-default rule it does not keep, and left them open.
* met: func hold at every corner (+0.046 ns fast), crossings, constrained,
  exceptions, sdc, power (37.7 mW at the ``fill_start`` workload, 28.4 mW
  of it clock), ir (0.31 %, 3.8 mV, against 1.6 %); and the EM own check on
  its current files: every segment and via of VDD and VSS under 35 % of the
  LEF limit, the worst a VDD Metal1 rail at 29.9 % (its log, read again
  for the supply report; an earlier line of this record said 3.2 %).

So ``make signoff`` judges the routed database itself, and the ECO stage
stays apart until it keeps the trunks (commit e7f7336).

Design rule check of the r06 GDS
--------------------------------

The kit's deck, as sign-off ran it on the r06 GDS (72 minutes for the
whole run, most of it the deck), found 3,224,202 markers:

============================= ========= ==========================================
rule                          markers   cause
============================= ========= ==========================================
metal fill off grid           3,224,056 Metal2 to TopMetal2 fill squares at pitches
                                        that are no multiple of 5 nm
TV2.a, TV2.b                  72, 64    TopVia2 arrays of the grid
TM1.b, TM2.b                  2, 1      spacing near pad straps
GFil.g                        1         GatPoly density 14.7 % of 15 %
M2Fil.h, M3Fil.h              4, 2      800 um windows over the macro blocks
============================= ========= ==========================================

A further 989 Pad.fR markers, where a bond pad meets its pad cell, lie
inside the kit's cells and are not counted. The GatPoly fill spacing (GFil.c,
97,514 markers in r04) and the global Metal2 density (M2.j) are clean after
commit ca29231.

The run's verdict line::

    SIGNOFF FAIL ths_chip (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, antenna, power, lvs, corners, parasitics; open: grid, routing, ir, drc, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check named under "failed" except crossings failed only on a pending
row that it no longer needed (the rows were written before the chip was
routed); those rows are removed, and crossings passes with the corrected
entry (run r06 ECO, 10 of 10). Figures of the run: power 37.7 mW at the
``fill_start`` workload (28.4 mW of it clock), clock latency 2.90 ns, clock
skew 1.42 ns, port skew 0.80 ns, router violations 0.
