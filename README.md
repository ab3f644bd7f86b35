# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

## Current release

The latest release is 1.5: release 1.4 with antenna diodes at the edges of
the SRAMs and pads, added on ECO 4's routed database by the diode stage
(`flow/eco4/eco4.mk`, target `diodes`, variant `eco4d`), and the one net that
then ran too close to a clock trunk routed again (target `spacing`, variant
`eco4s`). It changes no logic. The router's antenna check does not see the SRAMs' own wires and gates; the
GDS antenna check (`scripts/check_antenna_gds.py`), which does, read six nets
into the SRAMs of streams 4 and 5 above the limit on release 1.3's and 1.4's
layouts (run r47). Release 1.5 puts one `sg13g2_antennanp` in front of each
SRAM or pad input whose driver stands more than 100 um from the pin, and one
beside each gate that an SRAM or pad drives: 873 diodes on 855 nets, each
net routed again, and a second stage routes again the one net that then
ran 0.235 um from a clock trunk (0.24 um required). Release 1.5 is **signed
off**: run r51 gave SIGNOFF PASS on `ths_chip_eco4` (30 passed) on the
layout that the stages built at 24f8495, continuing the work folder's
databases, which are byte for byte those of r46's clean `make signoff`; the
own checks passed, the GDS antenna check with no marker. No `make signoff`
in a clean clone has run with the two new stages. Every release, with its
full figures and how to rebuild it, is in [doc/releases.rst](doc/releases.rst),
and every run in [runs/runs.rst](runs/runs.rst).

![Release 1.5 (r51), routed, with the diodes highlighted](runs/eco4d_chip.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| release 1.5 | release 1.4 with antenna diodes at the SRAMs' and pads' edges | SIGNOFF PASS on `ths_chip_eco4`, 30 passed, design and flow at 24f8495 | r51, [runs/eco4d.rst](runs/eco4d.rst) |
| antennas in the GDS, the SRAMs' own metal and gates included | every ratio below 200 (kit's Ant.b), a diffusion counted only from the metal that joins it | no marker in 31 rules (six nets over the limit on release 1.4) | r51, own check |
| markers queued before a sys reset | neither load nor report the configuration, one configuration per fill (interface notes, Configuration timing and Resets) | `served_apply_after_sys_reset` passes (4 lines fail on release 1.3) | bench `reset_sys` run |
| full scan | every flop a scan flop on one of eight chains (specification, Test) | 11,172 scan flops, no other flip-flop; chain 7 holds ECO 4's 8 (1,436 flops); 256 bits through every chain | r51, own check |
| ECO scope | frozen ports, pins, outline, clock tree and placement against release 1.3 | frozen 7 of 7; 589 cells added (without the diodes), 91 removed, 2,218 nets rerouted, none moved | r51 |
| equivalence with the patched RTL's synthesis | every register | 6 of 6 | r51 |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | r51 |
| merge latency | at most 6 core cycles | 6 on the release's sources | r51, CI (`make latency`) |
| bench, mutants, coverage | all pass; 85 % of 30, 70 % of 20 in control; 90 % of lines and branches | 17 of 17; 28 of 30, 17 of 20; 99.8 % and 96.9 % | r51 |
| gatesim, RTL match | pass | 24 of 24, 6 of 6 | r51 |
| clk_core setup, slow | met at 8.333 ns | worst +0.0486 ns | r51 |
| hold | met | worst +0.0950 ns (fast) | r51 |
| slew, capacitance, fanout; clocks | within Liberty and SDC limits | 19 of 19 items; clocks 19 of 19 | r51 |
| core utilization | 53 % (bound 45 to 60 %) | 53.1 % placed, 59.9 % routed | r51, own check |
| power at the peak workload | the `fill_start` run's full-rate frames, 30.763 to 61.444 us | 46.92 mW; power check 5 of 5 | r51 |
| supply EM | every segment and via below 70 % of the derated limit (35 % of the LEF value) at peak current | 56.2 % of the derated limit, 28.09 % of the LEF value (VSS Metal1); VDD 50.6 % | r51, own check |
| static IR drop | 1.6 % at the workload's power | 0.32 % (3.87 mV, VDD), VSS 0.31 % (3.67 mV) | r51 |
| own layout checks | trunks, `clk_sys` insertion, layers, TopMetal2, scan, reset, utilization | pass (insertion 3.117 ns at slow; 8 chains flushed) | r51 |
| routing, DRC, LVS | clean, no waiver | router 0 violations, `drt::check_drc` 0 faults; routing 4 of 4; DRC 0; LVS 25 of 25 | r51 |

Release 1.4 (ECO 4 on release 1.3's routed database, which mends DR-29: a
fill marker queued before a sys reset acted on its apply flag after the
reset had already applied the update; its eight new registers are scan flops
on chain 7) gave SIGNOFF PASS on `ths_chip_eco4` (30 passed) in run r46, one
`make signoff JOBS=8` from a clean checkout at 1c6f070; it builds and signs
off alone with `make signoff` at 9dbea54. Its layout carries the six antenna
faults above (`antenna_gds`). Its figures are in
[runs/eco4.rst](runs/eco4.rst).

Release 1.3 (the RTL with the patches of ECO 1 to ECO 3, laid out anew with
TopMetal1 straps every 50 um per rail) gave SIGNOFF PASS on
`ths_chip_eco3` in run r23, which continued run r21's databases from its
third ECO pass with renewed dates. Runs r37 and r46, `make signoff` from
clean checkouts, rebuilt its synthesis, placement, routed database and four
ECO passes byte for byte as r21 and r23 (MD5 of `base_eco4/6_final.odb`
42461f1f...). Its figures are in [runs/eco3.rst](runs/eco3.rst).

## What is open

Items that are not met stand in `signoff/pending`, a row each, and are
still run and printed. A row keyed by a sign-off check (`NAME:CHECK`) turns
that failure into SIGNOFF OPEN, and a row whose reason begins with `tool:`
records a fault of the `signoff` command itself and names the own check that
stands in. No `tool:` row is listed now, and every row has a key of the
project's own. None concerns release 1.5; every row concerns earlier
releases only:

- `antenna_gds` (releases 1.3 and 1.4): the GDS antenna check reads six nets
  into the SRAMs of streams 4 and 5 above the limit of 200, from Metal3 up
  (256.5, 238.5, 234.0, 224.0, 223.9, 205.3; r47), where sign-off's antenna
  item and the router's antenna check pass. Release 1.5's diodes mend it:
  no marker in r50 and r51.
- `window_expiry` (release 1.0): a time marker in the cycle right after a
  hit does not expire that hit's entry. ECO 1 fixes it.
- `config_after_core_reset` (releases 1.0 and 1.1): an update accepted after
  a core reset between the next `fill_sync` and that fill's marker is loaded
  by the core one fill early (DR-24). ECO 2 fixes it.
- `record_overload`, `matcher_after_sys_reset` and `snapshot_in_reset`
  (releases 1.0 to 1.2): DR-25 to DR-27. ECO 3 fixes them.
- `em_full_rate` (releases 1.0 to 1.2): their supply figures were taken over
  the whole `fill_start` run, not its full-rate frames (DR-28). Release 1.3
  is measured at the full-rate frames.
- `served_apply_after_sys_reset` (releases 1.0 to 1.3): DR-29. ECO 4 fixes
  it.

Also open, with reasons in the design review: `snapshot_done` can read 1
for a few `clk_ring` edges after a trigger in reset, inside the required
8-cycle wait; mutants 103 and 107 survive with written reasons. Open in
release 1.4's run record (runs/eco4.rst, Open points): ECO 4's cut points
were matched on functional values with `test_mode` at 0, so in test mode its
copied logic may read other nets than the RTL would (the new flops' clocks,
resets and scan pins are matched by structure), and scan patterns are to be
generated from the final netlist. Open in release 1.5's run record
(runs/eco4d.rst, Open points): r51 continued the work folder's databases
(byte for byte those of r46's clean run), and no `make signoff` in a clean
clone has run with the diode and spacing stages; inputs whose driver stands
within 100 um of the pin rely on that driver's diffusion, which the GDS
antenna check judges on every layout; the GDS antenna check is not in CI,
since CI builds no layout.

## Building, testing and sign-off

The test command, which CI runs on every landing, is

    make ci

It runs the model's own tests, the own checks on their failing and passing
inputs, the merge latency bench and `signoff run --only lock,design,bench,coverage,mutants`
on release 1.4's sources (the RTL with every ECO's patches, written to
`build/eco4/` by `eco/apply.sh --eco4`), the flow through placement with
timing repair on release 1.3's sources (the layout that ECO 4 starts from),
`signoff run --early` on the placed database, and the floorplan check.

The RTL is in `rtl/` (one module per file, frozen as release 1.0), the bench
`ths_tb` in `tb/`, the ECOs' patches in `eco/`, the reference and Murphi
models in `model/`, the flow scripts and constraints in `flow/`, the own
checks in `scripts/`, the sign-off configurations and pending items in
`signoff/`, the documents in `doc/` and the run records in `runs/`.

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make release-sources` | writes release 1.4's and 1.5's sources to `build/eco4/` |
| `make sources` | writes release 1.3's sources, which the flow lays out, to `build/eco3/` |
| `make bench` | builds and runs the bench on release 1.5's sources (release 1.4's) with Verilator |
| `make model` | the Murphi models (outside CI); `model-eco1` on ECO 1's copy |
| `make synth floorplan place` | the flow stages, into `build/flow/` |
| `make function` | the sources' sign-off checks as CI runs them |
| `make signoff` | release 1.5 from a clean checkout to GDS (hours, outside CI): release 1.3's layout, ECO 4 on it, the diode and spacing stages (`flow/eco4/eco4.mk`), the sign-off run recorded in `runs/signoff.csv`, the own checks, the supply reports in `runs/em_ir_eco4/`, the merge latency and the layout pictures |
| `make own-checks` | the own checks of release 1.5's layout, the GDS antenna check last (about 20 minutes) |
| `make views` | the hand-off views of release 1.5, each read back once |

The sign-off tool is the machine's `signoff` command, with
`signoff/ths_chip_eco4.toml` for release 1.5 (`variant = "eco4s"`). Release
1.4 builds and signs off alone with `make signoff` at commit 9dbea54
(variant `eco4`), release 1.3 at commit 8ec9d48
(`signoff/ths_chip_eco3.toml`), and releases 1.0 to 1.2 at commit ef1c266
(release 1.0 from the RTL, then ECO 1 and ECO 2 on the routed database of the
release before each). Their ECO stages (`flow/eco1`, `flow/eco2`), targets
and configurations (`signoff/ths_chip.toml`, `ths_chip_eco1.toml`,
`ths_chip_eco2.toml`, `ths_chip_eco3.toml`) stay in the tree, outside the
build and CI. ECO 4's stage and the diode and spacing stages run ECO 1's
scripts (`flow/eco1`) by parameter.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD with the flow scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit
in `$PDK_ROOT`. `pytest` comes from PyPI and rumur from Debian, both
installed by the scripts that use them.
