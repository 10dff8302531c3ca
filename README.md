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

![Routed partition, run channel-p3](runs/pictures/channel-p3-routed.png)

The picture is the routed partition of run channel-p3: the four banks in
two facing pairs along the west edge, their RMW channels between them, and
the front end, deconvolver and read-out in the south band next to the pins.

**Status: not signed off.** The partition is routed to GDS, and the
sign-off command has run on it in full, in `func` and `shift` at every
corner: every check passes but the electrical one, on one SRAM input slew
and three SRAM output loads, which stand in the pending list. The top is
placed, scanned, clock-balanced and globally routed with no overflow, and
its detailed routing had not converged when these figures were taken, so the
top has no GDS and no full sign-off run yet. The figures below come from
commit 4655be8; each names the run that made it, and the run records in
`runs/` give each run's commit.

**RTL freeze** is declared at commit 43274d6, whose RTL the runs above
implement. A later RTL change needs a reason from a report, a review or a
failing test. The outline that 52% starting utilization gives from the
measured areas (partition cells 195,141 um2 and banks 318,880 um2 before
scan; the top's own cells 440,065 um2 and SRAMs 195,412 um2) is a partition
core of 682.56 x 1,451.52 um (die 692.16 x 1,466.64 um), channels of
39.84 um, a spine of 430.92 um and a die of 2,928.48 x 1,939.14 um.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | met at the partition; top -0.056 ns at global route, not yet routed | channel-p3, top-p3 |
| Setup, slow corner with 5% OCV and 8% aging | met | +0.226 ns (partition), -0.056 ns at global route (top) | channel-p3, top-p3 |
| Hold, every corner and mode | met | +0.023 ns (partition), +0.009 ns at global route (top) | channel-p3, top-p3 |
| Maximum transition, data | 1.0 ns | met at the partition; not yet measured at the top | channel-p3, top-p3 |
| Maximum transition, clock paths | 0.5 ns | 0.161 ns worst at the partition, not yet measured at the top (project check, every tree pin) | channel-p3, top-p3 |
| SRAM pin limits | within the macros' Liberty | one input slew (0.635 against 0.595 ns) and three output loads (68.3 against 64 fF) over in the partition | channel-p3 |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | partition: 151 wires away from pins (1,945 um) and 147 at pins; top: not yet measured | channel-p3, top-p3 |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | channel-p3 (bench) |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | channel-p3 (bench) |
| Partition size | about 15,000 cells (TAPS = 3) | 15,858 logic cells synthesized, 19,111 placed and routed | channel-p3 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,372 cells synthesized without buffers and ties, 32,723 placed with clock tree and repairs | top-p3 |
| Starting utilization, partition | 52% | 51.9% | channel-p3 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 1,939.14 um (1.51) | top-p3 |
| Channels between partitions | at most 40 um | 39.84 um | top-p3 |
| Static IR drop | 1.5% partition, 1.0% top | 0.16% (partition), not run (top) | channel-p3, top-p3 |
| DRC, LVS, antennas | clean | clean at the partition; not run at the top | channel-p3, top-p3 |
| Coverage, lines and branches | 90% | 99.3% and 98.3% (top bench), 99.3% and 99.1% (partition) | channel-p3 |
| Mutants | 26 of 30 and 14 of 20 | partition 27 and 18, top 25 and 20 | channel-p3, mutants in CI |
| Scan | full scan, chains in one clock domain | 21 chains, every flop a scan flop; shift simulation passes at the partition; the top is not yet routed | channel-p3, top-p3 |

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
  by clock domain, no chain ending on a synchronizer's first stage; the scan
  shift simulation passes all four partition chains.
- The partition through clock tree, routing, fill and GDS: setup, hold,
  recovery, clocks, port skew, DRC, LVS, antennas, IR drop, equivalence,
  gate-level simulation and crossings pass in sign-off, and clock-path slew
  passes at every tree pin.
- The top's clock structure: partitions fed by chains of their own, one
  delay chain at each register tree's root, both clocks and the four
  partitions within 0.09 ns of each other at the slow corner.

Open (each miss with its figure is in `signoff/pending` or `runs/`):

- The top's detailed routing, GDS, full sign-off run and the project's
  checks on the routed top (clock slew, trunks, TopMetal2 spacing, flat
  timing, targets, scan shift through the top's chains).
- One SRAM input slew and three SRAM output loads in the partition.
- The trunk rule: 151 lower-layer wires away from pins at the partition,
  on fifth-level nets that drive leaf buffers and registers at once.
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
| `make channel-abstract` | The partition's LEF and Liberty, one corner a session |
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
`6_final.spef`, `6_final.sdc`, and for the partition `blm_channel.lef` and
`blm_channel_{slow,typ,fast}.lib`.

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
