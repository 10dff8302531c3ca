# Coaldale-BLM

Coaldale-BLM is the bunch-by-bunch beam-loss processor of a four-channel
diamond-detector readout ASIC in IHP SG13G2 at 120 MHz. Each channel
restores the baseline of its 960 MSa/s sample stream, integrates every
25 ns bunch slot, removes the detector tail and accumulates per-bunch sums
over up to 4,096 turns in SRAM. The top level counts slots, holds the bunch
pattern, keeps per-turn sums, compares six running-sum windows per channel
with thresholds, drives the beam permits and streams the sums to the link
framer. It is built as one hardened partition, `blm_channel`, placed four
times under `blm_top`, and closes at a long-life grade (aging derate,
transition limits, clock-trunk rule).

![Routed top, release run top-r3](runs/pictures/top-r3-routed.png)

The picture is the routed top of the release run: the four partitions in a
row along the north edge, the spine below them with the pattern table at its
centre and the turn history at its east end.

**Release 1.0 is commit 39e7845, and it is signed off.** In a clean clone of
that commit, with an empty `build/`, one uninterrupted `make signoff`,
`make signoff-release`, `make handoff` and `make handoff-readback` ran
through (runs channel-r3 and top-r3, 8 threads). `signoff run --record`
ends SIGNOFF PASS on the partition and on the top, both levels pass at the
release bars, and every project check passes, the clock-trunk report with
no departure at either level among them. A second clean run of the flow at
commit 0a840a1 (channel-r2, top-r2) went through in one go as well and gave
the same layouts, DEF and netlists byte for byte. `runs/release-1.0.rst`
records the runs.

**RTL freeze** was declared at commit 43274d6. The RTL has changed once
since, at commit b013148, for a failing bench run: a THRESHOLD write on
channels 2 and 3 took up to 143 cycles to act against the interface's 128
(`runs/mutants-top.rst`), and this turn's trip levels are now swept first
after the catch-up.

The figures below come from the release run (channel-r3 and top-r3, commit
39e7845). Each figure names its run. The commits after the release add the
run records, the documents and the hand-off's default run names, and change
no design, constraint or flow step.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at both levels | channel-r3, top-r3 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.179 ns (partition), +0.123 ns (top) | channel-r3, top-r3 |
| Hold, every corner and mode | met | +0.026 ns (partition), +0.021 ns (top); flat across the hierarchy +0.012 ns, across the partition boundary +0.074 ns (project check) | channel-r3, top-r3 |
| Maximum transition, data | 1.0 ns | met at both levels; the worst data pin at the top reads 0.520 ns, and no pin comes within 5% of either limit | channel-r3, top-r3 |
| Maximum transition, clock paths | 0.5 ns | 0.162 ns (partition) and 0.210 ns (top) worst (project check, every tree pin) | channel-r3, top-r3 |
| SRAM pin limits | within the macros' Liberty | met at both levels | channel-r3, top-r3 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | no departure at either level: 93 and 663 trunk nets, all of their 17,446 and 134,347 um on Metal4 and Metal5, no wire below Metal4, closest gap to another shape 0.435 and 0.420 um (project check) | channel-r3, top-r3 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | top-r3 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | top-r3 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,858 logic cells synthesized, 19,227 placed and routed | channel-r3 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,217 logic cells synthesized, 34,826 placed and routed with clock tree and repairs | top-r3 |
| Starting utilization, partition | 52% | 52.2% | channel-r3 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 2,010.96 um (1.46); partition 692.16 x 1,466.64 um | top-r3, channel-r3 |
| Channels between partitions | at most 40 um | 39.84 um | top-r3 |
| Static IR drop | 1.5% partition, 1.0% top | 0.15% (partition), 0.05% (top) | channel-r3, top-r3 |
| DRC, LVS, antennas | clean | clean at both levels; without driver credit, no gate above the tolerance of 220 (worst 215.9, project check) | channel-r3, top-r3 |
| Coverage, lines and branches | 90% | 99.3% and 99.1% (partition), 99.4% and 98.3% (top bench) | channel-r3, top-r3 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 26 and 20 | channel-r3, top-r3 |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop; the shift simulation passes all chains at both levels | channel-r3, top-r3 |
| Power | none set | 27.6 mW a partition, 158.6 mW the top with its four partitions | channel-r3, top-r3 |

## What is closed and what is open

Closed (release run channel-r3 and top-r3):

- Both levels sign off: `signoff run --record` ends SIGNOFF PASS on the
  partition and on the top, DRC, LVS and antennas included, and both pass
  at the release bars (`make signoff-release`).
- `make signoff` runs in one go from a clean checkout, in 128 to 140
  minutes at 8 threads, and repeats exactly: runs r2 and r3 gave the same
  layouts.
- The project's checks pass: the trunk report at both levels with no
  departure, clock-path slew at every tree pin in both modes and corners,
  antennas without driver credit, flat timing across the hierarchy in both
  modes at both corners, TopMetal2 spacing, the targets, the top's pin
  orders against `doc/pins/`, the scan shift through all 21 chains and the
  four-state reset simulation.
- Clock trunks are routed alone on Metal4 and Metal5 ahead of every other
  net and held while the rest is routed (`runs/trunks-first.rst`).
- The top's slew miss of run top-p6 is cured at its cause, the flow's
  estimate of Metal5 (`runs/top-p6-slew.rst`).
- The ECO stage is part of `make signoff` at both levels and signs its
  output. In the release run both levels passed sign-off's extraction and
  were written unchanged. It repaired a hold miss at the top in top-r1, and a
  forced repair of the partition signs off with no trunk departure
  (`runs/eco-stage.rst`).
- The top's mutant draw, 26 of 30 and 20 of 20, after a fix of the trip
  level sweep that a bench run found (`runs/mutants-top.rst`).
- The clock insertion delays and the cross-clock hold slack in the
  integration notes are measured on top-r3 (0.077 ns from `clk_axi` to
  `clk_core` and 0.235 ns back, at the fast corner).
- Every interface case where requests meet has a bench run, the STATUS
  clear against a timing error and the HISTORY read across a turn end
  included.
- The hand-off views by `make handoff`, read back by
  `make handoff-readback`, the pin orders and the integration notes.

Open:

- The STATUS sweep cannot tell a set that wins at the coincident cycle from
  a clear that wins, since the write's core cycle is not defined at the
  pins (`runs/mutants-top.rst`).
- Without credit for drivers, one SRAM clock gate in each partition reads
  215.9 and four gates of the top 200.5 to 203.6 (three of them on sample
  inputs), above the kit's 200 and within the tolerance of 220
  (`runs/antenna-strict.rst`). The kit's deck and the sign-off command pass
  them.

## Using it

The project needs the installed `signoff` command (the project's sign-off
tool, which judges every check of both levels), OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model checks, lock, bench with coverage and mutants, the four-state reset simulation, partition placement with its floorplan check, early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, each through the ECO stage, then `signoff run --record` on each and the project's own checks (`scripts/signoff_checks.sh`) |
| `make signoff-release` | `signoff run --release` on each level's signed views, under which nothing may stay open |
| `make handoff` | The hand-off folder of each level in `build/handoff/` with its manifest; `make handoff-readback` loads the views alone and compares their timing with sign-off's |
| `make handoff-pins`, `make handoff-pins-check` | Write the top's pin orders into `doc/pins/`, or compare the routed pins with them |
| `make channel-final`, `make top-final` | A level through clock tree, routing, fill, its final report and GDS |
| `make channel-eco`, `make top-eco` | The ECO stage: repairs what sign-off's extraction fails on the routed database, or writes it unchanged, as the variant `eco` that sign-off signs |
| `make channel-abstract`, `make top-abstract` | A level's LEF and Liberty from its `eco` variant, one corner a session |
| `make channel-stage-report REPORT_STAGE=4_cts`, `make top-stage-report ...` | Timing and size of one stage's database |
| `make xcheck` | Four-state reset simulation of the RTL in Icarus |
| `make scan-flush` | Scan shift simulation through every chain of both routed netlists |
| `make channel-floorplan-check` | The project's floorplan, pin, macro and scan check of the placed partition |
| `make bench` | The top-level bench on the RTL |
| `make model-cases` | Regenerates the workload case from the reference model |
| `make longlife` | Regenerates the long-life constraint file and trunk rule from the kit |

Build output goes to `build/`, which may be a link to a larger disk. The
signed views of each level are in `build/LEVEL/results/ihp-sg13g2/LEVEL/eco/`,
and `make handoff` gathers them with the constraints, the trunk report and
the pin orders. The integration notes say how to use them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | The self-checking top-level bench and the four-state reset bench |
| `model/` | The bit-accurate reference model and its unit checks |
| `tests/cases/` | Cases generated by the model for the bench |
| `constraints/` | SDC by level and mode, built from files by clock and interface, and the generated long-life grade |
| `flow/` | ORFS configuration and Tcl hooks of both levels, and the clock, trunk, scan, repair and ECO hooks they share |
| `scripts/` | Generators, the hand-off scripts and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and the pin orders |
| `runs/` | The run table, run records, sign-off figures and layout pictures |
