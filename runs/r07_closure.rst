r07 to r09: closure of the routed chip
======================================

These runs take the placement of the RTL freeze (run r04's, unchanged at
53.2 % and -0.107 ns) through the back end again, after each class of miss
of run r06 was traced to its cause. Runs r07 and r08 are full back-end runs
at eight threads; r09 adds the fixes that r07's and r08's sign-off figures
asked for. Trials e1 to e9 stopped after the clock tree. Every routed figure
below is sign-off's (``signoff run``), or the flow's ``routed-timing``
target, which reproduces sign-off's extraction and timing exactly (same
worst slack, TNS and endpoint count at every mode and corner on r06 and
r07).

Correlation
-----------

On r06 the flow's last estimate (global route, the platform's wire values)
read -0.316 ns at slow, and sign-off read -1.783 ns. For the 20 worst
``clk_core`` endpoints of sign-off, the gap lay in the data path, not in
the clock::

    endpoint                     slack         launch        data path     capture
                                 sign-off flow sign-off flow sign-off flow  sign-off flow
    u_merge.hit_popped            -1.783 0.092  3.101 3.426  8.854 6.612   2.194 2.148
    u_merge.order[16]             -1.377 -0.095 3.583 3.422  8.453 7.186   2.677 2.530
    u_window.item_copy[0]         -1.375 0.664  3.101 3.002  8.781 6.913   2.497 2.566
    u_window.item_copy[96]        -1.309 0.604  3.101 3.426  8.791 6.519   2.606 2.568
    u_merge.order[3]              -1.042 0.034  3.467 2.988  8.189 7.579   2.626 2.620
    u_merge.order[20]             -0.999 -0.218 3.592 3.014  8.075 7.736   2.677 2.557
    u_snapshot_core...copy_43     -0.648 0.181  2.788 2.799  8.298 7.501   2.384 2.457

On the worst path a ``sg13g2_nand4_1`` drove 106 fF in the estimate and
148 fF extracted (2.64 ns against 1.80 ns). Comparing the estimate's SPEF
with sign-off's, net by net, gives the cause: sign-off's slow corner takes
1.12 times the extracted capacitance (``*C_UNIT 1.12 PF``; fast 0.88), and
the extraction itself reads 9 to 12 % above the platform's per-layer values
on nets above 50 fF, and far below them on short nets:

============================  ======  =====================================
estimated net capacitance     nets    extracted / estimated (typical)
============================  ======  =====================================
below 5 fF                    33,978  0.49
5 to 20 fF                    12,452  0.74
20 to 50 fF                    7,101  0.91
50 to 100 fF                   2,205  1.09
above 100 fF                     886  1.12
============================  ======  =====================================

So the repair steps saw the long nets at about 80 % of what sign-off
judges. The back end now scales the platform's wire capacitance per corner
(``flow/backend/set_rc.tcl``): 1.25 at slow for the long nets, 0.6 at fast,
so that hold repair is not flattered on short nets. On r06's global route
the calibrated estimate reads -1.269 ns, against sign-off's -1.783 (and
-1.27 against -1.377 on ``u_merge.order[16]``). On r07 the flow read
-0.802 ns at global route and sign-off -0.452 ns: the flow now errs on the
safe side.

Clock tree
----------

The tree builder treats the clock gate copies as macro sinks and builds
them a tree of their own, which by default clusters them four at a time
over up to 1.6 mm. It then delays the register tree to meet the gates'
clock pins, so the registers behind the gates arrive one gate delay late
(medians 3.163 against 2.941 ns at slow after r06's tree). The trials, all
from the same placement, slow corner, placement parasitics:

=====  ====================================  ===============  ===================  ==========
trial  change                                setup after      insertion core /     cell area
                                             repair (ns)      sys / ring (ns)      (um2)
=====  ====================================  ===============  ===================  ==========
e3     calibrated wire values (r07)          -0.519 / -16.5   3.97 / 3.68 / 3.69   1,353,018
e1     tree builder finds the taps itself    stopped          (78,548 cells after  -
       (no ``-clk_nets``), gate copies kept                   the tree)
e2     as e1, no gate copies                 -0.334 / -0.76   5.60 / 6.12 / 4.28   1,322,023
e4     buffers every 300 um, buf_16 allowed  -0.636 / -18.0   3.75 / 3.43 / 3.35   1,386,750
e5     clk_sys taps per pair of streams      -0.552 / -13.1   3.97 / 3.69 / 3.69   1,351,055
e8     e4, gate copies clustered like        -0.670 / -21.3   3.68 / 3.42 / 3.44   1,369,449
       registers (8 within 120 um)
r08    e8, register tree delayed until the   -0.842 / -31.4   3.68 / 3.42 / 3.44   1,369,378
       gated and ungated medians meet
=====  ====================================  ===============  ===================  ==========

With the tree builder left to find the gated nets (e2), it builds and
balances them, but ``clk_sys`` reaches 6.12 ns, far beyond its 3.5 ns
bound; with the taps listed, its latency balancing finds no clock paths
(CTS-0179) and inserts nothing. Splitting the ``clk_sys`` taps (e5) did not
shorten the tree. Buffers every 300 um with ``sg13g2_buf_16`` (e4) took
0.25 ns off ``clk_sys``; clustering the gate copies like registers (e8)
tightened the ungated registers of ``clk_core`` from 2.45 to 3.46 ns down
to 2.17 to 2.78 ns. Two ``sg13g2_buf_8`` ahead of the register tree (r08)
bring the medians of gated and ungated registers from 0.163 ns apart to
-0.039 ns. Setup after repair moves by a few tenths between trials, which
is within the repair's own spread; the global route of r08 read -0.708 ns
and TNS -9.4 ns against r07's -0.802 ns and -24.5 ns. On r08's routed
worst path the launch (2.520 ns) and capture (2.442 ns) clocks now meet.

Hold across the clocks
----------------------

Shift mode times every crossing as a zero-cycle path, because the tester
drives the three clock pads from one source. The functional SDC waives hold
across its asynchronous clocks, so no repair step saw these paths, and r06
and r07 missed by 0.80 and 0.74 ns in shift at slow (224 endpoints on r07).
Since r07 the back end lifts that waiver for its repair (the functional
clocks' edges coincide at zero, so the check equals shift's). In r07 and
r08 the copy of the SDC that the repair read was added to the constraints
already loaded, so the waiver stayed and nothing changed; r09 lifts it with
``unset_path_exceptions -hold`` between each pair of clocks, and a session
with r07's constraints then reads -0.740 ns, as sign-off does.

Electrical
----------

r07 still had 37 slew and 35 capacitance pins over at slow. The record
FIFO's SRAM outputs drove up to 224 fF of routed wire (limit 64 fF), and a
``sg13g2_nand3_1`` in the ring drove 431 um at 3.67 ns (limit 2.51). In r06
the worst slew (5.37 ns) was a ``test_mode`` inverter across 1.6 mm, which
repair passes over because case analysis holds it constant; since r07 the
back end repairs with ``test_mode`` free, and that net is gone. r09
buffers every SRAM output at the edge of its halo (368 buffers) and repairs
with 40 % slew and capacitance margins.

Run r09
-------

r09 is the whole ``make signoff`` from the committed sources (back end at
commit 25169be, sign-off at 892db1c): r08's tree, the crossing hold repaired
for real, SRAM outputs buffered and 40 % margins. Global route had no
overflow and detailed routing no violation (309 antenna diodes at global
route, none left after routing). Utilization is 59.6 % routed against the
bound of 60 %; the margins and the hold repair of the crossings took most of
the 0.8 points that r08 had left.

The crossings now meet hold in shift mode at the slow corner (+0.075 ns,
224 endpoints in r07). What is left:

* setup at slow, 20 endpoints, -0.595 ns, TNS -3.44 ns. Two groups. The
  stream buffers' ``rd_data`` registers drive the merge's ``order`` compare
  across about 1 mm: on the worst path the ``sg13g2_sdfrbpq_1`` drives
  203 fF (1.23 ns) into a hold buffer (``hold18601``, ``sg13g2_buf_1``,
  164 fF, 1.13 ns) that the hold repair put on the register's output net for
  its scan path. The window's ``head_onehot[11]`` reaches the saturating
  ``discarded`` counters through 30 levels, where the enable enters the
  counter's carry chain.
* hold at fast, 6 endpoints, -0.089 ns (typical 1, -0.019 ns; shift fast 5),
  mostly on scan data pins (``SCD``) fed straight from the previous
  register's output, between registers behind different clock gates.
* the record FIFO's SRAM outputs: the repair removed some of the halo-edge
  buffers on this read path and buffered the nets 260 um away again, so up
  to about 200 fF remain on ``A_DOUT``.

Next, in the flow: connect each scan data pin through a delay cell of its
own at the pin, so that hold repair never lands on a functional output net;
keep the SRAM output buffers out of the timing repair's removal; and take the
ECO stage up again on these figures, with the trunks held (its incremental
route opened them on r06).

Figures
-------

=====  ========  ==============  ==============  ================  ================  =========
run    commit    func setup      func hold       shift hold        electrical        routed
               slow (ns, endp.)  worst (ns)      worst (ns)        (slew, cap pins)  util.
=====  ========  ==============  ==============  ================  ================  =========
r06    ca29231   -1.783, 185     -0.071 fast     -0.799 slow       50, 51            58.4 %
r07    1a1d91c   -0.452, 20      -0.109 slow     -0.740 slow       37, 35            58.8 %
r08    b271f1a   -0.781, 23      -0.049 fast     -0.220 slow       see record        59.2 %
r09    892db1c   -0.595, 20      -0.089 fast     -0.089 fast       0, 35 + 1 fast    59.6 %
=====  ========  ==============  ==============  ================  ================  =========

r07's and r09's figures come from sign-off's whole runs, r08's from the
``routed-timing`` target. r09's sign-off verdict is SIGNOFF OPEN: 26 checks
passed, among them DRC (kit deck clean; r06 had 3,224,202 markers), LVS,
grid, IR (0.38 % on VDD at 41.0 mW) and the die area goal; slack, clocks
and electrical stay open. The own checks on r09 pass: EM (30.5 % of the LEF
limit), trunks, clk_sys insertion (2.884 ns at slow), signal layers,
TopMetal2 spacing, utilization (59.6 %), scan flush and the four-state reset
check.
