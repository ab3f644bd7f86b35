# Monsaraz-THS

Monsaraz-THS is the hit sorter of one straw-tracker station. Eight framed
4-bit links deliver hits, which the chip sorts by fill time at one hit per
120 MHz core cycle, groups into candidate tracks in a sliding window, and tags
with the calorimeter cluster that matches each closed candidate in time. The
records leave on a 12-bit valid/ready port. It is a full chip in IHP SG13G2
(kit `ihp-sg13g2`): 93 pads, ten SRAM macros and about 46,600 standard cells
before scan and the back end, implemented flat as one level, `ths_chip`.

## Current release

The picture and the table below are of the latest release, 1.3. It is the
RTL with the patches of ECO 1, ECO 2 and ECO 3, laid out anew with a denser
power grid (TopMetal1 straps every 50 um per rail), because the supply EM
check at the peak workload's full-rate frames needs it. Every release, with
its full figures and how to rebuild it, is in
[doc/releases.rst](doc/releases.rst), and every run in
[runs/runs.rst](runs/runs.rst).

![Release 1.3, routed](runs/eco3_chip.png)

| target | specification | measured | run |
| --- | --- | --- | --- |
| release 1.3 | ECO 3 on the RTL of release 1.2, laid out anew with the denser grid; fixes DR-25 to DR-28 | design and flow at f77d023; `make signoff` gave SIGNOFF PASS on `ths_chip_eco3` (29 passed) | r23 (r21 before it), [runs/eco3.rst](runs/eco3.rst) |
| record path at a full record FIFO | never holds up the sort (specification, Rates) | `record_overload`: 16,000 one-hit candidates at 25 Mhit/s, no overflow drop, 12,800 records dropped and counted (591 hits lost on release 1.2) | r23, bench `limits` run |
| sys reset while a fill marker waits | the matcher goes on, one configuration per fill (interface notes, Resets) | `matcher_after_sys_reset` passes (5 lines fail on release 1.2) | r23, bench `reset_sys` run |
| `snapshot_done` in soft reset | reads 0 (interface notes, Where requests meet) | `snapshot_in_reset` passes (fails on release 1.2) | r23, bench `reset_sys` run |
| throughput | 1.0 sorted hit per core cycle | 1.0000 | r23 |
| merge latency | at most 6 core cycles | 6 on release 1.3's sources | r23 (`make latency`) |
| bench, mutants, coverage | all pass; 85 % of 30, 70 % of 20 in control; 90 % of lines and branches | 17 of 17; 28 of 30, 18 of 20; 99.8 % and 96.9 % | r23 |
| gatesim, equiv, RTL match | pass | 24 of 24, 6 of 6, 6 of 6 | r23 |
| clk_core setup, slow | met at 8.333 ns | worst +0.061 ns | r23 |
| hold | met | worst +0.097 (shift), +0.100 (func) ns (fast) | r23 |
| slew, capacitance, fanout; register clock slew | within Liberty and SDC limits; at most 150 ps at typical | 19 of 19 items; 19 of 19 items (worst 135 ps) | r23 |
| core utilization | 53 % (bound 45 to 60 %) | 53.1 % placed, 59.7 % routed | r23, own check |
| power at the peak workload | the `fill_start` run's full-rate frames, 30.763 to 61.444 us | 46.79 mW at typical | r23 |
| supply EM | every segment and via below 70 % of the derated limit (35 % of the LEF value) at peak current | 55.9 % of the derated limit, 27.93 % of the LEF value (VSS Metal1); VDD 50.7 %; reports in `runs/em_ir_eco3/` | r23, own check |
| static IR drop | 1.6 % at the workload's power (2 % at 1.25 times) | 0.32 % (3.87 mV, VDD), VSS 0.30 %; 0.40 % at 1.25 times | r23 |
| own layout checks | trunks, `clk_sys` insertion, layers, TopMetal2, scan, reset | pass (insertion 3.094 ns at slow; 8 chains flushed) | r23 |
| routing, DRC, LVS | clean, no waiver | router 0 violations; antennas clean; DRC clean (3 of 3 items); LVS 25 of 25 | r23 |
| die, pads, macros | 3,020 x 2,550 um, 93 pads, 10 macros | as planned (floorplan check in CI) | r23 |

## What is open

Items that are not met stand in `signoff/pending`, a row each, and are
still run and printed. A row keyed by a sign-off check (`NAME:CHECK`) turns
that failure into SIGNOFF OPEN, and a row whose reason begins with `tool:`
records a fault of the `signoff` command itself and names the own check that
stands in. No `tool:` row is listed now, and every row has a key of the
project's own and concerns earlier releases only:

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

Also open, with reasons in the design review (ECO 3 and release 1.3): a
marker queued before a sys reset that ends by `cal_timeout` still applies
its stale apply flag, as in earlier releases; `snapshot_done` can read 1 for
a few `clk_ring` edges after a trigger in reset, inside the required 8-cycle
wait; mutant 103 survives with a written reason. Run r23 continued r21 from
its routed database of the third ECO pass, after r21's sign-off had failed on
slew, so no single uninterrupted `make signoff` of release 1.3 has been run
(runs/eco3.rst).

## Building, testing and sign-off

The test command, which CI runs on every landing, is

    make ci

It runs the model's own tests, the own checks on their failing and passing
inputs, the merge latency bench and `signoff run --only lock,design,bench,coverage,mutants`
on release 1.3's sources (the RTL with every ECO's patches, written to
`build/eco3/` by `eco/apply.sh --eco3`), the flow through placement with
timing repair, `signoff run --early` on the placed database, and the
floorplan check.

The RTL is in `rtl/` (one module per file, frozen as release 1.0), the bench
`ths_tb` in `tb/`, the ECOs' patches in `eco/`, the reference and Murphi
models in `model/`, the flow scripts and constraints in `flow/`, the own
checks in `scripts/`, the sign-off configurations and pending items in
`signoff/`, the documents in `doc/` and the run records in `runs/`.

| target | what it does |
| --- | --- |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make sources` | writes release 1.3's sources to `build/eco3/` |
| `make bench` | builds and runs the bench on them with Verilator |
| `make model` | the Murphi models (outside CI); `model-eco1` on ECO 1's copy |
| `make synth floorplan place` | the flow stages, into `build/flow/` |
| `make function` | the sources' sign-off checks as CI runs them |
| `make signoff` | release 1.3 from a clean checkout to GDS (hours, outside CI), its sign-off run recorded in `runs/signoff.csv`, its own checks, its supply reports in `runs/em_ir_eco3/`, the merge latency and the layout pictures |
| `make own-checks` | the own checks of release 1.3's layout |
| `make views` | the hand-off views of release 1.3, each read back once |

The sign-off tool is the machine's `signoff` command, with
`signoff/ths_chip_eco3.toml` for release 1.3. Releases 1.0 to 1.2 build and
sign off with `make signoff` at commit ef1c266 (release 1.0 from the RTL,
then ECO 1 and ECO 2 on the routed database of the release before each).
Their ECO stages (`flow/eco1`, `flow/eco2`), targets and configurations
(`signoff/ths_chip.toml`, `ths_chip_eco1.toml`, `ths_chip_eco2.toml`) stay in
the tree, outside the build and CI.

## Tools

The project needs the machine's `signoff` command (the sign-off; only its
SIGNOFF PASS counts), OpenROAD with the flow scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit
in `$PDK_ROOT`. `pytest` comes from PyPI and rumur from Debian, both
installed by the scripts that use them.
