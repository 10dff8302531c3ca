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

![Placed top level, run top-p2](runs/pictures/top-p2-placed.png)

The picture is run top-p2: the four partitions in a row along the north,
and the spine with the top's logic, the pattern table at its centre and the
history at its east end.

**Status: not signed off.** Both levels are synthesized at full size and
placed at 8.333 ns. Clock trees, routing, GDS and the sign-off runs of the
physical checks are still to come. Each figure below names the run that
made it; the run records in `runs/` give each run's commit. The bench
figures come from commit fd2bc74.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, core | 8.333 ns (120 MHz) | placed at 8.333 ns, ideal clocks | channel-p2, top-p2 |
| Setup, partition, slow corner with 5% OCV and 8% aging | met | +0.390 ns after placement | channel-p2 |
| Setup, top, slow corner | met | -0.335 ns after placement (trip-level sweep) | top-p2 |
| Hold, fast and slow corners | met | -0.451 ns (partition), -0.774 ns (top) before any repair | channel-p2, top-p2 |
| Maximum transition, data and clock | 1.0 ns and 0.5 ns | constrained, not yet measured on a tree | |
| Clock trunks on Metal4 and Metal5 at double width and spacing | no departures | rule generated, no tree built yet | |
| Throughput | one slot a channel every 3 cycles, no stall | 3 cycles a slot, 0 dropped slots | bench-trial |
| Latency, sample pins to permit | at most 24 cycles | 16 cycles | bench-trial |
| Partition size | about 15,000 cells (TAPS = 3) | 15,864 cells synthesized without buffers, 18,096 placed | channel-p2 |
| Top size | about 12,000 cells, ceiling 24,000 | 20,353 cells synthesized without buffers, 25,980 placed | top-p2 |
| Starting utilization, partition | 52% | 51.9% | channel-p2 |
| Outline | about 3:2, partitions in a row | 2,928.48 x 1,939.14 um (1.51) | top-p2 |
| Channels between partitions | at most 40 um | 39.84 um | top-p2 |
| Pin edges | samples and timing west, readout and permits east, AXI south | as specified | top-p2 check |
| Spine congestion | routable | 0 overflowed edges at global route | top-p2 |
| SRAM read paths | met | +0.390 to +0.477 ns (banks), +0.586 and +0.776 ns (top) | channel-p2, top-p2 |
| Static IR drop | 1.5% partition, 1.0% top | not run | |
| DRC, LVS, antennas | clean | not run | |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 and 20 of 20 | mutants-trial |

## What is closed and what is open

Closed:

- The specification, the interface and the design review, with the fixes
  of both reviews of the plan carried into the RTL.
- The reference model, its generated workload case, and full-size RTL of
  both levels with `TAPS` = 3.
- The top-level bench: 12 runs pass, and its workload matches the model's
  readout words exactly.
- Constraints for both levels in `func` and `shift`, with the generated
  long-life grade. The early sign-off passes at both levels.
- Both levels placed at 8.333 ns within 5% of the period, with the
  floorplan and pin targets met and the partition's scan chains stitched.

Open (each miss with its figure is in `signoff/pending`):

- One mutant short of the general bar (25 of 30 against 26).
- The top's own scan.
- Routing over the partition's banks: a trial global route overflows 592
  edges.
- Clock trees and the trunk rule, hold repair, routing, GDS, the project's
  own checks of clock slew, trunk layers, TopMetal2 spacing and flat timing,
  and every physical sign-off check.
- The abstract and hand-off views are written from placed databases only.

No full `signoff run` has been made at either level, so the design is not
signed off.

## Using it

The project needs the installed `signoff` command (the project's
sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: model checks, lock, bench and mutants, partition placement with its floorplan check, early sign-off of both levels |
| `make channel-floorplan-check` | The project's floorplan, pin, macro and scan check of the placed partition |
| `make bench` | The top-level bench on the RTL |
| `make channel-place`, `make channel-timing` | Partition synthesis, floorplan and placement, and its placed timing report |
| `make channel-abstract` | The partition's LEF and Liberty, one corner a session |
| `make top-place`, `make top-place-report` | Top synthesis, floorplan and placement, and its report |
| `make model-cases` | Regenerates the workload case from the reference model |
| `make longlife` | Regenerates the long-life constraint file and trunk rule from the kit |

Build output goes to `build/`, which may be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | The self-checking top-level bench |
| `model/` | The bit-accurate reference model and its unit checks |
| `tests/cases/` | Cases generated by the model for the bench |
| `constraints/` | SDC by level and mode, built from files by clock and interface, and the generated long-life grade |
| `flow/` | ORFS configuration and Tcl hooks of both levels |
| `scripts/` | Generators and the project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table, run records and layout pictures |
