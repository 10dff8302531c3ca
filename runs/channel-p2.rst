Partition placement, second run (channel-p2)
============================================

The partition ran again after the forward select was registered inside
each bank and the outline was shaped for the top's 450 um spine. RTL,
flow and constraints are those of commit 2cddfdb (the partition's RTL is
unchanged in fd2bc74). Clocks are ideal.

.. image:: pictures/channel-p2-placed.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-p1
     - channel-p2
   * - Core
     - 661.44 x 1,485.54 um
     - 682.56 x 1,451.52 um
   * - Die
     - 671.04 x 1,500.66 um
     - 692.16 x 1,466.64 um
   * - Utilization at the floorplan, before scan
     - 51.9%
     - 51.9%
   * - Synthesized cells without buffers
     - 15,332
     - 15,864
   * - Placed cells
     - 17,573, 228,487 um2
     - 18,096, 231,987 um2
   * - Setup, slow corner, mission view
     - +0.149 ns
     - +0.390 ns
   * - Setup, fast corner, mission view
     - +2.342 ns
     - +2.327 ns
   * - Setup, slow corner, flow view (scan_en free)
     - -0.781 ns
     - -1.828 ns
   * - Hold, ideal clocks, slow and fast
     - -0.476, -0.203 ns
     - -0.451, -0.193 ns

The worst mission path is now bank 1's SRAM read, so the partition's logic
no longer sets its slack. The flow view's miss is still the ``scan_en``
tree of 8 stages to the scan-enable pins of 1,380 flops, at 40% input
delay of the 8.333 ns period. It exists only in the flow, which leaves
``scan_en`` free so that shift paths get hold repair. Sign-off times shift
at 40 ns and holds ``scan_en`` low in ``func``.

SRAM read paths (R9)
--------------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Slack (ns)
   * - 0
     - +0.407
   * - 1
     - +0.390
   * - 2
     - +0.429
   * - 3
     - +0.477

Floorplan and scan targets
--------------------------

The project's floorplan check passes 9 of 9 on this database::

    check: utilization: pass (51.9% at the floorplan, target 52%)
    check: macros_legal: pass (4 macros)
    check: keep_outs: pass (0 cells within 2.0 um of a macro)
    check: supplies: pass (0 supply pins unconnected)
    check: routing_layers: pass (MAX_ROUTING_LAYER Metal5, allowed Metal5)
    check: pin_sides: pass (269 ports)
    check: scan_flops: pass (1380 of 1380 flops are scan flops)
    check: scan_chains: pass (4 of 4 chains stitched)
    check: macro_orientation: pass (4 banks, two facing pairs on the west edge)

The same check was run once on a copy of the channel-p1 database with
bank 0 turned to R0 and the net of ``scan_in[2]`` cut. It failed 4 of 9,
as it should::

    check: macros_legal: FAIL (4 macros: g_bank\[0\]... not fixed, g_bank\[0\]... overlaps g_bank\[1\]...)
    check: keep_outs: FAIL (1241 cells within 2.0 um of a macro)
    check: scan_chains: FAIL (3 of 4 chains stitched: chain 2)
    check: macro_orientation: FAIL (4 banks: g_bank\[0\]... R0, wanted MX)

The partition's abstract (LEF and a Liberty for each of the slow, typical
and fast corners, each corner in a session of its own) was written from
this placed database for the top's run top-p2. Routing over the banks is
still open (see channel-p1).
