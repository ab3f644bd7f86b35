# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

## Current release

The picture and the table below are of the latest signed-off release, 1.2. Every
release, with its full figures and how to rebuild it, is in
[doc/releases.rst](doc/releases.rst), and every run in
[runs/runs.rst](runs/runs.rst).

![Release 1.2, routed](runs/eco2_chip.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| release 1.2 | ECO 2 on release 1.1, fixes DR-24 | design and flow at fdb47a2; one uninterrupted `make signoff` (4 h 43 min) gave SIGNOFF PASS on `ths_chip`, `ths_chip_eco1` and `ths_chip_eco2` (30 passed), releases 1.0 and 1.1 byte for byte as before | r19 (and r18), [runs/eco2.rst](runs/eco2.rst) |
| configuration after a core reset | the core follows the sys domain's apply decision (interface notes, Resets) | the 12 configuration cases at the end of `reset_core` pass (3 fail on release 1.1) | r18, bench `reset_core` run |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | r18 |
| bench, mutants, coverage | all pass; 85 % of 30, 70 % of 20 in control; 90 % of lines and branches | 17 of 17; 28 of 30, 18 of 20; 99.8 % and 96.8 % | r18 |
| gatesim, equiv, RTL match | pass | 24 of 24, 6 of 6, 6 of 6 | r18 |
| frozen | unchanged but for the listed removals | 7 of 7: 14 cells added, 5 removed, 73 nets rerouted, no clock net rerouted | r18 |
| clk_core setup, slow | met at 8.333 ns | worst +0.064 ns; the changed registers +2.158 ns | r18 |
| hold | met | worst +0.082 ns (fast) | r18 |
| slew, capacitance, fanout; register clock slew | within Liberty and SDC limits; at most 150 ps at typical | 19 of 19 items; 19 of 19 items | r18 |
| core utilization | 53 % (bound 45 to 60 %) | 59.6 % routed | r18, own check |
| supply EM | below 35 % of the LEF DC limit | 25.75 % (VDD Metal1) | r18, own check |
| static IR drop | 1.6 % at the workload's power | 0.29 % (3.46 mV, VSS); VDD 0.28 % | r18 |
| own layout checks | trunks, `clk_sys` insertion, layers, TopMetal2, scan, reset | pass (insertion 2.659 ns at slow; 8 chains flushed) | r18 |
| routing, DRC, LVS | clean, no waiver | router 0 violations; antennas clean; DRC clean (3 of 3 items); LVS 25 of 25 | r18 |
| die, pads, macros | as release 1.0 | die 3,020 x 2,550 um, pads and macros unchanged (frozen) | r18 |
| merge latency | at most 6 core cycles | not run on the patched copies (release 1.0: 6) | `make latency`, 35b14c2 |

## What is open

Items that are not met stand in `signoff/pending`, a row each, and are
still run and printed. A row keyed by a sign-off check (`NAME:CHECK`) turns
that failure into SIGNOFF OPEN, and a row whose reason begins with `tool:`
records a fault of the `signoff` command itself and names the own check that
stands in. No `tool:` row is listed now. The two rows have keys of the
project's own, so neither is a sign-off check:

- `window_expiry`: in release 1.0 a time marker in the cycle right after a
  hit does not expire that hit's entry (the RTL against the specification's
  section Window and candidates), so its candidate closes one marker late.
  ECO 1 fixes it.
- `config_after_core_reset`: in releases 1.0 and 1.1, an update accepted
  after a core reset between the next `fill_sync` and that fill's marker is
  loaded by the core one fill early (DR-24, the RTL against the interface
  notes' section Configuration timing). ECO 2 fixes it.

Also open: the goal on rerouted nets was set after the first trial missed
it; mutant 103 survives with a written reason (the design review); the run
record lists the rest.

## Building, testing and sign-off

The test command, which CI runs on every landing, is

    make ci

It runs the model's own tests, the own checks on their failing and passing
inputs, the merge latency bench, `signoff run --only lock,design,bench,coverage,mutants`,
`signoff run --only lock,design,bench` on the patched copies of ECO 1 and
ECO 2, the flow through placement with timing repair, `signoff run --early`
on the placed database, and the floorplan check.

The RTL is in `rtl/` (one module per file), the bench `ths_tb` in `tb/`, the ECOs'
patches in `eco/`, the reference and Murphi models in `model/`, the flow
scripts and constraints in `flow/`, the own checks in `scripts/`, the sign-off
configuration and pending items in `signoff/`, the documents in `doc/` and the
run records in `runs/`.

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the bench with Verilator |
| `make model` | the Murphi models (outside CI); `model-eco1` on ECO 1's copy |
| `make synth floorplan place` | the flow stages, into `build/flow/` |
| `make function` | the sources' sign-off checks as CI runs them; `-eco1`, `-eco2` on the ECOs' copies |
| `make signoff` | every release from a clean checkout to GDS (hours, outside CI), each with its sign-off run recorded in `runs/signoff.csv`, its own checks and its supply reports in `runs/em_ir*/` |
| `make own-checks` | the own checks of release 1.0's layout; `-eco1`, `-eco2` for the ECOs |
| `make views` | the hand-off views of every release, each read back once |

The sign-off tool is the machine's `signoff` command. `make signoff` builds
release 1.0 from the RTL first, then each ECO on the routed database of the
release before it. The commands that rebuild one release alone are in the
releases document.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD with the flow scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit
in `$PDK_ROOT`. `pytest` comes from PyPI and rumur from Debian, both
installed by the scripts that use them.
