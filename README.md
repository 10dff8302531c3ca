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

![Routed top, run top-p6](runs/pictures/top-p6-routed.png)

The picture is the routed top of run top-p6: the four partitions in a row
along the north edge, the spine below them with the pattern table at its
centre and the turn history at its east end, against the south edge. The
routed partition of run channel-p3 is in `runs/pictures/channel-p3-routed.png`.

**Status: not signed off.** Both levels are routed to GDS, and the sign-off
command has run on each in full, in `func` and `shift` at every corner. The
partition passes every check (SIGNOFF PASS, run channel-p4). At the top
(run top-p6) the verdict is SIGNOFF OPEN: setup, hold and 26 other checks
pass, and the two that do not stand in the pending list: one pin at 1.018 ns against the 1 ns slew limit, and the
general mutant draw at 25 of 30. Of the project's own checks, only the trunk
report fails, at both levels. The figures below come from commit d1fc504;
each names the run that made it, and the run records in `runs/` give each
run's commit. `make signoff` has not been run from a clean checkout in one
go: its stages were run one by one with the committed flow and
configuration, each level from synthesis.

**RTL freeze** is declared at commit 43274d6, whose RTL the runs above
implement. A later RTL change needs a reason from a report, a review or a
failing test. The outline that 52% starting utilization gives from the
measured areas (partition cells 195,141 um2 and banks 318,880 um2 before
scan) is a partition core of 682.56 x 1,451.52 um (die 692.16 x
1,466.64 um) with channels of 39.84 um. The spine is sized for the top's
own cells (440,065 um2 synthesized) at 35% and its SRAMs (195,412 um2),
since the cells grow by about 65% on the way to routing: 506.52 um, for a
die of 2,928.48 x 2,014.74 um (1.45).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at both levels | channel-p4, top-p6 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.185 ns (partition), +0.175 ns (top) | channel-p4, top-p6 |
| Hold, every corner and mode | met | +0.013 ns (partition), +0.023 ns (top); flat across the hierarchy +0.013 ns (project check) | channel-p4, top-p6 |
| Maximum transition, data | 1.0 ns | met at the partition; one pin at the top at 1.018 ns | channel-p4, top-p6 |
| Maximum transition, clock paths | 0.5 ns | 0.169 ns (partition) and 0.163 ns (top) worst (project check, every tree pin) | channel-p4, top-p6 |
| SRAM pin limits | within the macros' Liberty | met at both levels (0.365 ns and 49.6 fF worst in the partition) | channel-p4, top-p6 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | 97.0% and 96.4% of the trunk length there; 79 and 863 lower-layer wires away from pins (365 and 3,999 um), the rest at pins | channel-p4, top-p6 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | top-p6 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | top-p6 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,858 logic cells synthesized, 19,250 placed and routed | channel-p4 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,372 cells synthesized without buffers and ties, 34,485 placed and routed with clock tree and repairs | top-p6 |
| Starting utilization, partition | 52% | 51.9% | channel-p4 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 2,014.74 um (1.45) | top-p6 |
| Channels between partitions | at most 40 um | 39.84 um | top-p6 |
| Static IR drop | 1.5% partition, 1.0% top | 0.14% (partition), 0.09% (top) | channel-p4, top-p6 |
| DRC, LVS, antennas | clean | clean at both levels | channel-p4, top-p6 |
| Coverage, lines and branches | 90% | 99.4% and 98.3% (top bench), 99.3% and 99.1% (partition) | channel-p4, top-p6 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 25 and 20 | channel-p4, top-p6 |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop; the shift simulation passes all chains at both levels | channel-p4, top-p6 |

## What is closed and what is open

Closed:

- The specification, the interface and the design review, with the fixes
  of both reviews of the plan carried into the RTL; the RTL is frozen.
- The reference model, the top-level bench (12 runs, coverage 99.4% of
  lines and 98.3% of branches), the four-state reset simulation and the
  mutants of the partition (27 of 30 and 18 of 20).
- Constraints for both levels in `func` and `shift` with the generated
  long-life grade, and early sign-off of both levels in CI.
- Full scan at both levels: four chains in each partition, five of the top
  by clock domain, no chain ending on a synchronizer's first stage.
- The partition through clock tree, routing, fill, GDS and its views, with
  every sign-off check passing.
- The top through clock tree, routing, fill, GDS and its views: every
  sign-off check but the two below passes, and clock-path slew, flat timing,
  TopMetal2 spacing, the targets and the scan shift pass in the project's
  checks.

Open (each miss with its figure is in `signoff/pending` or `runs/`):

- One pin at the top 1.8% over the slew limit (run top-p6).
- The trunk rule: lower-layer wires where trunks reach tree cells' pins at
  both levels.
- The ECO stage leaves the `clk_core` port net open, so the signed
  databases are the flow's own.
- The top's general mutant draw, one short of its bar (25 of 30).

## Using it

The project needs the installed `signoff` command (the project's
sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model checks, lock, bench with coverage and mutants, the four-state reset simulation, partition placement with its floorplan check, early sign-off of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks (`scripts/signoff_checks.sh`) |
| `make channel-final`, `make top-final` | A level through clock tree, routing, fill, its final report and GDS |
| `make channel-abstract`, `make top-abstract` | A level's LEF and Liberty, one corner a session |
| `make channel-eco`, `make top-eco` | The ECO stage on the routed database against sign-off's extraction (open, see below) |
| `make channel-stage-report REPORT_STAGE=4_cts`, `make top-stage-report ...` | Timing and size of one stage's database |
| `make xcheck` | Four-state reset simulation of the RTL in Icarus |
| `make scan-flush` | Scan shift simulation through every chain of both routed netlists |
| `make channel-floorplan-check` | The project's floorplan, pin, macro and scan check of the placed partition |
| `make bench` | The top-level bench on the RTL |
| `make model-cases` | Regenerates the workload case from the reference model |
| `make longlife` | Regenerates the long-life constraint file and trunk rule from the kit |

Build output goes to `build/`, which may be a link to a larger disk. The
hand-off views of each level are in
`build/LEVEL/results/ihp-sg13g2/LEVEL/base/`: `6_final.gds`, `6_final.v`,
`6_final.spef`, `6_final.sdc`, `LEVEL.lef` and `LEVEL_{slow,typ,fast}.lib`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | The self-checking top-level bench and the four-state reset bench |
| `model/` | The bit-accurate reference model and its unit checks |
| `tests/cases/` | Cases generated by the model for the bench |
| `constraints/` | SDC by level and mode, built from files by clock and interface, and the generated long-life grade |
| `flow/` | ORFS configuration and Tcl hooks of both levels, and the clock, scan, repair and ECO hooks they share |
| `scripts/` | Generators and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table, run records, sign-off figures and layout pictures |
