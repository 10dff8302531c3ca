Deconvolution tap count (taps-sizing)
=====================================

The tap count ``TAPS`` (1 to 3) is the partition's sizing parameter. Each
value was synthesized on the RTL of commit c679e7b by a plain Yosys run
(read_slang, flat synthesis, flop mapping and ABC against the slow
Liberty, SRAMs as black boxes), not by the flow. The counts include the
four banks and the clock gate.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Flops
     - Cell area (um2)
   * - 1
     - 8,113
     - 1,113
     - 125,000
   * - 2
     - 10,353
     - 1,237
     - 153,000
   * - 3
     - 12,541
     - 1,380
     - 181,000

``TAPS`` = 3 comes nearest the planned 15,000 cells, and the design keeps
it. The flow's own synthesis of the same RTL gives 15,332 cells without
its buffers (run channel-p1), since its area script maps the adders
differently. At 15,332 the partition is within 3% of the plan. The top's
own logic is 20,353 cells without buffers (run top-p2), against the plan's
estimate of 12,000. Most of it is state that the interface requires:
thresholds and lengths (1,152 bits), window sums and fill counts (1,176),
the readout FIFO (1,040) and the west-edge sample registers (454).
