Top placement, second run (top-p2)
==================================

The top ran with the pipelined RTL of commit fd2bc74 against the real
partition views of run channel-p2: its LEF and a Liberty for each corner,
written from the placed partition one corner a session. The flow and the
report are those of the commit that adds this record. Clocks are ideal,
and the top has no scan yet.

.. image:: pictures/top-p2-placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
     - top-p2
   * - Partition view
     - LEF-only stand-in
     - LEF and Liberty of channel-p2
   * - Die
     - 2,844.00 x 1,992.06 um (1.43)
     - 2,928.48 x 1,939.14 um (1.51)
   * - Spine, channels
     - 449.82 um, 39.84 um
     - 430.92 um, 39.84 um
   * - Synthesized cells of the top's own logic
     - 23,622
     - 21,780 (20,353 without buffers and ties)
   * - Placed cells
     - 27,639, 498,183 um2
     - 25,980, 491,579 um2
   * - Setup, slow corner, mission view
     - -1.174 ns (flow view)
     - -0.335 ns, TNS -3.54 ns
   * - Setup, slow corner, flow view
     - -1.174 ns
     - -1.607 ns, TNS -490.4 ns
   * - Setup, fast corner
     - +1.564 ns
     - +1.805 ns
   * - Hold before repair, slow and fast
     - -0.777, -0.324 ns
     - -0.774, -0.323 ns
   * - Global route overflow (R6)
     - 0
     - 0 (Metal2 37%, Metal3 50%, Metal4 13%, Metal5 31%)

The mission view holds ``scan_en`` and ``test_mode`` low, as sign-off's
``func`` mode does. Its worst paths are the running sums' trip-level
sweep, 0.335 ns short, within the 0.42 ns (5% of the period) that the
trial netlist allows::

    u_running_sums.level_margin[33]$_DFF_PN0_ -> u_running_sums.trip_level[130]$_DFFE_PN1P_   -0.335
    u_running_sums.level_margin[33]$_DFF_PN0_ -> u_running_sums.g_next[2].level_for_next[0]    -0.247

The flow view leaves ``test_mode`` free, and its misses are the reset
bypass multiplexers that ``test_mode`` selects, timed as recovery against
an 8.333 ns clock. These paths exist only in the flow. The partition's
boundary paths are timed through its Liberty and pass.

SRAM read paths (R9)
--------------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Slack (ns)
   * - 512x16 pattern table
     - +0.776
   * - 512x64 history
     - +0.586

Floorplan and scan targets
--------------------------

The first check of this run found 10,692 supply pins of the placement's
repair buffers unconnected, because the top had no supply connection
after detailed placement. The partition's hook that connects them now
serves both levels, and detailed placement was run again. The check then
gives::

    check: utilization: pass (41.9% at the floorplan, target 42%)
    check: macros_legal: pass (6 macros)
    check: keep_outs: pass (0 cells within 2.0 um of a macro)
    check: supplies: pass (0 supply pins unconnected)
    check: routing_layers: pass (MAX_ROUTING_LAYER TopMetal1, allowed TopMetal1 or TopMetal2)
    check: pin_sides: pass (695 ports)
    check: scan_flops: FAIL (0 of 6476 flops are scan flops)
    check: scan_chains: FAIL (16 of 21 chains stitched: chain 16, chain 17, chain 18, chain 19, chain 20)
    check: partition_row: pass (4 partitions, in a row, pins south)
    check: channel_width: pass (widest channel 39.8 um, limit 40 um)

The spine's target of 42% is the flow's setting for the top's own cells;
the specification's 52% applies to the partition. The top's scan is open.

Open
----

* Scan of the top's own registers and its five chains.
* The running sums are spread along the spine rather than kept at its east
  end, since they need more area than the east end holds.
* Hold repair, clock tree balanced to the partition's insertion delay,
  routing and every later stage.
