# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

![Routed chip](runs/r09_final.png)

The chip is **not signed off**. The RTL is frozen (see below), and release
1.0 is not made. The whole flow runs from the RTL to a GDS with seal ring and
fill: scan stitching, clock trunks and tree, global and detailed routing with
no overflow and no router violation, and the whole sign-off run in both
modes. Run r09, one `make signoff` in the project's working tree, is the
final layout. Its sign-off verdict is SIGNOFF OPEN (26 checks passed, DRC
and LVS among them; open: slack, clocks, electrical): setup misses by 0.595 ns at the slow corner on 20
endpoints, hold by 0.089 ns at the fast corner on six scan data pins, the
record FIFO's SRAM outputs carry more than their rated load, and one register
clock pin has 180 ps of slew at typical. These stand in `signoff/pending`
with their causes, and the run record `runs/r07_closure.rst` gives the three
attempts behind each. The scripted ECO stage on sign-off's parasitics exists
but is kept apart, since on run r06 it made setup worse and opened trunk
nets.

## Targets and results

Figures of the final layout come from run r09: `make signoff` at commit
892db1c (back end built at 25169be; the flow files are the same), whose sign-off run is recorded in `runs/signoff.csv`. The run
records in `runs/` give the cause and fix behind each figure.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | bench `saturate`, 2e261ba |
| merge latency | at most 6 core cycles | 6 | `make latency`, 35b14c2 |
| bench runs | all pass | 12 of 12 sign-off runs, the ring register map inside `config` (17 of 17 items) | sign-off of r09 |
| mutants | 85 % of 30, 70 % of 20 in control | passed, 27 of 30 and 19 of 20 in control; survivors 19, 23 and 94 have written reasons in `doc/design_review.rst` | sign-off of r09 |
| coverage | 90 % of lines and branches | passed (3 of 3 items) | sign-off of r09 |
| gate-level bench, equivalence, RTL match | pass | pass on the final netlist (gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6) | sign-off of r09 |
| clk_core setup, slow corner | met at 8.333 ns | -0.595 ns, 20 of 26,383 endpoints, TNS -3.44 ns (open) | sign-off of r09 |
| hold, every mode and corner | met | met at slow in both modes; -0.089 ns at fast (6 endpoints func, 5 shift) and -0.019 ns at typical (1 endpoint), on scan data pins (open) | sign-off of r09 |
| slew, capacitance, fanout | within Liberty and SDC limits | capacitance over at 35 pins, the record FIFO's SRAM outputs (up to 221 fF against 64 fF); one SRAM clock pin at 0.386 ns against 0.38 ns at fast; slew at slow met (open) | sign-off of r09 |
| register clock slew | at most 150 ps at typical | 1 of 11,160 pins over, 180 ps (open) | sign-off of r09 |
| core utilization | 53 % (bound 45 to 60 %) | 53.2 % placed, 59.6 % routed | own check, r09 |
| die area | at most 7,701,000 um2 | 7,701,000 um2 (3,020 x 2,550 um) | sign-off of r09 |
| cells | about 30,000 (size bar 90,000) | 46,645 synthesized (ABC buffers aside); 73,646 instances routed | r02c, r09 |
| supply EM | every segment and via below 35 % of the LEF DC limit | at most 30.5 % of the LEF limit (61.0 % of the derated limit, VDD Metal1 rail); reports per rail in `runs/em_ir/` | own check on r09 |
| static IR drop | 1.6 % at the workload's power (41.0 mW) | 0.38 % on VDD (4.57 mV), 0.27 % on VSS, at the `fill_start` workload | sign-off of r09 |
| clock trunks | double width and spacing, pad to first branch | pass, clk_core 3 nets, clk_sys 4 | own check, r09 |
| clk_sys insertion | at most 3.5 ns from its pad | 2.884 ns slow, 1.925 typical, 1.366 fast | own check on sign-off's parasitics, r09 |
| signal layers | Metal1 to Metal5, pad connections on TopMetal1 and TopMetal2 | pass, 73,672 signal nets, 77 pad connections | own check, r09 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | pass, 117 wide parts | own check, r09 |
| scan flush | every chain shifts in order | pass, 8 chains, 256 bits each | own check on the final netlist, r09 |
| four-state reset | no unknown control output after reset | pass | own check |
| global route | no overflow | 0 | r09 |
| detailed route | no violation | 0 router violations, 0 antenna nets | r09 |
| DRC, LVS | clean, no waiver | LVS clean (25 of 25); DRC clean (3 of 3, 989 markers inside the kit's pad cells, where a bond pad meets its I/O cell, not counted) | sign-off of r09 |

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
| `make signoff` | back end to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the own checks of the layout and the supply reports per rail in `runs/em_ir/` (about three hours at eight threads) |
| `make views` | the hand-off views of the final database (below), each read back once |
| `make own-checks` | the own checks of the layout alone |
| `make -f Makefile -f flow/backend.mk routed-timing` | the flow's timing of the routed database on its own extraction, as sign-off times it; `flow/backend/compare_timing.py` compares it with a sign-off run |
| `make -f Makefile -f flow/backend.mk eco` | ECO stage on the routed database with the parasitics of a sign-off run (`ECO_SPEF_DIR`); kept out of `make signoff`, since on run r06 it made setup worse and opened trunk nets |

## Hand-off views

`make views` writes these from the final database with the flow's own
commands, into `build/views/`. None is committed. The timing models are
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
closure runs r07 to r09 asked for no RTL change. At freeze the placed chip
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
