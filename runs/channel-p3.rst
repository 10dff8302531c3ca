Partition to GDS, first full pass (channel-p3)
==============================================

The partition ran from its placement through the clock tree, routing, fill
and GDS, and the sign-off command ran on the result in full. The placement
is that of run channel-p2 with the scan port nets renamed, so the RTL is
that of commit 2cddfdb, and the flow from global routing on is that of
commit 4655be8. Its clock tree stage ran before the repair margins of that
commit were added to the tree's hook, so a rebuild repairs the tree with a
setup margin of 0.08 ns where this run had none. Six attempts led to the result, each stopped at the stage where it
went wrong.

.. image:: pictures/channel-p3-routed.png

Clock tree
----------

The tree builder gave the banks a macro tree of their own that clocked
them 0.76 ns after their read registers::

    0.000  2.640 ^ g_bank[1].u_bank.u_memory.u_macro/A_CLK
    7.270  9.920 ^ .../A_DOUT[4]
           1.990   read register's clock (capture edge less the period)

The SRAM clock pins now leave the builder's nets before the tree and hang
on the register tree one level above their read registers' leaf, through a
buffer of their own. The root clock gate exists in one size only and
drove the long net to the tree's first buffer with a slew of 0.76 ns, over
the 0.5 ns limit; that buffer now stands beside the gate. The builder had
delayed the registers outside the gate to meet the gated branch before the
buffer moved, so they came 0.89 ns after the mean and failed sign-off's
port skew. The hook removes six of its delay buffers, which brings them to
1.94 ns against 1.80 ns behind the gate.

Routing
-------

A global route with the trunk rule and the floorplan's reserve of 0.15 on
Metal4 and Metal5 overflowed 239 edges along the banks' east edge, where the
trunks and the nets out of the RMW channels turn. Without that reserve it
overflowed once, and after timing repair by one edge at the mouth of the
north RMW channel::

    violation type: Horizontal congestion
        comment: capacity:23 usage:24 overflow:1
        bbox = (403.2000, 1188.0000) - (410.4000, 1195.2000)

Routing now takes Metal3 at 0.4 instead of 0.5. The global route then has
no overflow, and detailed routing ends with no violation.

Repair and ECO
--------------

Sign-off's extraction read more than the flow's estimates: 59 pins over the
1.0 ns data slew (up to 1.88 ns on scan data nets of the RMW channels), SRAM
inputs over their 0.595 ns limit, and setup 0.03 ns short. The ECO stage
(``make channel-eco``) repairs the routed database against sign-off's
parasitics, but its detailed routing left 10 to 13 clock trunk nets open,
and after the fixes in its script still ``clk_core`` at the port. It is
kept out of the build until that is solved. Repair after placement instead
works with margins (setup 0.08 ns, slew 40%, capacitance 20%), and a last
slew repair follows the timing repair after global routing, whose
``rebuffer`` cells had left three pins at 1.69 ns.

Results
-------

The figures are sign-off's, from the full run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area
     - 19,111 cells, 257,521 um2 (58.2% of the core with the banks)
   * - Setup, func, slow / typical / fast
     - +0.226, +1.513, +2.191 ns (shift +14.57 ns at slow)
   * - Hold, func, slow / typical / fast
     - +0.078, +0.049, +0.023 ns (shift the same)
   * - Clock latency, skew, port skew, slow corner
     - 1.634 ns mean latency, 0.517 ns skew, 0.333 ns port skew
   * - Largest clock slew
     - 0.161 ns at the slow corner (project clock-slew check, every tree pin, both modes and corners)
   * - Wire length, vias, router violations
     - 761,791 um, 119,235 vias, 0 router violations, 0 DRC
   * - Static IR drop
     - 0.16% (1.92 mV), limit 1.5%
   * - Power at the workload
     - 27.5 mW, of which 8.3 mW in the clock tree and 10.3 mW in the banks
   * - Sign-off verdict
     - FAIL, 27 checks passed; electrical fails on one SRAM input slew (bank 2 A_DIN[15], 0.635 ns against 0.595 ns) and three SRAM output loads (bank 1 A_DOUT[28], 68.3 fF against 64 fF)

The project's own checks on this database: clock-path slew passes at every
tree pin (0 of 2,225 over 0.5 ns, worst 0.161 ns), the scan shift
simulation passes all four chains of 345 flops, and the trunk report fails
with 151 wires on Metal2 and Metal3 away from pins (1,945 um) and 147
pin-access wires (224 um) on its 93 trunk nets::

    clknet_5_6_0_g_bank\[0\].u_bank.clk   trunk  Metal2  129.24 um  next to clkbuf_leaf_11_...
    clknet_5_12_0_g_bank\[0\].u_bank.clk  trunk  Metal3  110.88 um  next to clkbuf_5_12_0_...

The long ones are on nets of the fifth level, which drive leaf buffers and
registers at once. The global router takes a net with register pins for a
leaf and does not hold it to Metal4 and Metal5. A buffer in front of those
registers would make such nets pure trunks. Pin access on Metal1 to Metal3
cannot be avoided, since every tree cell's pins are on Metal1.

Not checked in this run: the ECO stage's result, which is not the signed
database.
