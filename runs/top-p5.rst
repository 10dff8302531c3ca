Top against the partition of channel-p4 (top-p5)
=================================================

This run takes the fixes for the misses of run top-p4 and is built against
the views of run channel-p4. RTL is that of commit 43274d6, and the flow is
that of the commit that adds this record. Every stage ran at 8 threads.

Fixes
-----

* Repair at the slow and fast corners with sign-off's scaling of the
  extraction (1.12 and 0.88 of the nominal capacitance). The setup miss of
  top-p4 lay on a chain of small buffers whose delay is mostly wire load.
* Setup and hold repair once more after the slew repair that follows global
  routing, and a slew margin of 60% in place of 40%.
* Clock tree: nets with more than eight loads are split behind buffers of
  their own (2 buffers), registers on trunk nets get a buffer of their own
  (5 nets), and a buffer, not a delay cell, drives the loads of each delay
  chain. The balancing loop inserted only one stage per round before, since
  it looked for each new stage by the name it asked for, which the
  database extends.
* SRAM pins are buffered after global routing as in run channel-p4 (19
  buffers at the top).
* The configuration lists the AXI response bits that are always zero, the
  ignored address and protection bits, the two reset synchronizers, the
  permits' raw clear and the partition's constant read bits.

A first attempt of this run, with the delay chains built in one round,
overshot: each chain came out longer than its estimate of 0.35 ns a delay
cell, the target rose with it, and the mean latency climbed to 5.95 ns
before the rounds ran out (setup -1.45 ns after the tree). The chains now
grow by one delay cell and one buffer a round, and the loop measures again::

    Clock tree: clk_core mean register latency 2.506 ns at the slow corner
    Clock tree: clk_axi mean register latency 2.448 ns at the slow corner
    Clock tree: registers of u_channel0 at 2.532 ns
    Clock tree: registers of u_channel3 at 2.515 ns

Detailed routing converged in six iterations (26,070, 5,584, 5,069, 138, 3
and 0 violations) and two rounds of antenna repair (49 diodes, then 3), in
25 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p4
     - top-p5
   * - Setup, slow corner
     - -0.303 ns (52 endpoints)
     - +0.336 ns
   * - Hold, every corner and mode
     - -0.065 ns (sample input)
     - -0.026 ns (``rst_axi_n`` in ``shift``), -0.011 ns (one scan path in ``func``)
   * - Pins over the 1 ns slew limit
     - 82 (1.267 ns)
     - 2 (1.029 ns)
   * - Clock nets over the fanout limit
     - 2
     - 0
   * - Cells, cell area
     - 32,306, 715,340 um2
     - 33,335, 734,518 um2
   * - Power with the four partitions
     - 158.1 mW
     - 158.9 mW
   * - Sign-off verdict
     - FAIL: structure, crossings, slack, electrical, levels
     - FAIL: slack, electrical, levels; mutants open

The project's own checks on this layout: clock-path slew passes at all
10,748 tree pins in both modes and corners (worst 0.160 ns), TopMetal2
spacing passes (39,464 facing pairs), the targets pass (9 of 9), and the
scan shift simulation passes all 21 chains (11,996 flops, 1,667 shift
cycles). Flat timing across the hierarchy passes at the slow corner (setup
+0.185 ns, inside a partition) and fails at the fast one with the two hold
misses below; across the partition boundary the worst hold is +0.012 ns.
The trunk report fails with 844 lower-layer wires away from pins
(4,000 um) and 1,043 pin-access wires (1,305 um) on 728 trunk nets, 96.4%
of the trunk length on Metal4 and Metal5.

The levels check failed because the top's run read the report of a trial
run of the partition, which had failed only on its figure record. The
partition's recorded run passes every check.

Open
----

The hold miss in ``shift`` lies on the path from ``rst_axi_n`` into its
synchronizer, which ``test_mode`` bypasses in that mode. The flow's view is
the ``func`` constraint, which drops hold from the reset pins, so the flow
never repaired it. The two slew misses are 3% and 0.4% over the limit.
