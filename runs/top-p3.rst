Top to GDS, first full pass (top-p3)
====================================

The top ran from synthesis through scan, the clock trees and global routing
into detailed routing, against the partition views of run channel-p3. RTL and flow are those of the commit that adds
this record. Placement ran at 6 threads and the later stages at 8, which
``NUM_CORES`` now pins.

Scan
----

Scan flops replace every flop before the grid is built, and the chains are
stitched after global placement by clock domain::

    Scan: chain 16 on clk_core has 1594 flops, 24175 um between them
    Scan: chain 19 on clk_core has 1595 flops, 23954 um between them
    Scan: chain 20 on clk_axi has 99 flops, 2522 um between them

Each reset synchronizer's second stage follows its first in the chain, so
that no chain ends on a first stage and the first stage drives nothing but
the second. The port nets keep the ports' names; before that, the written
netlist had four undriven ``scan_in`` bits in the partition.

Clock trees
-----------

The first tree of this pass let the tree builder balance the top's registers
against the partitions' insertion delay. It delayed every branch with
chains of its own from the port (213 delay buffers, 2,181 buffers in all),
so that launch and capture paths shared nothing but the port. A mission path
at global route then carried about 0.6 ns of derate on its 4 ns of clock::

    2.138 ^ delaybuf_32_clk_core/X ...   3.669 ^ ...u_next_gate.u_cell/GCLK
   10.702 ^ clkbuf_regs_0_clk_core/X     (capture, from delaybuf_150 on)
   -0.481   slack (VIOLATED)

The trunks of that tree also overflowed the spine's centre at global route,
and ``clk_axi`` stood 3.2 ns ahead of ``clk_core``. The clock hooks now take
the partitions' clock pins off the port before the tree, feed each from the
port through a chain of its own after it, and balance everything with one
chain at each register tree's root and short chains at single partition
pins::

    Clock tree: clk_core mean register latency 2.847 ns at the slow corner
    Clock tree: clk_axi mean register latency 2.889 ns at the slow corner
    Clock tree: registers of u_channel0 at 2.881 ns
    Clock tree: registers of u_channel3 at 2.872 ns
    Clock tree: registers behind gates at 2.822 ns, the others at 2.884 ns

Routing
-------

The first global route with the trunk rule overflowed up to 2,700 edges in
the spine's centre, where the trunks, the pattern table and the sample
buses of channels 2 and 3 meet, and the router then dropped the rule on
clock nets one by one. Metal4 and Metal5 lost their reserve, Metal3 routes at
0.15, and repeaters stand 200 um apart on the long branches. The global
route then has no overflow. 1,069 diodes stand at the partition boundary,
692 beside partition inputs and 377 beside gates that partitions drive.

Results
-------

At global routing, with the router's parasitics and the partition's slow
and fast views:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p2 (placed)
     - top-p3 (global route)
   * - Cells without the partitions and SRAMs
     - 25,980
     - 32,723 (clock tree, hold buffers, diodes and scan)
   * - Cell area
     - 491,579 um2
     - 725,517 um2
   * - Setup, mission, slow corner
     - -0.335 ns
     - -0.056 ns, one endpoint (``ro_ready`` into the read-out's output clock gate)
   * - Hold, fast corner
     - -0.323 ns before repair
     - +0.009 ns
   * - Global route overflow
     - 0
     - 0

Detailed routing converges slowly. The violations after each iteration were
37,845, 9,156, 8,456, 1,361, 816, 613, 471, 442, 379, 228, 106 and 81,
mostly shorts and spacing on Metal2 to Metal5, and an iteration took up to
17 minutes. After iteration 5, 606 of the 613
violations lay in one 200 by 100 um area of the spine, x 400 to 600 um and
y 300 to 400 um, under partitions 0 and 1::

    violation type: Short
        srcs: net:net4694 net:clknet_0_u_running_sums.g_channel\[1\].g_window\[4\].length_clock
        bbox = (571.1000, 329.6000) - (571.3000, 329.8000) on Layer Metal3

About 24 of the running sums' clock gates stand there, each with the first
buffer of its tree moved beside it and trunks at double width and spacing
leaving it. The partition needed that move for its one long gate output.
The clock hook now moves a buffer only where it stands more than 50 um from
its gate, which moved 16 of the 119 at the top in a trial from the same
placement; that trial had reached its third routing iteration (8,503
violations, against 8,456 here) when this record was written. The run had not ended when
this record was written (81 violations after iteration 12), so the top has
no GDS and no full sign-off run yet.

Open
----

* Detailed routing of the top to no violations, fill, GDS and the full
  sign-off run, with the project's clock-slew, trunk, TopMetal2, flat-timing,
  target and scan-shift checks on the routed top.
* The one setup miss at global routing, on ``ro_ready``.
