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

![Routed top, release run top-r4](runs/pictures/top-r4-routed.png)

The picture is the routed top of release run top-r4: the four partitions in
a row along the north edge, the spine below them with the pattern table at
its centre and the turn history at its east end.

**Release 1.1 is commit f840971, and it is not signed off.** It adds spare
cell islands for metal-only changes, decap cells in every free site, antenna
repair with a margin, a diode at each SRAM clock pin and antenna areas in
both abstract LEFs. In a clean clone of that commit, with an empty
`build/`, one uninterrupted `make signoff`, `make signoff-release`,
`make handoff` and `make handoff-readback` ran through (runs channel-r4 and
top-r4, 8 threads), `make signoff` ending with status 2 on the two failed
checks below. `signoff run --record` ends SIGNOFF PASS on the
partition and on the top, and both levels pass at the release bars. But two of the project's checks
fail at the top, so the release is not signed off: without driver credit
five gates read 200.3 to 202.9 against the kit's 200, and one repair buffer
stands 150.6 um from its spare island against the reach of 150 um. Both
stand in `signoff/pending`. `runs/release-1.1.rst` records the runs with
every figure before and after.

**Release 1.0 is commit 39e7845, and it is signed off** (runs channel-r3
and top-r3, `runs/release-1.0.rst`). It has no spares or decaps.

Commit 7f01668, after release 1.1, removes chains of rebuffers that the setup
repair strings along the top's worst path (setup +0.326 ns against
+0.009 ns in trial top-s2) and sets the top's island pitch to 180 um. It
has not been through a clean run.

**RTL freeze** was declared at commit 43274d6. The RTL has changed once
since, at commit b013148, for a failing bench run: a THRESHOLD write on
channels 2 and 3 took up to 143 cycles to act against the interface's 128
(`runs/mutants-top.rst`), and this turn's trip levels are now swept first
after the catch-up.

The figures below come from the release 1.1 run (channel-r4 and top-r4,
commit f840971), with release 1.0's after "was" where they moved. Each
figure names its run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at both levels | channel-r4, top-r4 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.149 ns (partition, was +0.179), +0.009 ns (top, was +0.123) | channel-r4, top-r4 |
| Hold, every corner and mode | met | +0.035 ns (partition, was +0.026), +0.019 ns (top, was +0.021); flat across the hierarchy +0.009 ns, across the partition boundary +0.067 ns (project check) | channel-r4, top-r4 |
| Maximum transition, data | 1.0 ns | met at both levels | channel-r4, top-r4 |
| Maximum transition, clock paths | 0.5 ns | 0.158 ns (partition) and 0.178 ns (top) worst (project check, every tree pin) | channel-r4, top-r4 |
| SRAM pin limits | within the macros' Liberty | met at both levels | channel-r4, top-r4 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | no departure at either level: 93 and 689 trunk nets, all of their 17,425 and 136,343 um on Metal4 and Metal5, closest gap to another shape 0.440 and 0.420 um (project check) | channel-r4, top-r4 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | top-r4 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | top-r4 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,858 logic cells synthesized, 19,556 placed and routed with 234 spares and 78 ties (was 19,227) | channel-r4 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,217 logic cells synthesized, 35,621 placed and routed with 396 spares and 132 ties (was 34,826) | top-r4 |
| Cell area | none set | 265,338 um2 (partition, was 259,742), 774,678 um2 (top, was 761,242), decaps not counted | channel-r4, top-r4 |
| Starting utilization, partition | 52% | 52.2% | channel-r4 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 2,010.96 um (1.46); partition 692.16 x 1,466.64 um | top-r4, channel-r4 |
| Channels between partitions | at most 40 um | 39.84 um | top-r4 |
| Static IR drop | 1.5% partition, 1.0% top | 0.13% (partition, was 0.15%), 0.09% (top, was 0.05%) | channel-r4, top-r4 |
| DRC, LVS, antennas | clean | clean at both levels in sign-off; without driver credit the partition meets 200, and five top gates read 200.3 to 202.9 (project check) | channel-r4, top-r4 |
| Spare cells | no cell over 150 um from an island, about 1% of the logic cells | partition 26 islands, worst 135.4 um, 1.25%; top 44 islands, worst 150.6 um, 1.18% | channel-r4, top-r4 |
| Decoupling | ten times the switched capacitance, or what the free sites hold | 752.7 pF, 4.70 times (partition); 1,083.7 pF, 3.87 times (top) | channel-r4, top-r4 |
| Coverage, lines and branches | 90% | 99.3% and 99.1% (partition), 99.4% and 98.3% (top bench) | channel-r4, top-r4 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 26 and 20 | channel-r4, top-r4 |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop but the spares; the shift simulation passes all chains at both levels | channel-r4, top-r4 |
| Power | none set | 27.7 mW a partition (was 27.6), 159.3 mW the top with its four partitions (was 158.6) | channel-r4, top-r4 |
| `make signoff` run time | none set | 184 min at 8 threads (was 140 min); detailed routing took twice as long with the decaps | r4 |

## What is closed and what is open

Closed (release 1.1 run, channel-r4 and top-r4):

- Both levels pass the sign-off command: `signoff run --record` ends
  SIGNOFF PASS on the partition and on the top, DRC, LVS and the command's
  antenna check included, and both pass at the release bars
  (`make signoff-release`).
- Spare islands at both levels, placed after global placement and held
  through repair, clock tree and routing: 26 islands and 234 spares in the
  partition (worst distance 135.4 um, 1.25% of the logic cells), 44 islands
  and 396 spares at the top (1.18%). Their inputs are tied low by tie cells
  of the island, their outputs are open, and the spare flops stand off the
  clock tree and the chains. The scan checks count them apart
  (`runs/release-1.1.rst`, pictures in `runs/pictures/`).
- Decaps fill every free site that takes one at both levels: 752.7 pF in
  the partition and 1,083.7 pF at the top, 4.70 and 3.87 times the
  switched capacitance, with DRC clean and static IR drop within each
  level's share.
- Antennas without driver credit meet the kit's 200 in the partition: the
  diode at each SRAM clock pin removed the bank clock gate of release 1.0
  (215.9). The project's check now holds 200, with no tolerance above it.
- Both abstract LEFs carry the gate and diffusion areas of their pins from
  the layout, so the sign-off command's antenna check of the top now judges
  the nets into the partitions.
- The release review's findings: the documents' figures were checked
  against their runs and three were corrected; flat timing's ro_data hold
  is traced to the output budget's anchor register; the top's cell growth
  and its worst setup path of top-r3 are broken down in
  `runs/top-r3-review.rst`.
- The other project checks pass in the release run: the trunk report at
  both levels with no departure, clock-path slew at every tree pin, flat
  timing across the hierarchy in both modes at both corners, TopMetal2
  spacing, the targets, the top's pin orders, the decap ratios, the spare
  share, ties and clocks at both levels and the partition's spare reach,
  the partition's antennas without driver credit, the scan shift through
  all 21 chains and the four-state reset simulation.
- Carried from release 1.0 and run again in top-r4: the clock-trunk rule
  with no departure, the ECO stage inside `make signoff`, the mutant draws,
  the interface cases and the hand-off with its read-back.

Open:

- Without driver credit five gates of the top read 200.3 to 202.9 against
  the kit's 200: two hold cells on west-edge sample inputs, a register
  read multiplexer, a scan flop and a hold cell inside a partition behind
  its `smp_data[84]` pin. The flow's repair judges with driver credit and
  reaches only the two sample-input gates, and those only before the last
  route (`runs/release-1.1.rst`).
- At the top one repair buffer stands 150.6 um from the centre of its
  island, 0.6 um over the reach. Commit 7f01668 sets the
  top's island pitch to 180 um, which reads 123.6 um from the same global
  placement, without a full run yet.
- The top's setup fell from +0.123 to +0.009 ns, on a path where the setup
  repair strung 28 rebuffers over a 697 um detour. Commit 7f01668 takes such
  chains out and repairs again; trial top-s2 read
  +0.326 ns in sign-off's timing, without a full run yet.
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
