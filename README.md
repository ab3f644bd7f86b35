# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells,
implemented flat as one level, `ths_chip`.

![Routed chip](runs/r06_final.png)

The chip is **not signed off**. The RTL is frozen (see below). The whole
flow runs from the RTL to a GDS with seal ring and fill: scan stitching,
clock trunks and tree, global and detailed routing with no overflow and no
router violation, and the whole sign-off run in both modes. A scripted ECO
stage on sign-off's parasitics exists but is kept apart (it made setup
worse on run r06). The misses that remain, with their figures,
stand in `signoff/pending`; the run records in `runs/` give each one's
cause.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | bench `saturate`, 2e261ba |
| merge latency | at most 6 core cycles | 6 | `make latency`, 35b14c2 |
| bench runs | all pass | 12 of 12 (17 of 17 sign-off items) | sign-off of r06 (runs/) |
| mutants | 85 % of 30, 70 % of 20 in control | passed | sign-off of r06 (runs/) |
| coverage | 90 % of lines and branches | 99.3 % lines, 96.4 % branches | `signoff --only coverage`, 7e013bb; passed again in r06 |
| gate-level bench, equivalence, RTL match | pass | pass on the final netlist | sign-off of r06 (runs/) |
| clk_core setup, slow corner | met at 8.333 ns | -1.783 ns (185 endpoints) | sign-off of r06 (runs/) (open) |
| hold, every corner | met | func -0.071 ns (18 endpoints, fast); shift -0.799 ns (slow) | sign-off of r06 (runs/) (open) |
| core utilization | 53 % | 53.2 % placed, 58.4 % routed | r06, own check |
| cells | about 30,000 (size bar 90,000) | 46,645 synthesized (ABC buffers aside); 72,485 instances routed | r02c, r06 |
| supply EM | every segment and via below 35 % of the LEF DC limit | at most 29.9 % (VDD Metal1 rail; ECO layout, same grid) | own check on r06 ECO (open on r06 itself) |
| static IR drop | 1.6 % at the workload's power | 0.31 % at 37.7 mW (ECO layout, same grid) | sign-off of r06 ECO (open on r06 itself) |
| clock trunks | double width and spacing, pad to first branch | pass, clk_core 3 nets, clk_sys 4 | own check, r06 |
| clk_sys insertion | at most 3.5 ns from its pad | 3.478 ns slow, 2.212 typical, 1.493 fast | own check on sign-off's parasitics, r06 |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um | pass, 117 wide parts | own check, r06 |
| scan flush | every chain shifts in order | pass, 8 chains, 256 bits each | own check on the final netlist, r06 |
| global route | no overflow | 0 | r04, r06 |
| detailed route | no violation | 0 router violations, 0 antenna nets | r06 |
| DRC, LVS | clean | LVS clean; DRC see `signoff/pending` | sign-off of r06 (runs/) |

Every open item stands in `signoff/pending`. The run records in `runs/`
give the cause and fix behind each figure.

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
| `make signoff` | back end to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, and the own checks of the layout (about two and a half hours at eight threads) |
| `make -f Makefile -f flow/backend.mk eco` | ECO stage on the routed database with the parasitics of a sign-off run (`ECO_SPEF_DIR`); kept out of `make signoff`, since on run r06 it made setup worse |

## RTL freeze

The RTL is frozen at commit 7e013bb (the last change to `rtl/`): the full
pass of runs r04 to r06 asked for no RTL change. From here an RTL change
needs a reason from a report, a review or a failing test. At freeze the
placed chip holds 1,141,118 um2 of standard cells and 991,085 um2 of
macros; 53.2 % of the core gives a core of 2,252.64 x 1,780.38 um
(4,010,555 um2) and a die of 3,020 x 2,550 um (7,701,000 um2) (`make place`,
r04).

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
| `flow/` | flow settings, stage scripts and constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
