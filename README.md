# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

![Routed chip](runs/r11_final.png)

The chip is **not signed off**, and release 1.0 is not made. The RTL is
frozen (see below). The whole flow runs from the RTL to a GDS with seal ring
and fill: scan stitching, clock trunks and tree, global and detailed routing
with no overflow and no router violation, a scripted ECO stage on the routed
database (`flow/backend/eco.tcl`), and the whole sign-off run in both modes.
Run r11, one `make signoff` in a clean clone of the project, is the final
layout: r09's routed database, rebuilt byte for byte, repaired by the ECO
stage (record `runs/r10_eco.rst`). Its sign-off verdict is SIGNOFF FAIL:
24 checks passed, LVS clean (25 of 25), hold met in both modes at every
corner, register clock slew and every slew limit met; failed: routing and
DRC on one Metal2 spacing where the ECO stage restored a clock trunk wire
beside a net the router had placed, and six Metal3 fill markers at the
core's south-east corner; open: setup, -0.007 ns at one endpoint of the
window's discarded counters, and the readout SRAM's outputs, which carry
more than their rated load because the floorplan puts the nearest cell row
about 270 um from their pins. Each stands in `signoff/pending` with its
cause and the attempts behind it (run record `runs/r10_eco.rst`).

## Targets and results

Figures of the final layout come from run r11: `make signoff JOBS=12` in a
clean clone of the project at commit 4a4c061 (the sign-off run restarted at
ea944c1 with the pending rows updated; no flow file changed), whose
sign-off run is recorded in `runs/signoff.csv`. Placement, tree and routing
in that clone reproduced r09's databases byte for byte. The run records in
`runs/` give the cause and fix behind each figure.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | bench `saturate`, 2e261ba |
| merge latency | at most 6 core cycles | 6 | `make latency`, 35b14c2 |
| bench runs | all pass | 17 of 17 items, the ring register map inside `config` | sign-off of r11 |
| mutants | 85 % of 30, 70 % of 20 in control | passed, 28 of 30 and 19 of 20 in control; survivors 19, 23 and 94; survivors have written reasons in `doc/design_review.rst` | sign-off of r11 |
| coverage | 90 % of lines and branches | passed (3 of 3 items) | sign-off of r11 |
| gate-level bench, equivalence, RTL match | pass | pass on the final netlist (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6) | sign-off of r11 |
| clk_core setup, slow corner | met at 8.333 ns | -0.007 ns, 1 of 26,383 endpoints (`u_window.discarded[3]`), TNS -0.007 ns (open; r09 -0.595 ns at 20) | sign-off of r11 |
| hold, every mode and corner | met | met in both modes at every corner (worst +0.034 ns, shift, fast; r09 -0.089 ns at 11 endpoints) | sign-off of r11 |
| slew, capacitance, fanout | within Liberty and SDC limits | capacitance over at 35 pins at slow, the readout SRAM's outputs (up to 203.7 fF against 64 fF; the floorplan puts its pin edge about 270 um from the nearest row); slew and fanout met at every corner (open) | sign-off of r11 |
| register clock slew | at most 150 ps at typical | pass (19 of 19 items; r09 had 1 pin at 180 ps) | sign-off of r11 |
| core utilization | 53 % (bound 45 to 60 %) | 53.2 % placed, 59.8 % routed | own check, r11 |
| die area | at most 7,701,000 um2 | 7,701,000 um2 (3,020 x 2,550 um) | sign-off of r11 |
| cells | about 30,000 (size bar 90,000) | 46,645 synthesized (ABC buffers aside); 74,047 instances routed | r02c, r11 |
| supply EM | every segment and via below 35 % of the LEF DC limit | at most 29.4 % of the LEF limit (VDD Metal1 rail; 27.7 % on VSS); reports per rail in `runs/em_ir/` | own check on r11 |
| static IR drop | 1.6 % at the workload's power (41.07 mW) | 0.37 % on VDD (4.50 mV), 0.27 % on VSS, at the `fill_start` workload | sign-off of r11 |
| clock trunks | double width and spacing, pad to first branch | pass, clk_core 3 nets, clk_sys 4, wires as routed in r09 | own check, r11 |
| clk_sys insertion | at most 3.5 ns from its pad | 2.872 ns slow, 1.916 typical, 1.359 fast | own check on sign-off's parasitics, r11 |
| signal layers | Metal1 to Metal5, pad connections on TopMetal1 and TopMetal2 | pass, 74,068 signal nets, 77 pad connections | own check, r11 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | pass, 117 wide parts | own check, r11 |
| scan flush | every chain shifts in order | pass, 8 chains, 256 bits each | own check on the final netlist, r11 |
| four-state reset | no unknown control output after reset | pass | own check |
| global route | no overflow | 0 | r09 (r11's routed database is r09's) |
| detailed route | no violation | router 0 violations at its last pass; after the stage restored the trunk wires, sign-off's routing check finds one Metal2 spacing (open); antennas clean (OpenROAD's check and sign-off's) | r11 |
| DRC, LVS | clean, no waiver | LVS clean (25 of 25); DRC 3 of 5 items: M2.b 2 markers at one spot beside a restored trunk wire, M3Fil.c 6 markers at the core's south-east corner (open; 989 markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted); the router's own check: one Metal2 spacing at the same spot (open) | sign-off of r11 |

Every open item stands in `signoff/pending` with its best figure and cause.

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model's own tests, the own checks on their failing and passing
inputs, the merge latency bench, `signoff run --only lock,design,bench,coverage,mutants`,
the flow through placement with timing repair, `signoff run --early` on the
placed database, and the floorplan check. Other targets:

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the bench with Verilator |
| `make model` | runs the two Murphi models (outside CI; installs rumur) |
| `make synth floorplan place` | the flow stages, into `build/flow/` |
| `make signoff` | back end to the routed database, the ECO stage and its GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the own checks of the layout and the supply reports per rail in `runs/em_ir/` (about three hours at eight threads) |
| `make views` | the hand-off views of the final database (below), each read back once |
| `make own-checks` | the own checks of the layout alone |
| `make -f Makefile -f flow/backend.mk routed-timing` | the flow's timing of the routed database on its own extraction, as sign-off times it; `flow/backend/compare_timing.py` compares it with a sign-off run |
| `make -f Makefile -f flow/backend.mk eco` | the ECO stage alone: the routed database's own extraction and timing (`routed-timing` in `build/flow_backend/reports/ihp-sg13g2/ths_chip/base/eco_targets/`), then the edits, legalization and incremental routing into variant `base_eco`, its final report and GDS; `make signoff` runs it |

## Hand-off views

`make views` writes these from the final database with the flow's own
commands, into `build/views/`. They were built and read back on run r06;
they have not been built from r11 yet. None is committed. The timing models are
written one corner a session, from the functional SDC without its driving
cells, on sign-off's parasitics of the same database.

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

The RTL is frozen at commit 7e013bb (the last change to `rtl/`). The
closure runs r07 to r11 asked for no RTL change. At freeze the placed chip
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
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, unit benches, the own checks' inputs |
| `flow/` | flow settings, stage scripts, constraints by mode, hand-off views |
| `scripts/` | the project's own checks and the supply report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, supply reports, layout picture |
