Top placement, first run (top-p1)
=================================

The top level ran through synthesis, floorplan, placement and global route
at 8.333 ns with the RTL of commit d8ca4f4 and the flow of commit 2338dda.
The partitions are a LEF-only stand-in made from the partition's
floorplan (671.04 x 1,500.66 um), so paths into and out of them are not
timed in these figures. Clocks are ideal, and the top has no scan yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,844.00 x 1,992.06 um (aspect 1.43), spine 449.82 um, channels 39.84 um
   * - Placed cells
     - 27,639, 498,183 um2 without macros
   * - Setup, slow corner
     - WNS -1.174 ns, TNS -42.04 ns
   * - Setup, fast corner
     - WNS +1.564 ns
   * - Hold before repair
     - -0.777 ns slow, -0.324 ns fast, worst at the 512x64 data inputs
   * - Global route overflow (review finding R6)
     - 0 (Metal2 34%, Metal3 46%, Metal4 10%, Metal5 27%)
   * - TopMetal2 spacing (5 um beside lines over 5 um wide)
     - clean, nearest wide lines 20 um apart

The failing paths are the top's own logic. The worst runs from
``u_slot_timer.dcv_slot_start`` to ``u_running_sums.partial[*]`` through
about 50 gate levels (9.03 ns arrival), followed by the readout selects,
the running sums' register read-back and ``u_readout.ro_data``. They are
fixed in the RTL by pipelining (run top-p2).

SRAM read paths (R9)
--------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to DOUT (ns)
     - Slack (ns)
   * - 512x16 pattern table
     - 7.100
     - +0.776
   * - 512x64 history
     - 7.289
     - +0.586

The history read missed by 0.37 ns until a hook placed each SRAM's read
register right above its DOUT pin.

Spine congestion (R6)
---------------------

The first global route overflowed 8,669 edges. Four changes took it to
zero: global-route layer allowances that match the grid's use of each
layer, AXI pins moved west of the pattern table, channel 3's sample pins
moved north on the west edge with a thinner Metal5 grid over the SRAMs,
and a taller spine.

Open: the running sums spread from x = 170 to 1,890 um instead of sitting
at the east end, the die is 1.43:1 rather than 3:2 (the partition outline
was shaped for a 360 um spine, and the next partition run uses 450 um),
and the top's own logic synthesized to 23,622 cells, close to the
specification's ceiling of 24,000 and about twice the plan's 12,000.
