Coaldale-BLM integration notes
==============================

Coaldale-BLM is handed over as one hard block, ``blm_top``, which contains
four placements of the hardened partition ``blm_channel``. Both levels close
at the long-life grade in IHP SG13G2. These notes give what you need to place
the block on the chip, connect it and time it. The behaviour at the ports is
given in the *Coaldale-BLM interface*, and the design, the floorplan and the
budgets in the *Coaldale-BLM specification*.

Hand-off views
--------------

``make signoff`` builds every view below from a clean checkout, with both
levels routed to GDS, and runs the sign-off command and the project's own
checks on them. The views of each level are in
``build/LEVEL/results/ihp-sg13g2/LEVEL/base/``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Variants
     - Notes
   * - GDS
     - ``blm_channel``, ``blm_top``
     - One
     - Layers up to Metal5 and TopMetal1 in the partition, up to TopMetal2 at
       the top.
   * - LEF
     - ``blm_channel``, ``blm_top``
     - One
     - Abstract with pins, supply pins and obstructions.
   * - Liberty
     - ``blm_channel``, ``blm_top``
     - Slow, typical and fast corners
     - Timing model of the routed level.
   * - Verilog netlist
     - ``blm_channel``, ``blm_top``
     - One
     - Routed, with scan. The top's netlist instantiates ``blm_channel`` as a
       separate module.
   * - SPEF
     - ``blm_channel``, ``blm_top``
     - One
     - Extracted from the routed layout with the kit's nominal rules. The
       sign-off timing scales its capacitance by 1.12 at the slow corner and
       by 0.88 at the fast one.
   * - SDC
     - ``blm_channel``, ``blm_top``
     - ``func`` and ``shift``
     - Each mode sources the long-life grade's constraint file, which holds
       the derates, the transition limits and the trunk rule.

The partition's Liberty views are written from its routed database with the
long-life constraints loaded, so their arcs carry the derate. Apply the
derate once along any path, either in the views or in your constraints.

Pins
----

The block's pins are on three edges. Their exact positions are in the LEF
view.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Order
   * - West, within the spine's height at the south end
     - ``smp_data``, ``smp_valid``, ``tim_turn``, ``tim_inject``
     - From north to south: channel 0 to channel 3, then ``tim_turn`` and
       ``tim_inject``. Within a channel, the data bits run in the order of
       the partition's ``smp_data`` pins from west to east, followed by the
       channel's valid.
   * - East, at the south end
     - ``prm_permit``, ``ro_valid``, ``ro_last``, ``ro_ready``, ``ro_data``
     - From north to south: ``prm_permit`` bit 0 to 3, ``ro_valid``,
       ``ro_last``, ``ro_ready``, then ``ro_data`` bit 0 to 63.
   * - South
     - ``s_axi_*``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - Clocks, resets, ``scan_en`` and ``test_mode`` at the centre, with the
       AXI4-Lite group beside them. The scan ports of chains 4c to 4c+3 lie
       below partition c, and those of chains 16 to 20 at the centre.

Pins are on Metal3 and Metal5 on the west and east edges, and on Metal2 and
Metal4 on the south edge. Place your side of the sample bus in the same order
as the west edge, so that the bus enters without crossings, and keep the link
framer's pins in the order of the east edge. The port budgets that your side
must meet are in the *Coaldale-BLM specification*, Constraints.

Clocks
------

``clk_core`` comes from the chip PLL, and ``clk_axi`` is the clock
generator's divide-by-two of it, with the edge relation given in the
*Coaldale-BLM interface*, Clocks and resets. The block has no synchronizer
between the two domains, because the paths between them are timed. You must
therefore deliver both from the same generator, keep their rising edges
aligned at the block's pins, and never switch one to another source alone.
Inside the block both clocks reach their registers at a mean of about
2.4 ns after the pins at the slow corner (2.506 ns for ``clk_core`` and
2.448 ns for ``clk_axi`` in the clock-tree stage of run top-p6). The
block's timing was closed with the edges aligned at the pins and 0.25 ns of
setup uncertainty, so any skew that you add between the two pins comes out
of that uncertainty.

The AXI4-Lite ports are timed against ``clk_axi``, so time your side of them
on ``clk_axi`` and not on ``clk_core``. In the ``shift`` mode both clock ports
take the same 40 ns clock.

Resets
------

Both reset pins are synchronized inside the block, so you can assert and
release them at any time, alone or together. The minimum lengths and what a
reset of one domain alone does are given in the *Coaldale-BLM interface*,
Clocks and resets. Both clocks must run while a reset is low, because every
reset acts at a clock edge.

A low pulse on ``rst_core_n`` that is shorter than the minimum length may
reset part of the design, and it drops the permits at once (see below). The
reset that you drive must therefore be free of glitches.

After a core reset the permits stay low until each channel is armed again.
That needs the first turn marker, a prologue turn, a valid baseline from a
gap in the following turn, and the next slot 0. The permits of an enabled
channel therefore come up two turns after the first marker at the earliest.
The machine-protection system will see them low for that time after every
core reset.

Permit clear
------------

``prm_permit`` falls as soon as ``rst_core_n`` is low, without a clock. The
permit registers are cleared asynchronously by the raw reset pin, and this is
the only asynchronous path through the block. It is constrained by a maximum
delay with no hold check. Keep ``rst_core_n`` high during scan shift, or the permit registers
will not shift.

Scan
----

The block has 21 chains, listed in the *Coaldale-BLM interface*, Test. Chains
0 to 15 are the partitions' own chains, brought to the top ports unchanged,
and each chain lies in one clock domain. To shift, do the following:

1. Hold ``rst_core_n`` and ``rst_axi_n`` high.
2. Set ``test_mode`` and ``scan_en`` high.
3. Drive ``clk_core`` and ``clk_axi`` with the same 40 ns clock.
4. Shift for the length of the longest chain, then set ``scan_en`` low for
   the capture cycles.

``test_mode`` bypasses the reset synchronizers, so the resets follow the pins
while it is high. The root clock gates of the partitions are opened by
``scan_en``, so every chain shifts whatever ``CONTROL`` holds. Chains 0 to 15 hold 345 flops each, chains 16 to 18 hold 1,594, chain 19
holds 1,595 and chain 20 (``clk_axi``) holds 99, so a full shift takes 1,595
cycles. The project's scan shift simulation passes a pattern through every
chain of the routed netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and the SRAMs' logic and
array supplies are both joined to ``VDD``. The supply pins are the
horizontal TopMetal2 straps of the top, which cross the whole die.

The block's static IR-drop limit is used up inside the block, measured from
the TopMetal2 pins and shared between its levels as the *Coaldale-BLM
specification*, Power, gives. The drop in your grid down to those pins adds
to it, so you must budget it on your side. Your TopMetal2 lines over or
beside the block must keep the kit's TM2.bR spacing to the block's straps.
The block's power at the workload's activity is given below.

Clock-trunk report
------------------

Each level is handed over with a report that lists every clock trunk net,
from the root to the last buffer level, with the layers and widths of its
routing. The rule is Metal4 and Metal5 at double width and double spacing,
given in the *Coaldale-BLM specification*, Clock tree. The report counts the
departures from the rule at each level, and the block is complete only when
that count is zero at both levels. It is not zero yet (see below).

Figures
-------

Each figure comes from the sign-off command's run on the routed level (runs
channel-p4 and top-p6), or from the project's own checks on the same
layouts where the command does not measure it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blm_channel``
     - ``blm_top``
   * - Die
     - 692.16 x 1,466.64 um
     - 2,928.48 x 2,014.74 um
   * - Cells, cell area
     - 19,250, 259,996 um2
     - 34,485, 753,232 um2 (without the partitions)
   * - Worst setup slack, slow corner
     - +0.185 ns
     - +0.175 ns
   * - Worst hold slack, any corner and mode
     - +0.013 ns
     - +0.023 ns
   * - Mean clock latency at the slow corner
     - 1.629 ns (``clk_core``)
     - 2.408 ns
   * - Largest clock-path slew, slow corner
     - 0.169 ns
     - 0.163 ns
   * - Static IR drop
     - 0.14%
     - 0.09%
   * - Power at the workload's activity
     - 27.6 mW
     - 159.0 mW with the four partitions
   * - Trunk rule departures, wires away from pins
     - 79 (365 um)
     - 863 (3,999 um)

The partition's slow view gives a clock insertion delay of 1.34 ns to
1.99 ns (its shortest and longest clock tree path), from the registers
outside the root gate to the farthest gated ones. ``clk_core`` and
``clk_axi`` are balanced inside the block to the same mean latency, so drive
them with aligned edges at the pins as the *Coaldale-BLM interface* gives.
