# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

![Routed chip](runs/r13_final.png)

The chip is **signed off** in two releases. **Release 1.1** is release 1.0
with ECO 1, a functional ECO on its routed database that fixes the window's
expiry rule (DR-23): a time marker or hit in the cycle right after a hit
now expires that hit's entry, so its candidate no longer closes one marker
late. It is design and flow as at commit 1f03ae3, signed off in run r15;
later commits change records, documents and the supply report script.
**Release 1.0** is design and flow as at commit f4437d1, signed off in
run r13 and rebuilt unchanged by every `make signoff`. The RTL of release
1.0 is frozen and locked; ECO 1's RTL, bench and model changes are patches
in `eco/` that make applies to a copy, and the ECO is a scripted stage on
the release's routed database (`flow/eco1`) with a sign-off configuration of
its own (`signoff/ths_chip_eco1.toml`, the same limits as the chip's, a
`[frozen]` table and its own targets). Release 1.1's figures are in the next
section, release 1.0's after them.

The flow runs from the RTL to a GDS with seal ring and fill: scan stitching,
clock trunks and tree, global and detailed routing with no overflow and no
router violation, and a scripted ECO stage on the routed database
(`flow/backend/eco.tcl`) in three passes, each taking its targets from its
input's own extraction and timing. Run r12 gave the record FIFO a channel of
cell rows in the floorplan, which cleared the SRAM output loads of r11, held
the clock trunks as routing obstructions while the ECO routes, and kept the
metal fill clear of the chamfered supply bands; its sign-off failed only on
register clock slew behind three clock-gate copies, which r13's third pass
buffers. Records: `runs/r12_floorplan.rst` (r12 and r13), `runs/r10_eco.rst`
(the ECO stage), `runs/r13_excerpts.rst`, `runs/em_ir/`, and for ECO 1
`runs/eco1.rst`, `runs/em_ir_eco1/`.

## Release 1.1: ECO 1

Release 1.1 is ECO 1 on release 1.0's routed database, as `make signoff`
rebuilds it. Run r15 was `make signoff JOBS=8` in a clean clone of the
project with the locked files beside it, started at commit f4205d3 and
brought forward to 1f03ae3 while the back end ran (those commits touched no
input of the release's stages). It rebuilt release 1.0 from the RTL, byte
for byte equal to r13's routed database, and signed it off again: SIGNOFF
PASS on `ths_chip`, 29 checks passed with the lock judged, the record equal
to r13's, every own check passed (3 h 28 min). The ECO half then ran as the
Makefile's recipe runs it, at 1f03ae3: the stage (25 min), SIGNOFF PASS on
`ths_chip_eco1` (30 checks passed, the lock and `[frozen]` among them; the
first attempt was ended by the kernel's out-of-memory killer beside another
sign-off run and run again) and every own check of the ECO's layout. The
supply reports failed once on the run's two layouts (the `[frozen]` start is
an input too) and were written after `scripts/power_report.py` was fixed to
take the layout that the configuration judges. The ECO's routed database
is byte for byte equal to that of trial r14i on r13's database. The patch,
its trials and the figures are in `runs/eco1.rst`, the supply reports in
`runs/em_ir_eco1/`.

![ECO 1's cells and the 24 expired flags they feed](runs/eco1_patch.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| window expiry (Window and candidates) | a marker or hit above an entry's expiry expires it, also in the cycle right after the hit | met: the 8 expiry cases pass (5 fail on release 1.0) | ECO 1's bench, `window` run; sign-off of r15 |
| bench runs | all pass | 17 of 17 items | sign-off of r15 |
| mutants | 85 % of 30, 70 % of 20 in control | passed, 28 of 30 and 18 of 20 in control; survivors 19, 23, 94 and 109 have written reasons in `doc/design_review.rst` | sign-off of r15 |
| coverage | 90 % of lines and branches | 99.8 % of lines, 96.8 % of branches | sign-off of r15 |
| gate-level bench, equivalence, RTL match | pass | pass on the final netlist against the patched RTL's synthesis and RTL (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6) | sign-off of r15 |
| frozen (ports, pins, pin order, outline, clock tree, placement) | unchanged but for the listed removals | 7 of 7: 172 cells added, 25 removed (listed), none moved or resized, 533 nets rerouted | sign-off of r15 |
| ECO size (own goals) | at most 201 cells added, 25 removed, 621 nets rerouted | met | sign-off of r15 |
| clk_core setup, slow corner | met at 8.333 ns | met, worst +0.064 ns (as release 1.0); the 24 flags +0.523 ns | sign-off of r15; routed timing of r14i |
| hold, every mode and corner | met | met, worst +0.082 ns (fast) | sign-off of r15 |
| slew, capacitance, fanout | within Liberty and SDC limits | pass, 19 of 19 items (r14h: fanout 9 or 10 at 14 release buffers) | sign-off of r15 |
| register clock slew | at most 150 ps at typical | pass, 19 of 19 items | sign-off of r15 |
| core utilization | 53 % (bound 45 to 60 %) | 59.6 % routed | own check, r15 |
| supply EM | every segment and via below 35 % of the LEF DC limit | at most 25.75 % of the LEF limit (VDD Metal1); reports per rail in `runs/em_ir_eco1/` | own check on r15 |
| static IR drop | 1.6 % at the workload's power | 0.29 % (3.46 mV, VSS); VDD 0.28 % | sign-off of r15 |
| clock trunks, clk_sys insertion | as release 1.0 | trunks pass (wires of the release kept); insertion 2.659 ns slow, 1.761 typical, 1.240 fast | own checks, r15 |
| signal layers, TopMetal2 spacing | as release 1.0 | pass (73,785 signal nets); pass (117 wide parts) | own checks, r15 |
| scan flush, four-state reset | every chain in order; no unknown control output | pass (8 chains); pass on the patched RTL | own checks, r15 |
| routing, DRC, LVS | clean, no waiver | router 0 violations; routing 4 of 4; antennas clean; DRC clean (3 of 3 items); LVS 25 of 25 | sign-off of r15 |
| throughput | 1.0 sorted hit per core cycle | 1.0000 (bench `saturate` on the patched copy) | sign-off of r15 |
| merge latency, die, pads, macros | as release 1.0 | die 3,020 x 2,550 um, pads and macros unchanged (frozen); the merge latency bench was not run on the patched copy, whose change lies in the window's expired flags only | sign-off of r15 |

## Release 1.0: targets and results

Figures of the final layout come from run r13, `make signoff JOBS=12` in a
clean clone of the project at commit f4437d1, whose sign-off run is recorded
in `runs/signoff.csv`. The clone carried r12's databases up to the second
ECO pass, built there at earlier commits of the same flow whose changes did
not reach those stages' inputs, and ran the third pass, the GDS and the
sign-off run anew. A second clean checkout at f4437d1 then rebuilt
everything from the RTL with `make place` and the ECO target: placement,
tree, routed database and all three ECO passes came out byte for byte equal
to r13's (MD5 of `3_6_place_repair_timing.odb`, `4_cts.odb`, the routed
`6_final.odb` and each pass's `6_1_fill.odb`); its final GDS holds the same
top-cell shapes on every layer and the same 738,016 cell instances (the
files differ only in the order of their records). `signoff run --release` on
r13's database gave SIGNOFF PASS as well (29 passed, the record's 16
figures equal to `runs/signoff.csv`). Run r15 (`make signoff` from a clean
checkout, above) rebuilt release 1.0 once more, byte for byte equal, and
signed it off with the lock judged and the current bench (29 passed; the
bench's `limits` run now ends with the record FIFO full case; coverage
99.8 % of lines and 96.8 % of branches). The run records in `runs/` give
the cause and fix behind each figure.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | bench `saturate`, 2e261ba; sign-off of r13 |
| merge latency | at most 6 core cycles | 6 | `make latency`, 35b14c2 |
| bench runs | all pass | 17 of 17 items, the ring register map inside `config` | sign-off of r13 |
| mutants | 85 % of 30, 70 % of 20 in control | passed, 28 of 30 and 19 of 20 in control; survivors 19, 23 and 94 have written reasons in `doc/design_review.rst` | sign-off of r13 |
| coverage | 90 % of lines and branches | 99.5 % of lines, 96.6 % of branches (3 of 3 items) | sign-off of r13 |
| gate-level bench, equivalence, RTL match | pass | pass on the final netlist (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6) | sign-off of r13 |
| clk_core setup, slow corner | met at 8.333 ns | met, worst +0.064 ns (`u_merge.order[12]`); typical +3.174 ns, fast +4.922 ns | sign-off of r13 |
| hold, every mode and corner | met | met in both modes at every corner, worst +0.082 ns (fast) | sign-off of r13 |
| slew, capacitance, fanout | within Liberty and SDC limits | pass, 19 of 19 items (r11: 35 SRAM outputs up to 203.7 fF against 64 fF) | sign-off of r13 |
| register clock slew | at most 150 ps at typical | pass, 19 of 19 items (r12: 12 pins up to 212.4 ps) | sign-off of r13 |
| core utilization | 53 % (bound 45 to 60 %) | 53.2 % placed, 59.6 % routed | own check, r13 |
| die area | at most 7,701,000 um2 | 7,701,000 um2 (3,020 x 2,550 um) | sign-off of r13 |
| cells | about 30,000 (size bar 90,000) | 46,643 logic cells synthesized (57,712 with ABC buffers); 73,603 instances placed and routed | sign-off of r13 |
| supply EM | every segment and via below 35 % of the LEF DC limit | at most 25.8 % of the LEF limit (VDD Metal1 rail; 22.1 % on VSS); reports per rail in `runs/em_ir/` | own check on r13 |
| static IR drop | 1.6 % at the workload's power (40.69 mW) | 0.288 % (3.46 mV), worst rail VSS; VDD 0.279 % | sign-off of r13 |
| clock trunks | double width and spacing, pad to first branch | pass, clk_core 3 nets, clk_sys 4 | own check, r13 |
| clk_sys insertion | at most 3.5 ns from its pad | 2.659 ns slow, 1.761 typical, 1.240 fast | own check on sign-off's parasitics, r13 |
| signal layers | Metal1 to Metal5, pad connections on TopMetal1 and TopMetal2 | pass, 73,638 signal nets, 77 pad connections | own check, r13 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | pass, 117 wide parts | own check, r13 |
| scan flush | every chain shifts in order | pass, 8 chains, 256 bits each | own check on the final netlist, r13 |
| four-state reset | no unknown control output after reset | pass | own check, r13 |
| global route | no overflow | 0 | r12 (r13's routed database is r12's) |
| detailed route | no violation | router 0 violations at every pass; sign-off routing 4 of 4; antennas clean (OpenROAD's check and sign-off's) | r13 |
| DRC, LVS | clean, no waiver | DRC clean (3 of 3 items, 863 rules and density; 989 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted: the kit's cells are black boxes to sign-off); LVS clean (25 of 25, 175,636 instances, 74,005 nets, 81 ports) | sign-off of r13 |

`signoff/pending` holds two items, neither a sign-off check. In release 1.0
a time marker that pops in the cycle right after a hit does not expire that
hit's window entry (the RTL against the specification's section Window and
candidates); the candidate closes at the next marker, late, with no hit
lost or reordered. ECO 1 fixes it. In both releases, after a core reset a
configuration update accepted between the next `fill_sync` and that fill's
marker is loaded by the core one fill early (DR-24, the RTL against the
interface notes' Configuration timing); the bench run
`config_after_core_reset`, run alone and not among the sign-off's twelve,
fails on both.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's own tests, the own checks on their failing and passing
inputs, the merge latency bench, `signoff run --only lock,design,bench,coverage,mutants`,
`signoff run --only lock,design,bench` on ECO 1's patched copy, the flow
through placement with timing repair, `signoff run --early` on the placed
database, and the floorplan check. Other targets:

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the bench with Verilator |
| `make model` | runs the two Murphi models (outside CI; installs rumur); `make model-eco1` runs ECO 1's patched copy |
| `make synth floorplan place` | the flow stages, into `build/flow/` |
| `make signoff` | release 1.0: back end to the routed database, the three ECO passes and the GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the own checks of the layout and the supply reports per rail in `runs/em_ir/`; then ECO 1 on that routed database (`make -f Makefile -f flow/backend.mk -f flow/eco1/eco1.mk eco1`), its whole sign-off run (`signoff/ths_chip_eco1.toml`, recorded too), its own checks and its supply reports in `runs/em_ir_eco1/` |
| `make views` | the hand-off views of both final databases (below), each read back once |
| `make own-checks`, `make own-checks-eco1` | the own checks of either layout alone |
| `make function-eco1` | `signoff run --only lock,design,bench` on ECO 1's patched copy |
| `make -f Makefile -f flow/backend.mk routed-timing` | the flow's timing of the routed database on its own extraction, as sign-off times it; `flow/backend/compare_timing.py` compares it with a sign-off run |
| `make -f Makefile -f flow/backend.mk eco` | the ECO stage alone, three passes: each takes its input's own extraction and timing (`routed-timing` into the input variant's `eco_targets/`), then the edits, legalization and incremental routing into variants `base_eco`, `base_eco2` and `base_eco3`, each with its final report; the GDS of the last; `make signoff` runs it |

## Hand-off views

`make views` writes these from each final database with the flow's own
commands, release 1.0's into `build/views/` and release 1.1's into
`build/views_eco1/`. They were built from r13's database and
read back in the clone of that run (`make views`: three timing models of 81
pins each, the abstract of 81 pins at 3,020 by 2,550 um, the netlists with
31 ports and 73,341 cells, the GDS with 396 cells). None is committed. The
SPEF files are sign-off's, taken only after the sign-off report is checked
to have judged this very database. The timing models are
written one corner a session, from the functional SDC without its driving
cells, on sign-off's parasitics of the same database. Release 1.1's views
were built from r15's ECO database in the clone of that run and read back
the same way (`make views-eco1`: three timing models of 81 pins each, the
abstract of 81 pins, the netlists with 31 ports and 73,488 cells, the GDS
with 396 cells).

| view | file under `build/views/` | corner | mode |
| --- | --- | --- | --- |
| GDS with seal ring and metal fill | `ths_chip.gds` | - | - |
| LEF abstract | `ths_chip.lef` | - | - |
| Liberty timing model | `ths_chip_slow_1p08V_125C.lib` | slow, 1.08 V, 125 C | func |
| Liberty timing model | `ths_chip_typ_1p20V_25C.lib` | typical, 1.20 V, 25 C | func |
| Liberty timing model | `ths_chip_fast_1p32V_m40C.lib` | fast, 1.32 V, -40 C | func |
| Verilog netlist | `ths_chip.v` | - | - |
| Verilog netlist with supply pins | `ths_chip.pg.v` | - | - |
| SPEF | `ths_chip_slow_1p08V_125C.spef` | slow | - |
| SPEF | `ths_chip_typ_1p20V_25C.spef` | typical | - |
| SPEF | `ths_chip_fast_1p32V_m40C.spef` | fast | - |
| SDC | `ths_chip_func.sdc` | - | func |
| SDC | `ths_chip_shift.sdc` | - | shift |

## RTL freeze

The RTL is frozen at commit 7e013bb (the last change to `rtl/`) and locked
as released. The closure runs r07 to r13 asked for no RTL change; ECO 1's
change stands in `eco/ths_window.patch`. At freeze the placed chip
holds 1,141,118 um2 of standard cells and 991,085 um2 of macros; 53.2 % of
the core gives a core of 2,252.64 x 1,780.38 um (4,010,555 um2) and a die of
3,020 x 2,550 um (7,701,000 um2) (`make place`, r04, unchanged since).

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD with the flow scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit
in `$PDK_ROOT`. `pytest` comes from PyPI and rumur from Debian, both
installed by the scripts that use them.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench `ths_tb` |
| `eco/` | ECO 1's patches (RTL, bench, Murphi model) and `apply.sh`, which applies them to a copy |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, unit benches, the own checks' inputs |
| `flow/` | flow settings, stage scripts, constraints by mode, hand-off views |
| `scripts/` | the project's own checks and the supply report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, supply reports, layout picture |
