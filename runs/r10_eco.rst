r10: ECO stage on the routed database
=====================================

Run r10 takes r09's routed database unchanged and repairs its last misses by
a scripted ECO (``flow/backend/eco.tcl``, target ``eco`` of
``flow/backend.mk``), which ``make signoff`` now runs ahead of the sign-off
run. The routed database of r10 is the one r09 used: a clean clone of the
project rebuilt placement, tree and routing at eight threads and gave
byte-identical ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb`` (same MD5
as r09's). Every routed figure below is the flow's ``routed-timing`` target
(sign-off's extraction and timing, reproduced exactly on r06, r07 and, on
r09's database, with the same worst slack, TNS and endpoint count at all
five mode and corner pairs) or sign-off's own.

Targets
-------

The stage takes its targets from the routed database's own extraction and
timing, one session per mode and corner (``routed_timing.tcl`` now also
writes every endpoint within 0.1 ns of a miss), and reads that extraction
back for the slow and fast corners, so unchanged nets keep their extracted
parasitics. On r09's database these matched sign-off: func setup -0.595 ns
at slow (20 endpoints), hold -0.089 ns at fast (func 6, shift 5 endpoints)
and -0.019 ns at typical.

Diagnosis on r09's worst paths
------------------------------

Read on sign-off's setup report of r09 (slow, func):

- ``stream[6].u_buffer.rd_data[20]`` to ``u_merge.order[5]``, -0.595 ns: the
  register's output drives ``hold18601`` (``sg13g2_buf_1``, 1.13 ns at
  164 fF), which drives only the functional inverter ``_52796_``. Hold repair
  before routing had put the buffer there for a hold path through that
  inverter; at fast the load keeps 0.608 ns of hold without it (buffer 0.294
  ns).
- ``u_window.head_onehot[11]`` to ``spill_valid[0]`` and the discarded
  counters, -0.402 ns: twelve ``rebuffer*`` cells (``sg13g2_buf_1``) in a
  row, each driving only the next, add 1.3 ns and nothing else. The help of
  the sign-off tool names the same effect of the flow's setup repair.
- ``readout`` SRAM outputs up to 221 fF against 64 fF: the pin edge of the
  readout SRAM lies about 260 um from the nearest standard-cell row, so a
  buffer at the nearest row still leaves a stub of that length. This is the
  floorplan's, and an ECO cannot shorten it.
- SRAM ``B_CLK`` of streams 0 to 2 (0.54, 0.42, 0.31 ns of slew at slow) and
  ``stream[5].u_ingress.nibble[1]/CLK`` (0.233 ns at slow, 180 ps at
  typical) hang on branch nets of the tree, which also feed the next level
  of clock buffers over up to 1.2 mm.
- Hold at fast: scan data pins fed straight from the previous register, SRAM
  address and data inputs, and crossings into the ring registers that only
  shift mode times.

The stage
---------

In this order, each with its figures in ``6_0_eco.rpt``:

1. single-fanout runs of three or more ``rebuffer*`` buffers on failing
   setup paths are taken out (loads moved to the input net);
2. a functional load behind a ``hold*`` buffer on a failing setup path moves
   ahead of it where its fast-corner hold slack, less the buffer's delay,
   stays above the hold target;
3. setup repair by sizing alone (no buffer removal, no rebuffering);
4. SRAM outputs above 80 % of their 64 fF limit drive a ``sg13g2_buf_4`` at
   the nearest row; an antenna diode that guarded a moved SRAM pin moves
   with it;
5. a register or SRAM clock pin on a branch net with a slow slew gets a clock
   buffer of its own beside it;
6. a delay cell (``sg13g2_dlygate4sd1/2/3_1``, sized until its fast delay
   covers the shortfall) in front of each hold endpoint under the target,
   only where setup at that pin keeps 0.5 ns; an endpoint that only shift
   mode times takes the largest.

Unchanged cells are locked while the new and resized ones are legalized;
only nets whose pins changed lose their wires and are routed again
(incremental global route, then detailed route, antennas, fillers, supply
connections). The stage stops if an edit or the legalization reaches a
clock trunk net.

Trials
------

Each trial ran on r09's database at eight threads.

**Trial a** (commit 9b3e8bf, hold target 0.05 ns). Chains: 12 buffers out;
4 loads moved ahead of hold buffers; 18 cells sized up; 42 SRAM outputs
buffered; 5 clock buffers; 76 delay cells; 2,779 nets routed again, router
0 violations, 6 antenna diodes; trunks, signal layers and utilization
(59.7 %) pass. The stage's own estimate after the edits read -0.005 ns at
slow. Routed and extracted (``routed-timing``):

=================  ============================  ==============================
mode, corner       r09                           trial a
=================  ============================  ==============================
func slow setup    -0.595 ns, 20 endpoints       -0.062 ns, 4 (TNS -0.154)
func fast hold     -0.089 ns, 6                  +0.041 ns
func typ hold      -0.019 ns, 1                  +0.094 ns
shift fast hold    -0.089 ns, 5                  -0.036 ns, 26
shift slow hold    +0.075 ns                     +0.007 ns
=================  ============================  ==============================

The four setup misses left are the window's discarded counters, where
sizing on the routed nets gave 0.057 ns less than the stage estimated.
The new shift misses are clk_sys to clk_ring paths into
``u_ring.data_shift`` (``u_snapshot_sys.held[419]`` to
``data_shift[427]``: +0.052 ns in r09, -0.036 ns after the trial), which the
functional constraints hold false and the stage's session cannot time.
Some SRAM output buffers landed up to 400 um from their pins (the nearest
rows are crowded), so a second trial of step 4 found 40 readout outputs
still at 52 to 165 fF.

**Trial b**: the same script again on trial a's database, with targets from
its own extraction. Its detailed route ended with ``DRT-0206``
(``checkConnectivity break`` on ``clk_sys_trunk_0``, ``clk_core_trunk_0``
and ``net15234``, "pin not visited"), though no edit touched them. The cause
was not found in the time; two rounds were dropped.

**r10** (commit da31b40, ``make signoff`` in a clean clone): one round,
hold target 0.1 ns, which covers the 0.087 ns that the crossing hold moved
in trial a. 366 delay cells, 4,990 nets routed again, router 0 violations,
5 antenna diodes; trunks, signal layers and utilization (59.8 %) pass.
Routed and extracted (``routed-timing``): func setup -0.062 ns at 4
endpoints (TNS -0.155 ns), hold met in both modes at every corner (worst
+0.019 ns, shift, fast; func fast +0.088 ns, typical +0.161 ns); register
clock slew at typical at most 140 ps; the readout SRAM's outputs still up to
204 fF at slow. The sign-off run was stopped after 50 minutes, once two
classes had failed that r09 passed:

::

    FAIL  antenna      0 of 1 items passed, 1369 s
            fail nets: 1 nets break an antenna rule: net15744 on Metal3 at fanout15744/A
            (ratio 255.34, at most 200.00)
    FAIL  lvs          24 of 25 items passed, 2434 s
            fail opens: 4 opens: net15234 is in 2 pieces, the smallest with
            clk_sys_trunk_1_buf/A (1495.92, 1355.13), clk_sys_trunk_0 is in 2 pieces, ...
            pad_clk_sys is in 2 pieces, ...

(design, size, structure, placement, equiv, crossings and bench passed
before it stopped; lock was N/A in the clone, which has no copy of the locked
limits beside it, and passed on the project at 57f81b0.) The DEF of r10
against r09's shows the cause of the opens: the router rewrote parts of
``pad_clk_sys`` and ``clk_sys_trunk_0`` (segments without their taper, a
Metal3 point with no length) though no edit touched them, as it had broken
the trunks of the r06 ECO (4 opens) and stopped on them in trial b. The
antenna net was left by the second detailed route, after the stage's single
round of antenna repair.

Two starts of r11 in the clone stopped inside the ECO stage: with the trunk
nets FIXED through the antenna repair, the repair could not build their
wires (``ANT-0016`` on ``clk_sys_trunk_1``, commit 57f81b0); with them FIXED
for each route only, the stage's comparison of their wire encodings failed
after the first route (``FLW-0968``, commit 61db1b4). Writing out trial a's
database showed why: the router rewrites the trunk nets on every ECO, trial a
and r10 alike (the same new encodings), dropping the taper of their pin
segments (``pad_clk_core``: same points, ``TAPER`` gone) and rerouting parts
of ``pad_clk_sys`` and ``clk_sys_trunk_0``.

**r11** (commit bb9198e, ``make signoff JOBS=12`` in the same clone): the
trunk wires are kept aside as global wires before routing and restored
unchanged after it; the trunks are FIXED during each route, so that no other
net takes their place; the stage stops if a trunk net gains or loses a pin
or its restored wire differs. Antenna repair and routing repeat until the
repair finds nothing, and every repair buffer that drives only another
buffer on a failing path goes (r10's window paths kept pairs of
``sg13g2_buf_8`` and ``buf_16`` under the old rule for runs of three). The
stage's own estimate after sizing read +0.056 ns at slow.

r11: sign-off
-------------

The ECO stage removed 17 repair buffers that drove only another buffer,
moved 4 loads ahead of hold buffers, sized 18 cells, buffered 42 SRAM
outputs and 5 clock pins, and put 366 delay cells in front of hold
endpoints; 4,984 nets were routed again; one round of antenna repair
(5 diodes), after which ``check_antennas`` found no violating net; the
router rewrote all 7 trunk nets on each of its two passes, and all 7 were
restored (their DEF sections are identical to r09's). Utilization 59.8 %.
``routed-timing`` read setup -0.0068 ns at one endpoint, exactly sign-off's
figure.

The whole sign-off run (``signoff run ... -j 12 --record``) gave::

    PASS  antenna      1 of 1 items passed
    PASS  lvs          25 of 25 items passed
    PASS  clocks       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   13 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 35 pins over; worst
            u_core.u_readout.u_ram.u_macro/A_DOUT[36] 203.7 fF (at most 64)
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.006804 ns (at least 0),
            u_core.u_window.head_onehot[11]$_DFFE_PN0P_/Q to
            u_core.u_window.discarded[3]$_DFFE_PN0P_/D; 1 of 26383 endpoints miss
    FAIL  routing      3 of 4 items passed
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt:
            clk_sys_trunk_1 and net16257 at 1528.128 1363.082 um, ...
    FAIL  drc          3 of 5 items passed
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
            at (1528.13, 1363.08)
            fail rule/M3Fil.c: 6 of '5.18. M3Fil.c : Min. Metal3:filler space to
            Metal3 is 0.42 um' at (2754.81, 234.77) and 5 more
    SIGNOFF FAIL ths_chip (not signed off): 24 passed; failed: routing, drc;
    open: slack, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

Against r09: setup -0.595 ns at 20 endpoints to -0.007 ns at 1; hold -0.089
ns (11 endpoints over both modes) to met everywhere (+0.034 ns); clocks and
slew closed; antenna and LVS kept clean; IR drop 0.37 % on VDD (4.50 mV) and
0.27 % on VSS at 41.07 mW. New misses, both from the stage: the Metal2
spacing where a restored trunk segment meets ``net16257``, which the router
had routed beside the rewritten segment (the fix: one more detailed route
with the restored trunks FIXED, then restore again), and six Metal3 fill
markers near (2754.8, 234.8) um, not traced yet. ``lock`` was N/A in the
clone (no copy of the locked limits beside it) and passed on the project
(``signoff run --only lock`` at 57f81b0).
