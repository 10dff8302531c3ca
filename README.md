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

![Routed top, release run top-r5](runs/pictures/top-r5-routed.png)

The picture is the routed top of release run top-r5: the four partitions in
a row along the north edge, the spine below them with the pattern table at
its centre and the turn history at its east end.

**Release 1.3 is not made yet.** Main carries its flow: every clock leaf
held within 360 um at both levels, the clock trunks' antennas checked on
their own wires before they are held, hand-off manifests that name their
commit plainly, and a digest of each routed database. Its first clean run,
of commit a5c1a0e (runs channel-r6 and top-r6), stopped in the top's ECO
stage, whose filler overlapped the decaps after a hold repair; commit
0c10f48 places that filler in a session of its own. Trial top-s6 took the
run's routed databases on through the fixed ECO stage and the checks: the
sign-off command passes both levels (not recorded, no release bars), every
project check passes, and the top's worst clock-pin slew at the typical
corner is 55.3 ps (134.4 ps in release 1.2). `runs/release-1.3.rst` records
both. The clean run of main that makes release 1.3 is the next step.

**Release 1.2 is commit 5a0b555, and it is signed off.** It keeps release
1.1's spare cell islands, decap cells in every free site, antenna diodes
and abstract antenna areas, takes the setup repair's chains of rebuffers
out after global routing, puts the top's spare islands on a 180 um pitch,
and brings every gate of both levels to the kit's antenna ratio of 200
without driver credit, by diodes that the ECO stage places from the
router's check of the routed wires and an antenna budget view of the
partition for the top's flow. In a clean clone of that commit, with an
empty `build/`, one uninterrupted `make signoff`, `make signoff-release`,
`make handoff` and `make handoff-readback` ran through (runs channel-r5 and
top-r5, 8 threads). `signoff run --record` ends SIGNOFF PASS on the
partition and on the top, both levels pass at the release bars, and all 28
project checks pass. `runs/release-1.2.rst` records the runs with every
figure before and after.

**Release 1.1 is commit f840971, and it is not signed off**: five top gates
read 200.3 to 202.9 without driver credit, and one repair buffer stood
150.6 um from its spare island (runs channel-r4 and top-r4,
`runs/release-1.1.rst`). **Release 1.0 is commit 39e7845, and it is signed
off** (runs channel-r3 and top-r3, `runs/release-1.0.rst`); it has no spares
or decaps. Both stay buildable from their commits.

**RTL freeze** was declared at commit 43274d6. The RTL has changed once
since, at commit b013148, for a failing bench run: a THRESHOLD write on
channels 2 and 3 took up to 143 cycles to act against the interface's 128
(`runs/mutants-top.rst`), and this turn's trip levels are now swept first
after the catch-up.

The figures below come from the release 1.2 run (channel-r5 and top-r5,
commit 5a0b555), with release 1.1's after "was" where they moved. Each
figure names its run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at both levels | channel-r5, top-r5 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.145 ns (partition, was +0.149), +0.215 ns (top, was +0.009) | channel-r5, top-r5 |
| Hold, every corner and mode | met | +0.035 ns (partition), +0.011 ns (top, was +0.019); flat across the hierarchy +0.011 ns, across the partition boundary +0.061 ns (project check) | channel-r5, top-r5 |
| Maximum transition, data | 1.0 ns | met at both levels | channel-r5, top-r5 |
| Maximum transition, clock paths | 0.5 ns | 0.157 ns (partition) and 0.208 ns (top) worst (project check, every tree pin); clock pins at the typical corner 29.8 and 134.4 ps against sign-off's 150 ps; 55.3 ps at the top with the leaves split (trial, not a release) | channel-r5, top-r5, top-s6 |
| SRAM pin limits | within the macros' Liberty | met at both levels | channel-r5, top-r5 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | no departure at either level: 93 and 737 trunk nets, all of their 17,425 and 150,969 um on Metal4 and Metal5, closest gap to another shape 0.440 and 0.420 um (project check) | channel-r5, top-r5 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | top-r5 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | top-r5 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,858 logic cells synthesized, 19,574 placed and routed with 234 spares and 78 ties (was 19,556) | channel-r5 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,217 logic cells synthesized, 35,474 placed and routed with 423 spares and 141 ties (was 35,621) | top-r5 |
| Cell area | none set | 265,545 um2 (partition, was 265,338), 776,023 um2 (top, was 774,678), decaps not counted | channel-r5, top-r5 |
| Starting utilization, partition | 52% | 52.2% | channel-r5 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 2,010.96 um (1.46); partition 692.16 x 1,466.64 um | top-r5, channel-r5 |
| Channels between partitions | at most 40 um | 39.84 um | top-r5 |
| Static IR drop | 1.5% partition, 1.0% top | 0.13% (partition), 0.08% (top, was 0.09%) | channel-r5, top-r5 |
| DRC, LVS, antennas | clean | clean at both levels in sign-off, and no gate above the kit's 200 without driver credit at either level (project check; was five top gates at 200.3 to 202.9) | channel-r5, top-r5 |
| Spare cells | no cell over 150 um from an island, about 1% of the logic cells | partition 26 islands, worst 135.4 um, 1.25%; top 47 islands, worst 126.8 um (was 150.6), 1.27% | channel-r5, top-r5 |
| Decoupling | ten times the switched capacitance, or what the free sites hold | 752.2 pF, 4.69 times (partition); 1,077.1 pF, 3.79 times (top) | channel-r5, top-r5 |
| Coverage, lines and branches | 90% | 99.3% and 99.1% (partition), 99.4% and 98.3% (top bench) | channel-r5, top-r5 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 26 and 20 | channel-r5, top-r5 |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop but the spares; the shift simulation passes all chains at both levels | channel-r5, top-r5 |
| Power | none set | 27.7 mW a partition, 160.0 mW the top with its four partitions (was 159.3) | channel-r5, top-r5 |
| `make signoff` run time | none set | 205 min at 8 threads, with two trial runs sharing the cores (was 184 min) | r5 |

## What is closed and what is open

Closed (release 1.2 run, channel-r5 and top-r5):

- Both levels pass the sign-off command: `signoff run --record` ends
  SIGNOFF PASS on the partition and on the top, DRC, LVS and the command's
  antenna check included, and both pass at the release bars
  (`make signoff-release`). All 28 steps of the project's checks pass.
- Spare islands at both levels, placed after global placement and held
  through repair, clock tree and routing: 26 islands and 234 spares in the
  partition (worst distance 135.4 um, 1.25% of the logic cells), 47 islands
  and 423 spares at the top (worst 126.8 um, 1.27%). Their inputs are tied
  low by tie cells of the island, their outputs are open, and the spare
  flops stand off the clock tree and the chains. The scan checks count them
  apart (`runs/release-1.2.rst`, pictures in `runs/pictures/`).
- Decaps fill every free site that takes one at both levels: 752.2 pF in
  the partition and 1,077.1 pF at the top, 4.69 and 3.79 times the
  switched capacitance, with DRC clean and static IR drop within each
  level's share.
- Antennas without driver credit meet the kit's 200 at both levels, and
  the project's check holds 200 with no tolerance above it. The ECO stage
  puts a diode beside every gate that the router's check of the routed
  wires reads above 90% of its ratio (3 in the partition, 26 at the top),
  and the top's flow reads an antenna budget view of the partition's
  inputs.
- Both abstract LEFs carry the gate and diffusion areas of their pins from
  the layout, so the sign-off command's antenna check of the top judges the
  nets into the partitions.
- The release review's findings of release 1.1 are answered in
  `runs/release-1.1.rst` and `runs/top-r3-review.rst`; the top's setup,
  which fell to +0.009 ns on a chain of 28 rebuffers, is +0.215 ns with the
  chains taken out (`runs/release-1.2.rst`).
- The other project checks pass in the release run: the trunk report at
  both levels with no departure, clock-path slew at every tree pin, flat
  timing across the hierarchy in both modes at both corners, TopMetal2
  spacing, the targets, the top's pin orders, the decap ratios, the scan
  shift through all 21 chains and the four-state reset simulation.
- Carried from release 1.0 and run again in top-r5: the ECO stage inside
  `make signoff`, the mutant draws, the interface cases and the hand-off
  with its read-back.

Closed after release 1.2, in the flow of main and not yet in a release
(channel-r6 and trial top-s6, `runs/release-1.3.rst`):

- The flow holds every clock leaf within 360 um, which the tree builder
  cannot do itself, and the project's checks hold 400 um on the final
  layout. The top's worst clock-pin slew at the typical corner is 55.3 ps,
  94.7 ps under sign-off's 150 ps (top-s6); the partition's is 29.8 ps
  (channel-r6).
- The clock trunks' antennas are read on their own wires before they are
  held, and a gate above 90% of its ratio gets a diode there (none did:
  worst 25.8% in the partition, 48.0% at the top).
- The hand-off manifest names its commit plainly and lists modified files
  by path; `make route-digest` writes digests of the routed databases.
- The ECO stage's filler no longer overlaps the decaps after a repair.

Open:

- Release 1.3: the clean run of main, through `make signoff`, `make
  signoff-release`, `make handoff`, `make handoff-readback` and `make
  route-digest`.
- Release 1.4, the software test trip as a metal-only change on release
  1.3's routed top: the interface, the plan, its review (findings T1 to
  T7) and the RTL and bench patches are in `doc/` and `eco/test_trip/`, and
  the four bench cases pass on the patched RTL and fail without it. The
  ECO script, its sign-off configuration and the make targets that apply
  the patches are not written or run yet.
- The base bench does not check the edge at which a `REARM` write acts,
  which the interface now gives; only the test-trip cases check it.
- Ten times the switched capacitance in decaps does not fit in either
  level's free sites; the die-area goal leaves no room to grow.
- The STATUS sweep cannot tell a set that wins at the coincident cycle from
  a clear that wins, since the write's core cycle is not defined at the
  pins (`runs/mutants-top.rst`).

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
| `make spare-pictures` | Pictures of both routed levels with the spare islands marked |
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
