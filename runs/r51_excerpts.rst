Run r51 excerpts
================

Sign-off of release 1.5 on ``eco4s`` (design and flow at 24f8495), summary
lines of the run's output::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 80 s
   PASS  bench        17 of 17 items passed, 97 s
   PASS  grid         11 of 11 items passed, 101 s
   PASS  crossings    10 of 10 items passed, 137 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  macros       15 of 15 items passed, 189 s
   PASS  exceptions   3 of 3 items passed, 221 s
   PASS  clocks       19 of 19 items passed, 221 s
   PASS  constrained  19 of 19 items passed, 222 s
   PASS  sdc          24 of 24 items passed, 222 s
   PASS  frozen       7 of 7 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 360 s
   PASS  power        5 of 5 items passed, 588 s
   PASS  routing      4 of 4 items passed, 676 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  gatesim      24 of 24 items passed, 1191 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  lvs          25 of 25 items passed, 1747 s
   PASS  rtl          6 of 6 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 4067 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ths_chip_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

The trunk spacing script (``flow/eco4/trunk_spacing.tcl``) on the diode
stage's ``eco4d`` (before the stage) and on ``eco4s`` (after it)::

   FAULT Metal2: net1052 at 0.235 um from trunk clk_core_trunk_0 (east side, at least 0.240 um over a run of 2.300 um), wire (1488.915, 1382.960) to (1489.115, 1385.260)
   trunk spacing: 7 trunk nets, 73772 signal nets checked, 1 faults on 1 nets
   trunk spacing: 7 trunk nets, 73772 signal nets checked, 0 faults on 0 nets

Run r50's sign-off of ``eco4d``, the two failed checks::

   FAIL  routing      3 of 4 items passed, 763 s
           fail rules/Metal_Spacing/Metal2: 1 in /var/cache/ths/build/signoff/ths_chip_eco4/routing/violations.txt: clk_core_trunk_0 and net1052 at 1488.798 1384.110 um
   FAIL  drc          3 of 4 items passed, 3907 s
           fail rule/M2.e: 1 of '5.17. M2.e Min. space of Metal2 lines if, at least one line is wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at (1488.80, 1384.11) in ths_chi
   SIGNOFF FAIL ths_chip_eco4 (not signed off): 28 passed; failed: routing, drc; not applicable: rebuilt, levels, faults, record

GDS antenna check (``scripts/check_antenna_gds.py``) on ``eco4s/6_final.gds``
in ``make own-checks``::

   antenna_gds: build/flow_backend/results/ihp-sg13g2/ths_chip/eco4s/6_final.gds, top ths_chip, report /work/main/build/signoff/ths_chip_eco4/antenna_gds.lyrdb
   PASS antenna_gds: no marker in 31 rules
