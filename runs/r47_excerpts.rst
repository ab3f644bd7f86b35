Run r47 excerpts
================

Trial sign-off on ``eco4t`` (commit 302d8c5), summary lines of the run's output.
The figures that it wrote to ``runs/signoff.csv`` were set back to r46's,
which are the release's::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 67 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 130 s
   PASS  bench        17 of 17 items passed, 165 s
   PASS  grid         11 of 11 items passed, 166 s
   PASS  crossings    10 of 10 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 181 s
   FAIL  electrical   7 of 19 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  corners      12 of 12 items passed, 186 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  exceptions   3 of 3 items passed, 285 s
   PASS  constrained  19 of 19 items passed, 286 s
   PASS  clocks       19 of 19 items passed, 286 s
   PASS  sdc          24 of 24 items passed, 287 s
   PASS  frozen       7 of 7 items passed, 305 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  macros       15 of 15 items passed, 486 s
   PASS  routing      4 of 4 items passed, 734 s
   PASS  power        5 of 5 items passed, 741 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  gatesim      24 of 24 items passed, 1321 s
   PASS  mutants      2 of 2 items passed, 1871 s
   PASS  rtl          6 of 6 items passed, 2067 s
   PASS  lvs          25 of 25 items passed, 2363 s
   PASS  drc          3 of 3 items passed, 4692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ths_chip_eco4 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
           fail slew/func/slow_1p08V_125C: 57 pins over; worst u_core.stream[2].u_buffer.u_ram.u_macro/A_DIN[11] 4.067 ns (at most 0.5952), u_core.stream[2].u_buffer.u_ram.u_macro/B_ADDR[2] 3.9 ns (at mo
           fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_core.stream[2].u_buffer.u_ram.u_macro/B_DOUT[12] 404.6 fF (at most 64), u_core.stream[2].u_buffer.u_ram.u_macro/B_DOUT[11] 402 fF (

GDS antenna check (``scripts/check_antenna_gds.py``) on ECO 4's layout, ``eco4/6_final.gds``, Metal3 markers::

   antenna_gds: build/flow_backend/results/ihp-sg13g2/ths_chip/eco4/6_final.gds, top ths_chip, report build/antenna.lyrdb
     Ant.b_Metal3: 12 markers
   FAIL Ant.b_Metal3 at (1800.56, 1479.91) to (1800.69, 1480.47) um: ratio 224.0
   FAIL Ant.b_Metal3 at (1824.53, 1479.91) to (1824.66, 1480.47) um: ratio 207.8
   FAIL Ant.b_Metal3 at (1800.56, 1481.51) to (1800.69, 1482.49) um: ratio 224.0
   FAIL Ant.b_Metal3 at (1824.53, 1481.51) to (1824.66, 1482.49) um: ratio 207.8
   FAIL Ant.b_Metal3 at (1824.53, 1484.14) to (1824.66, 1485.13) um: ratio 223.9
   FAIL Ant.b_Metal3 at (1824.53, 1486.17) to (1824.66, 1486.73) um: ratio 223.9
   FAIL Ant.b_Metal3 at (1784.75, 1463.11) to (1784.88, 1463.67) um: ratio 238.5
   FAIL Ant.b_Metal3 at (1784.75, 1464.71) to (1784.88, 1465.69) um: ratio 238.5
   FAIL Ant.b_Metal3 at (1800.56, 1258.44) to (1800.69, 1259.00) um: ratio 256.5
   FAIL Ant.b_Metal3 at (1800.56, 1260.04) to (1800.69, 1261.03) um: ratio 256.5
   FAIL Ant.b_Metal3 at (1800.56, 1266.84) to (1800.69, 1267.40) um: ratio 205.3
   FAIL Ant.b_Metal3 at (1800.56, 1268.44) to (1800.69, 1269.42) um: ratio 205.3
   FAIL antenna_gds: 60 markers in 5 rules

The same check on the trial's ``eco4t/6_final.gds``::

     Ant.b_Metal3: 2 markers
   FAIL Ant.b_Metal3 at (1784.75, 1473.11) to (1784.88, 1474.10) um: ratio 231.4
   FAIL Ant.b_Metal3 at (1784.75, 1471.51) to (1784.88, 1472.07) um: ratio 231.4
   FAIL antenna_gds: 10 markers in 5 rules
