Top with a taller spine (top-p4)
================================

Detailed routing of run top-p3 had not converged after twelve iterations.
Its global route had no overflow, but the spine was nearly full once the
clock trees, hold buffers, scan and repair had been added to the placed
cells. Cell area in 50 x 50 um bins of the spine at global routing::

    bins at 90% or more     47
    bins at 80% or more    103
    cell area          725,517 um2 in about 940,000 um2 of free spine

The spine had been sized for the synthesized cells (440,065 um2) at 42%
utilization, and the cells grew by 65% on the way to routing. The spine is
now sized at 35% of the synthesized area, and the placement density target
is 0.50 in place of 0.60, so that the placer spreads the logic over the
extra rows instead of leaving them empty::

    Outline: channel 39.84 um, spine 506.52 um, die 2928.48 x 2014.74 um, aspect 1.454

RTL and partition views are those of runs top-p3 and channel-p3, and the
flow is that of the commit that adds this record. Every stage ran at 8
threads.

Routing
-------

The first iteration of detailed routing left 22,984 violations, against
38,893 in the same iteration of a trial on the top-p3 placement. The router
then converged in eight iterations, and three rounds of antenna repair
followed (58 diodes, then 2)::

    [INFO DRT-0199]   Number of violations = 22984.
    [INFO DRT-0199]   Number of violations = 4681.
    [INFO DRT-0199]   Number of violations = 4178.
    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 7.
    ...
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p3
     - top-p4
   * - Die
     - 2,928.48 x 1,939.14 um
     - 2,928.48 x 2,014.74 um
   * - Bins at 90% or more at global routing
     - 47
     - 7
   * - Global route overflow
     - 0
     - 0
   * - Setup at global routing, flow's estimate
     - -0.056 ns
     - +0.033 ns
   * - Detailed routing
     - 81 violations after 12 iterations, stopped
     - clean in 38 minutes, antennas included

Sign-off
--------

This is the top's first full ``signoff run`` (``--record``), against the
partition of run channel-p3. DRC took 35 minutes and passes, as do LVS,
routing, antennas, the grid, IR drop, equivalence, gate-level simulation,
power (158.1 mW with the four partitions) and coverage. It failed on:

* slack: setup -0.303 ns at the slow corner (52 endpoints, from
  ``u_slot_timer.rd_send`` into the read-out FIFO's entries, through a chain
  of ``sg13g2_buf_1`` repair buffers with slews of 0.5 to 0.8 ns), and hold
  -0.065 ns at the fast corner on a sample input (``smp_data[168]``).
* electrical: 82 pins over the 1 ns slew limit, on the sample bus's long
  nets (1.267 ns worst), and two gated clock roots driving 32 and 16
  registers against the fanout limit of 8.
* structure and crossings: the configuration had no entries yet for the
  AXI response bits that are always zero, the address and protection bits
  that are ignored, the reset pins, the permits' raw reset and the
  partition's constant read bits.
* levels: the partition's own run had failed.

The flow's own report of the final database read setup +0.095 ns. Its
extraction is the kit's nominal one at every corner, while sign-off scales
the capacitance by 1.12 at the slow corner and by 0.88 at the fast one, and
the failing path is mostly wire load on small buffers. The slow-corner
miss is thus the flow's blind spot, not a routing change. The input hold
miss was left by the slew repair that follows the timing repair at global
routing. The project's checks on this layout also found two clock pins
over 0.5 ns at the slow corner (0.606 ns, at the root of ``clk_axi`` behind
a delay cell), and the trunk report 1,051 lower-layer wires away from pins.

The fixes went into runs channel-p4 and top-p5.
