Partition placement, first run (channel-p1)
===========================================

The channel partition ran through synthesis, floorplan and placement at
8.333 ns, with scan flops, the root clock gate, the long-life derates and
250 ps of setup uncertainty in. The RTL is that of commit c679e7b and the
flow and constraints those of commit 734dffc. Clocks are ideal, since no
tree is built yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (without synthesis buffers)
     - 15,332 and 4 banks, 1,380 flops, 191,160 um2
   * - Core and die
     - 661.44 x 1,485.54 um core, 671.04 x 1,500.66 um die
   * - Utilization at the floorplan, before scan
     - 51.9%
   * - Placed cells
     - 17,573 (1,787 buffers, 1,380 scan flops), 228,487 um2, 55.7%
   * - Setup, slow corner, mission view (scan_en held low)
     - WNS +0.149 ns, TNS 0
   * - Setup, slow corner, flow view (scan_en free)
     - WNS -0.781 ns, TNS -78.9 ns
   * - Hold, ideal clocks
     - -0.476 ns slow, -0.203 ns fast
   * - Scan
     - 4 chains of 345 flops

The worst mission path runs from the deconvolver's forward select to a
bank's ``write_data`` register, 39 stages. About 1.8 ns of it is the
buffer tree that carries one select register to the 32 mux bits of the
bank::

    u_deconvolver.bank_forward[1]$_DFF_PN0_/Q -> g_bank[1].u_bank.write_data[1]$_DFFE_PN0P_/D, slack 0.149 ns, 39 stages
      0.340  0.340 ^ u_deconvolver.bank_forward[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.350  0.690 ^ place4163/X (sg13g2_buf_2)
      0.476  1.166 ^ place4162/X (sg13g2_buf_2)
      0.599  1.765 ^ place4161/X (sg13g2_buf_1)
      0.393  2.158 ^ place4160/X (sg13g2_buf_1)

The fix that followed is a registered copy of the select inside each bank.
The flow-view miss is the ``scan_en`` fanout tree alone (8 stages), which
the repair after the clock tree takes up.

SRAM read paths (review finding R9)
-----------------------------------

Every bank's read data goes from DOUT straight into its ``read_data``
register. At the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Slack (ns)
   * - 0
     - +0.435
   * - 1
     - +0.416
   * - 2
     - +0.446
   * - 3
     - +0.473

The macro's clock-to-DOUT at the slow corner with the derate is 7.27 ns
of the 8.083 ns left after uncertainty, and the scan capture flop's setup
is 0.336 ns.

Global route over the banks
---------------------------

A trial global route of the placed partition overflowed 592 edges, all
vertical, inside banks 0 to 2::

    [WARNING GRT-0115] Global routing finished with congestion.
    violation type: Vertical congestion
        srcs: net:bank_update\[22\]
        comment: capacity:0 usage:1 overflow:1

About 20 nets join logic in the RMW channels between facing banks with
cells south of the bank column. The banks block Metal1 to Metal4 and
Metal5 is horizontal, so these nets have no vertical path over a bank and
must detour through the strip east of the banks. Fencing the deconvolver
and readout registers to the east made it worse (3,460 edges) and was
dropped. This is open for the first full pass.

Not checked in this run: clock tree, routing, IR drop, hold repair.
