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

![Routed top, run top-r9](runs/pictures/top-r9-routed.png)

The picture is the routed top of run top-r9: the four partitions in a row
along the north edge, the spine below them with the pattern table at its
centre and the turn history at its east end.

**The decap layout, runs channel-r9 and top-r9, is signed off.** It is
the repair layout of commit 6d9541c (runs channel-r8 and top-r8) with the
ECO stage of commit 57d7861 run again on its routed databases, which puts
a decap in every run of free sites that takes one at both levels. The
repair layout mends faults found in release 1.2: history entries lost
when a realignment meets a turn's end, a turn sum written as zero when a
timing error follows the turn's end, the valid flags and the trailer of a
read-out cut by a realignment, a window register written at another
address or a write done without its handshake at an AXI reset, the clock
feeds of the partitions, which were routed as leaves outside the trunk
rule, `STATUS`, which read the permit registers that the raw reset
clears, and `STATUS` bits 15:12, which showed a re-enabled channel's
baseline as valid for a few cycles after the enable. Each design fault
has a bench case that failed before its mend.
`signoff run --record` ends SIGNOFF PASS on the partition and on the top,
and all 30 project checks pass in the run. The partition's decaps hold
6.24 times its switched capacitance and the top's 3.83, and no run of free
or filler sites that takes a decap is left at either level.
In a clone of 57d7861 holding channel-r8's and top-r8's databases, the
ECO stage and the abstract of each level ran at 8 threads (channel 13
min, top 43 min), and `scripts/signoff_checks.sh` then ran with
`SIGNOFF_RECORD=1` at commit cddcf19, which adds only the new part of the
decap check (96 min). The partition's abstracts came out byte for byte
those of channel-r8, from which the top's earlier stages were built.
`make signoff` at 57d7861 from an empty `build/` also places the decaps
before detailed routing; it has not been run.
`runs/release-1.3.rst` records the faults, their cases and the runs.

The repair layout itself (channel-r8 and top-r8) and the first repair
layout (channel-r7 and top-r7, commit 885b4f7) are replaced by this one:
the first lacks the restart mend, and the repair layout's partition
failed the project's decap check at a ratio of 4.44. Their figures stay in
`runs/release-1.3.rst`.

**Release 1.3 is not made yet.** It is to be this layout, through the
release bars, the hand-off with its read-back and the route digest, in one
uninterrupted run of a clean clone. Main also carries the flow changes made
for it after release 1.2: every clock leaf held within 360 um, the clock
trunks' antennas checked on their own wires before they are held, hand-off
manifests that name their commit plainly, and a digest of each routed
database. Its first clean run (channel-r6, top-r6, commit a5c1a0e) stopped
in the top's ECO stage; commit 0c10f48 fixed the cause.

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

**RTL freeze** was declared at commit 43274d6. The RTL has changed since
for failing cases only: at commit b013148 a THRESHOLD write on channels 2
and 3 took up to 143 cycles to act against the interface's 128
(`runs/mutants-top.rst`), and at commits c07c9d8, 7e69b71, 6253a58,
e1baa38 and 6d9541c for the faults that the repair layout mends.

The figures below come from the decap layout (channel-r9 and top-r9) or,
where its ECO stage left them as they were, from the repair layout
(channel-r8 and top-r8, commit 6d9541c), with the first repair layout's
(channel-r7 and top-r7) or the repair layout's after "was" where they
moved. Each figure names its run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at both levels | channel-r8, top-r8 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.161 ns (partition, was +0.145), +0.117 ns (top, was +0.357) | channel-r8, top-r8 |
| Hold, every corner and mode | met | +0.029 ns (partition, was +0.035), +0.020 ns (top, was +0.014); flat across the hierarchy +0.022 ns, across the partition boundary +0.050 ns (project check) | channel-r8, top-r8 |
| Maximum transition, data | 1.0 ns | met at both levels | channel-r8, top-r8 |
| Maximum transition, clock paths | 0.5 ns | 0.190 ns (partition) and 0.201 ns (top) worst (project check, every tree pin); clock pins at the typical corner 30.0 and 54.4 ps against sign-off's 150 ps (was 29.8 and 56.1 ps) | channel-r8, top-r8 |
| SRAM pin limits | within the macros' Liberty | met at both levels | channel-r8, top-r8 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | no departure at either level: 87 and 658 trunk nets, the top's with the four nets that feed the partitions' clock pins, all of their 17,912 and 149,546 um on Metal4 and Metal5, closest gap to another shape 0.440 and 0.420 um (project check) | channel-r8, top-r8 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | top-r8 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | top-r8 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,728 logic cells synthesized (was 15,858), 19,450 placed and routed with 225 spares and 75 ties | channel-r8 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,347 cells in sign-off's count, buffers and ties aside; 36,088 cells other than filler and decaps (was 35,609), with 423 spares and 141 ties | top-r8 |
| Cell area | none set | 264,730 um2 (partition, was 265,545), 786,756 um2 (top, was 775,660), decaps not counted | channel-r8, top-r8 |
| Starting utilization, partition | 52% | 52.0% | channel-r8 |
| Outline | about 3:2, partitions in a row | 2,926.56 x 2,007.18 um (1.46); partition 691.68 x 1,462.86 um (was 2,928.48 x 2,014.74 and 692.16 x 1,466.64 um) | top-r8, channel-r8 |
| Channels between partitions | at most 40 um | 39.84 um | top-r8 |
| Static IR drop | 1.5% partition, 1.0% top | 0.12% (partition), 0.08% (top) | channel-r8, top-r8 |
| DRC, LVS, antennas | clean | clean at both levels in sign-off, and no gate above the kit's 200 without driver credit at either level (project check) | channel-r8, top-r8 |
| Spare cells | no cell over 150 um from an island, about 1% of the logic cells | partition 25 islands, worst 124.2 um, 1.21% (was 26, 135.4 um, 1.25%); top 47 islands, worst 124.1 um (was 125.3), 1.25% | channel-r8, top-r8 |
| Decoupling | ten times the switched capacitance, or what the free sites hold | 1,004.1 pF, 6.24 times (partition, was 714.7 pF and 4.44); 1,101.4 pF, 3.83 times (top, was 1,095.7 pF and 3.81); no run of free or filler sites that takes a decap at either level (project check) | channel-r9, top-r9 |
| Coverage, lines and branches | 90% | 99.3% and 99.1% (partition), 99.4% and 98.4% (top bench) | channel-r8, top-r8 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 26 and 19 | channel-r8, top-r8 |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop but the spares; the shift simulation passes all chains at both levels | channel-r8, top-r8 |
| Power | none set | 27.8 mW a partition (27.84, was 27.83), 161.0 mW the top with its four partitions (161.03, was 161.00) | channel-r9, top-r9 |
| `make signoff` run time | none set | 186 min at 8 threads for the layout stages of both levels in one make run of a clean clone (partition to its abstract 43 min, top to its abstract 143 min), then 74 min for both sign-offs and the project checks; not one `make signoff`. The decap layout's ECO stages and abstracts on those databases 56 min, its checks 96 min | r8, r9 |

## What is closed and what is open

Closed in the decap layout (channel-r9 and top-r9, the repair layout of
commit 6d9541c with the ECO stage of 57d7861, `runs/release-1.3.rst`):

- Both levels pass the sign-off command: `signoff run --record` ends
  SIGNOFF PASS on the partition and on the top, DRC, LVS, crossings,
  equivalence, gate-level simulation and the command's antenna check
  included. All 30 of the project's checks pass, the pin orders against
  tables written anew from the repair layout (`doc/pins/`, the east pins
  1.92 um and the south pins 0.96 um west of top-r7's), which the ECO
  stage leaves as they are.
- Every run of free sites that takes a decap holds one, at both levels:
  the flow fills the runs that `insert_decap` leaves at the rows' ends and
  in empty rows, before detailed routing, after the antenna diodes and in
  the ECO stage's fill (`flow/common/decaps.tcl`). The partition's
  decaps hold 6.24 times its switched capacitance (1,004.1 pF), the top's
  3.83 times (1,101.4 pF), and the decap check now also fails on any run
  of free or filler sites that takes a decap; it finds none at either
  level.
- The faults mended, each with the bench case that failed before its mend:
  history entries of a turn that ends at or just before a realignment
  (`realign_at_turn_end`), the turn sum at a timing error just after the
  turn's end (`error_after_turn_end`), the valid flags and trailer of a
  read-out cut by a realignment from its header to its window's end
  (`realign_at_window_end_3_turns`, `_4_turns`,
  `realign_at_window_header`, `realign_after_window_header`), a window
  register written at another address at an AXI reset
  (`axi_reset_in_window_write`), a write done without its handshake at an
  AXI reset (`unaccepted_write_data_cleared`, `_data_held`), `STATUS`
  reading the permit registers that the raw reset clears
  (`status_at_core_reset`), and `STATUS` showing a re-enabled channel's
  baseline as valid for a few cycles after the enable
  (`status_baseline_after_enable`, on channels 1, 3 and 2). The reference
  model follows the interface in the same cases.
- The nets that feed the partitions' clock pins are trunk nets: a
  partition's clock pin counts as a tree stage at the top, so the four
  feeds are routed on Metal4 and Metal5 under the trunk rule, held, checked
  for antennas and listed in the top's trunk report (299.4, 13.7, 14.2 and
  272.2 um, no departure).
- The reset waivers of the top's sign-off configuration say what the RTL
  does, and the permit waiver's "only the pins read them" holds.
- The flow changes made after release 1.2 are in this layout: every clock
  leaf within 360 um (longest 352.7 um at the top, clock-pin slew 54.4 ps
  at the typical corner), the trunks' antennas read on their own wires
  before they are held (worst 31.9% of the ratio at the top), and the ECO
  stage's filler placed in a session of its own.
- Carried from release 1.2 and run again here: spare islands (worst 124.2
  and 124.1 um), decaps, antennas without driver credit
  at the kit's 200, abstract antenna areas, the ECO stage, clock-path slew
  at every tree pin, flat timing across the hierarchy, TopMetal2 spacing,
  the targets, the pin orders, the scan shift through all 21 chains and the
  four-state reset simulation.

Open:

- Release 1.3 itself: the release bars (`make signoff-release`), the
  hand-off with its read-back and the route digest were not run on the
  decap layout, and `make signoff` did not run as one command: the decap
  layout is the repair layout's databases with the ECO stage run again,
  and its checks ran at a later commit. The decap fill before detailed
  routing and after the base stage's antenna diodes has run only on a
  copy of channel-r8's and top-r8's databases (8,211 and 627 decaps
  placed, no run of four or more free sites left), not in a layout run.
- The top's rebuffer chains stay in this layout. Taken out inside the
  global router's incremental session they stopped the flow twice
  (GRT-0229); taking them out with every net routed again worked in trial
  top-s9 (`REBUFFER_CHAINS = reroute`) and is not yet used.
- No bench case withdraws `ARVALID` at the read-accept edge, so the read
  half of the slave's handshake check is not covered (lines 122 and 123 of
  `rtl/blm_axi_slave.sv` in the coverage report), and mutant 9 of the top's
  draw (the `WRITE_ACCEPT` case item of `request_write`) survived; neither
  has a better test yet.
- The bench's constant for the markers missed after a core reset still
  says two cycles, where the interface now gives four.
- Release 1.4, the software test trip as a metal-only change on release
  1.3's routed top: the interface, the plan, its review (findings T1 to
  T7) and the RTL and bench patches are in `doc/` and `eco/test_trip/`.
  The patches apply at commit 885b4f7 and after, the restart mend of
  6d9541c included, outside the build and CI, and the four test-trip
  bench cases pass on the patched RTL of 8ecfcdd. The ECO script, its
  sign-off configuration and the make targets that apply the patches are
  not written or run yet.
- The base bench does not check the edge at which a `REARM` write acts,
  which the interface gives; only the test-trip cases check it.
- Ten times the switched capacitance in decaps does not fit in either
  level's free sites; the die-area goal leaves no room to grow.
- The bench's own model of `STATUS` leaves bit 12+c and `CHANNEL_STATUS`
  bit 0 of a disabled channel unchecked; only `status_baseline_after_enable`
  checks that bit 12+c reads 0 while a channel is disabled. That case reads
  `STATUS` once every 8 cycles, as fast as the slave answers, so a stale bit
  shorter than that can fall between two reads; before the mend it showed
  in the first read after each of the three enables.
- The STATUS sweep cannot tell a set that wins at the coincident cycle from
  a clear that wins, since the write's core cycle is not defined at the
  pins (`runs/mutants-top.rst`).
- The cycle counts that the interface gives for responses, STATUS lags,
  the permit's rise and fall and the pattern read were derived from the
  RTL; the bench checks the permit latency and the REARM edge, not the
  others.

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
