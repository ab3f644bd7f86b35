Release 1.5: antenna diodes at the hardened blocks' edges
=========================================================

Release 1.5 is release 1.4 (ECO 4 on release 1.3's routed database) with
antenna diodes at the edges of the SRAMs and pads, added by one more stage on
ECO 4's routed database (variant ``eco4d``), and one net that then ran too
close to a clock trunk routed again (variant ``eco4s``). It changes no
logic. It mends
the antenna faults that the GDS antenna check reads on release 1.3's and 1.4's
layouts: six nets into the SRAMs of streams 4 and 5 above the limit of 200,
from Metal3 up (256.5, 238.5, 234.0, 224.0, 223.9 and 205.3; run r47,
``runs/eco4.rst``).

Why the router's check passes these nets
----------------------------------------

OpenROAD's ``check_antennas`` reads an SRAM's or pad's pins with their LEF
values only, so the metal and gates inside the block, and the layer on which
a diffusion joins a net, are not in its sum. ``scripts/check_antenna_gds.py``
runs a copy of the kit's antenna deck on the GDS, written at run time, in
which a net's metal on a layer counts unless a diffusion of more than
0.16 um2 (a driver or a diode) joins the gate through that layer or one
below it. In ECO 4's database the five nets named by the largest markers
(``A_ADDR[4]`` of stream 4's SRAM, ``B_ADDR[0]``, ``A_ADDR[5]``,
``A_ADDR[6]`` and ``A_ADDR[7]`` of stream 5's) each run from an
``sg13g2_buf_4`` 130 to 180 um to the side, in the 40 um band of rows
between the two SRAMs' halos, on 110 to 180 um of Metal3 to a Metal2 pin on
the SRAM's edge, and each climbs to Metal4 for 20 to 37 um on the way, so
that no diffusion joins the gate's side below Metal4 (read from the
database's wires).

The stage
---------

``flow/eco4/diodes.tcl`` reads ECO 4's routed database and writes a patch of
new cells only, which ECO 1's script (``flow/eco1/eco1.tcl``) applies with
the release's cells locked, as ECO 4's stage does (``flow/eco4/eco4.mk``,
target ``diodes``):

* one ``sg13g2_antennanp`` for each signal input of an SRAM or pad whose
  driver stands more than 100 um from the pin, aimed at the edge of the
  block's 40 um halo in front of the pin (no row lies inside a halo), from
  where the legalizer takes the nearest free site;
* one beside each standard-cell input that an SRAM or pad output drives;
* none on the blocks' 36 clock inputs, which the tree's rules route, nor on
  an input whose driver, a tie cell or a gate, stands within 100 um of the
  pin: its driver's output is a diffusion as near as a diode could stand.

Of the 2,945 signal inputs of SRAMs and pads that are not ports, 431 take a
diode (362 driven by gates, 54 by tie cells, 15 pad inputs); 2,325 tied by a
tie cell and 189 driven by a gate within 100 um take none. With the 442
diodes beside gates that the blocks drive, the patch has 873 diodes on 855
nets. Every one of those nets is routed again, with the clock trunks held
aside as in ECO 4; the stage's routed timing stops on a violating endpoint.

Runs
----

Each run continued the work folder's databases, which are release 1.3's and
ECO 4's as r46 built them in a clean clone (MD5 42461f1f... of
``base_eco4/6_final.odb``, ad9de937... of ``eco4/6_final.odb``), at twelve
back-end threads.

r48 (diode rule before c059d46, not committed)
   A diode for every SRAM and pad input except those tied by a tie cell
   within 80 um (1,181 diodes on 1,150 nets). The GDS antenna check passed:
   no marker in 31 rules (19 min at four threads). Sign-off's electrical
   check (``--only electrical``) failed at slow: three SRAM pins over the
   slew limit of 0.5952 ns, stream 4's ``A_DIN[9]`` at 0.7132 ns, stream 0's
   ``A_DIN[27]`` at 0.6062 ns and the readout SRAM's ``A_WEN`` at
   0.6003 ns. Each is driven by a single-strength gate (``nand2_1``,
   ``a22oi_1``, ``nor2_1``) 47 to 86 um from the pin, and the diode of
   ``A_DIN[9]`` stood 155 um from its pin, beyond the driver. (Distances
   here are the sum of the x and y distances between pin centres.)

r49 (diode rule before c059d46, not committed)
   Inputs whose driver stands within 80 um of the pin left out (1,028
   diodes). Electrical: one pin over, stream 4's ``A_DIN[9]`` at 0.726 ns,
   whose driver stands 86 um from the pin. Stopped before the GDS check.

r50
   Inputs whose driver stands within 100 um left out (873 diodes on 855
   nets; commit c059d46). Of the 431 block-input diodes, 99 lie within 50 um
   of their pins, 274 at 50 to 100 um, 51 at 100 to 200 um and 7 farther (up
   to 378 um, beside pad inputs); of the 442 diodes beside gates, 235 lie
   within 10 um, 181 at 10 to 50 um and 26 farther (up to 117 um). The five
   nets named above have their diodes 49 to 56 um in front of their pins.
   ``check_antennas`` found two nets after the first detailed route and
   ``repair_antennas`` mended them in one round; router 0 violations,
   ``drt::check_drc`` 0 faults. Routed timing: setup +0.0486 ns at slow,
   hold +0.0950 ns at fast, no violating endpoint. The GDS antenna check on
   ``eco4d/6_final.gds`` (MD5 c22d4991...; ``6_final.odb`` dfa43d4e...):
   PASS, no marker in 31 rules (19 min 47 s at four threads). Electrical 19
   of 19. Routed utilization 59.9 % (bound 60 %; 59.8 % without the
   diodes).

Sign-off run r50
----------------

``signoff run signoff/ths_chip_eco4.toml -j 8 --record`` on ``eco4d`` (commit
c059d46; 1 h 5 min; its figures in ``runs/signoff.csv`` were set back to
r46's): SIGNOFF FAIL, 28 passed, failed routing (3 of 4) and DRC (3 of 4)
on one fault, the same in both: Metal2 of ``net1052`` 0.235 um from the
clock trunk ``clk_core_trunk_0`` at (1488.80, 1384.11) um, where the kit's
rule M2.e asks 0.24 um beside a line wider than 0.195 um over a parallel run
of more than 1 um. ``net1052`` ties stream 5's SRAM input ``B_BIST_BM[4]``
low; its tie cell stands more than 100 um away, so the stage gave it a
diode and routed it again, and its new route jogs for 2.3 um beside the
trunk's 0.40 um wire. The stage holds the trunks aside as routing
obstructions, and the router keeps only the minimum spacing (0.21 um) from
an obstruction, whatever its width; ``drt::check_drc`` on the written
database, with the trunk's wire restored, reads no fault there either.
Every other check passed: slack 36 of 36 (setup +0.0486 ns at slow, hold
+0.0950 ns at fast), electrical 19 of 19, frozen 7 of 7 (589 cells added, as
sign-off counts them without the diodes; 2,218 nets rerouted), goals 5 of 5,
LVS 25 of 25, equivalence 6 of 6, bench 17 of 17, gatesim 24 of 24, power
46.918 mW, IR and antenna. The own checks on ``eco4d`` passed (EM 28.09 %
of the LEF value on a VSS Metal1 rail, ``clk_sys`` insertion 3.117 ns at
slow, utilization 59.9 %, trunks, scan flush, reset_x).

The trunk spacing stage
-----------------------

``flow/eco4/trunk_spacing.tcl`` measures every signal wire against the
trunks' wires with the technology LEF's spacing table (width and parallel
run length). On ``eco4d`` it finds exactly sign-off's fault ("FAULT Metal2:
net1052 at 0.235 um from trunk clk_core_trunk_0 (east side, at least 0.240
um over a run of 2.300 um)") and fails; on ECO 4's ``eco4`` it finds none
among 73,772 signal nets. It writes a patch that routes ``net1052`` again,
with a Metal2 band 0.03 um wide beside the held trunk wire along the run and
2 um beyond it, which ECO 1's script adds to the obstructions while the
router runs (patch keys ``reroute`` and ``keep_out``). Stage ``spacing``
(variant ``eco4s``) then checks its own result with the same script, which
must find no fault, and with ``drt::check_drc``, and its routed timing must
be met.

Sign-off run r51
----------------

Run r51 continued the work folder: the stage ``spacing`` at 24f8495 on r50's
``eco4d`` (19 min; ``build/stamps/times.log``), then the steps of ``make
signoff`` after the build, each timed:

================  ==============  ===================================================
step              wall            result
================  ==============  ===================================================
spacing stage     19 min 1 s      ``net1052`` routed again, now 1.14 um west of the
                                  trunk; router 0 violations, ``drt::check_drc`` 0
                                  faults, the spacing script 0 faults on 73,772
                                  signal nets; routed timing setup +0.0486 ns at
                                  slow, hold +0.0950 ns at fast; ``eco4s/6_final.odb``
                                  MD5 9f153d81..., ``6_final.gds`` 3da8407a...
sign-off          1 h 7 min 57 s  SIGNOFF PASS on ``ths_chip_eco4``, 30 passed
own checks        24 min 51 s     all pass, the GDS antenna check with no marker
merge latency     10 s            6 cycles (limit 6)
supply report     33 s            ``runs/em_ir_eco4`` (``RUN_LABEL=r51``)
pictures          3 s             ``runs/eco4d_chip.png``, ``runs/eco4d_patch.png``
================  ==============  ===================================================

The own checks started while sign-off's DRC deck was still running, once the
checks that they read (supply, timing) had passed. Figures of r51's sign-off
(``build/signoff/ths_chip_eco4/report.json``, recorded in
``runs/signoff.csv`` under ``ths_chip_eco4``; excerpts in
``runs/r51_excerpts.rst``): lock 2 of 2, bench 17 of 17 (1.0 hit per cycle),
coverage 99.8 % of lines and 96.9 % of branches, mutants 28 of 30 and 17 of
20 in control, gatesim 24 of 24, equivalence 6 of 6, RTL 6 of 6, frozen 7 of
7 (589 cells added as sign-off counts them, without the diodes; 91 removed;
2,218 nets rerouted; none moved or resized), crossings 10 of 10, slack 36 of
36 (setup +0.0486 ns at slow, hold +0.0950 ns at fast in shift mode and
+0.0959 ns in functional mode), electrical 19 of 19, clocks 19 of 19, power
5 of 5 (46.92 mW), IR 0.32 % VDD and 0.31 % VSS, routing 4 of 4 (0 router
violations), antenna 1 of 1, DRC 3 of 3 (863 rules, 0 markers outside the
black boxes), LVS 25 of 25, goals 5 of 5.

Own checks on ``eco4s``: GDS antenna check, no marker in 31 rules (19 min 40 s
at four threads beside the sign-off run, and again inside ``make
own-checks`` at eight); EM 28.09 % of the LEF value on a VSS Metal1 rail
(56.2 % of the derated limit, bar 70 %), VDD 25.30 % (50.6 %); ``clk_sys``
insertion 3.117, 2.098 and 1.497 ns at slow, typical and fast (at most
3.50); utilization 53.1 % placed and 59.9 % routed (bound 60 %); trunks,
signal layers, pinout, TopMetal2 spacing, reset_x; the scan flush traced
686, 1,427, 1,670, 1,428, 1,427, 1,428, 1,670 and 1,436 flops on chains 0
to 7 and shifted 256 bits in order through each. Supply report: VDD drop
3.87 mV (0.323 %), VSS 3.67 mV (0.306 %).

Open points
-----------

* r50 and r51 continued the work folder's databases; no ``make signoff`` in
  a clean clone has run with the diode and spacing stages. The databases
  they started from are byte for byte those of r46's clean run.
* The spacing stage's script measures signal wires against the trunks only,
  the nets that the stages hold aside; sign-off's routing and DRC checks
  judge every other pair.
* Not every input of a hardened block has a diode of its own: 2,325
  inputs of SRAMs and pads tied by a tie cell and 189 driven by a gate within 100 um of the
  pin rely on that driver's diffusion. A diode on every input and every
  driven gate (r47's 3,387) takes the routed utilization to 60.3 %, above
  the bound of 60 %, and diodes on inputs with near single-strength drivers
  broke the slew limit in r48 and r49. The 100 um reach rests on r48 to r51:
  no net without a diode reads a marker in r50's or r51's GDS, and a new
  route can change that. The GDS antenna check (``make own-checks``) judges
  every layout.
* The stage places the diodes with the release's cells locked, so each lands
  on the nearest free site; 58 of the block-input diodes stand more than
  100 um from their pins.
