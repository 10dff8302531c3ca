Coaldale-BLM integration notes
==============================

Coaldale-BLM is delivered as one hard block, ``blm_top``, in IHP SG13G2. It
holds four placements of the channel partition ``blm_channel`` in a row along
its north edge, and the top's own logic in a spine along its south edge, with
the pattern table at the spine's centre and the turn history at its east end.
Both levels are closed at 120 MHz at the long-life grade. What the block
does at its ports and registers is given in the *Coaldale-BLM interface*, and
how it is built in the *Coaldale-BLM specification*.

Figures that name a run come from the run of release 1.0 (channel-r3 for
the partition, top-r3 for the top), of release 1.1 (channel-r4, top-r4), of
release 1.2 (channel-r5, top-r5), of the repair layout (channel-r8,
top-r8) or of the decap layout (channel-r9, top-r9), which is the repair
layout with its ECO stage run again and differs from it only in decaps,
filler and power.

Placing the block
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 2,926.56 x 2,007.18 um (5.87 mm2, run top-r8). Releases 1.0 to 1.2
       are 2,928.48 x 2,010.96 um and run top-r7 2,928.48 x 2,014.74 um.
       In both, the east pins lie 1.92 um and the south pins 0.96 um
       further east, and in releases 1.0 to 1.2 the west edge's ``smp_``
       pins lie 0.84 to 3.36 um further south
   * - Orientation
     - R0 only
   * - Layers
     - Metal1 to TopMetal2
   * - Signal pins
     - 454 on the west edge and 71 on the east edge, on Metal3, and 168 on
       the south edge, on Metal2
   * - Supply pins
     - ``VDD`` and ``VSS`` on TopMetal2 (see Supplies)

Place the block in R0. The pin edges are part of the specification, and any
other orientation moves the sample bus, the link-framer ports or the
AXI4-Lite ports off their edges. The pin orders in ``doc/pins/`` hold for R0.

The abstract obstructs every layer from Metal1 to TopMetal2 over the outline
from y = 0 to 1,988.28 um (run top-r3), so none of your wiring can cross the
block. The strip of 22.68 um along the north edge is left open in the
abstract. The block's rows start 20.16 um inside the west and
east edges and 18.90 um inside the south edge, so the block needs no placement
halo.

Inside the block, the partitions and SRAMs leave the following layers free
above them. The top uses them for its grid and its wiring, which is why the
abstract obstructs all layers.

.. list-table::
   :header-rows: 1

   * - Object
     - Lower-left corner (um), orientation
     - Size (um)
     - Obstructed
     - Free above, used by the top
   * - ``u_channel0`` to ``u_channel3``
     - (20.16, 521.64), (752.16, 521.64), (1,484.16, 521.64),
       (2,216.16, 521.64), R0
     - 692.16 x 1,466.64, with 39.84 um channels between them
     - Metal1 to TopMetal1
     - TopMetal2, for the supply straps alone
   * - Pattern table (512x16)
     - (1,197.60, 18.90), MX
     - 236.80 x 191.34
     - Metal1 to Metal4
     - Metal5 (a macro grid of 1.6 um straps at 24 um pitch, and signals),
       TopMetal1 and TopMetal2
   * - Turn history (512x64)
     - (2,123.52, 18.90), MX
     - 784.48 x 191.34
     - Metal1 to Metal4
     - As for the pattern table

Pins
----

Every bus is placed in bit order along its edge, so that the front-end
deserializer, the link framer and the interconnect can reach it without
crossings. ``doc/pins/`` gives each edge pin by pin, with direction,
position from the block's origin, layer, width, pitch, and the clock and
budget that time it. The tables are written from the routed top by
``make handoff-pins``, and ``make signoff`` fails when the routed pins
differ from them.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, layer
     - Span (um)
     - Order
   * - ``tim_inject``, ``tim_turn``
     - West, Metal3
     - y = 33.60 to 34.44
     - ``tim_turn`` to the north
   * - Channel c: ``smp_data[112c]`` to ``smp_data[112c+111]``, then
       ``smp_valid[c]``
     - West, Metal3
     - y = 59.64 to 153.72 for channel 0, 120.12 higher for each further
       channel, up to 420.00 to 514.08 for channel 3
     - Bits ascending from south to north, the channels in order from south
       to north
   * - ``ro_data[0]`` to ``ro_data[63]``, ``ro_valid``, ``ro_last``,
       ``ro_ready``, ``prm_permit[0]`` to ``prm_permit[3]``
     - East, Metal3
     - y = 278.04 to 336.84
     - South to north
   * - AXI4-Lite: AW, W, B, AR and R channels
     - South, Metal2
     - x = 1,028.16 to 1,142.40
     - Channels from west to east, each bus ascending
   * - ``rst_core_n``, ``rst_axi_n``, ``clk_axi``, ``clk_core``
     - South, Metal2
     - x = 1,449.60 to 1,452.48
     - West to east
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[20]``,
       ``scan_out[0]`` to ``scan_out[20]``
     - South, Metal2
     - x = 1,485.12 to 1,526.40
     - West to east

The samples come in on the west edge, one quarter of the spine for each
channel. Channel 3, whose partition stands farthest east, has the northern
quarter, so that its bus passes above the pattern table at the spine's
centre rather than over it, where only Metal5 is free. The permits and the
readout leave on the east edge next to the history and the readout logic,
and the AXI4-Lite, clock, reset and test pins sit on the south edge at the
spine's centre, where the slot timer, the registers and the clock roots
are. The sample pins stand 0.84 um apart (two Metal3 tracks) and the south
pins 0.96 um apart (two Metal2 tracks).

An input pin's net has no diffusion inside the block, so its antenna ratio
depends on your wiring to it. The LEF gives each pin's gate area for your
check. Inside the block no gate reads above the kit's 200 when no driver's
diffusion is counted (run top-r5), but your wire adds to the ratio of the
gates behind each input pin, and in release 1.1 two sample inputs
(``smp_data[214]`` and ``smp_data[215]``) read 202.0 and 200.3 from the
block's own wiring alone. Reach the west pins on Metal3 or higher from a
driver close by, or put a diode at the pin, and run your antenna check on
those nets whole.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. The SRAMs'
logic and array supplies are joined to ``VDD`` inside. The supply pins are
horizontal TopMetal2 straps that cross the whole block, with ``VDD`` and
``VSS`` alternating every 30 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centre of the lowest and highest strap
     - Extent
   * - ``VSS``
     - 33
     - 10 um
     - 60 um
     - y = 28.9 and 1,948.9 um
     - x = 20.16 to 2,908.32 um
   * - ``VDD``
     - 33
     - 10 um
     - 60 um
     - y = 58.9 and 1,978.9 um
     - x = 20.16 to 2,908.32 um

Inside the block the straps drop to the spine's TopMetal1 straps (4 um wide
at 60 um pitch) and to the partitions' TopMetal1 supply pins (2.2 um wide,
``VDD`` and ``VSS`` 30 um apart).

Join your grid at the strap ends. Continue each strap on TopMetal2, at the
same height and width, across the 20.16 um margin to your grid at both the
west and the east edge. Feed both ends, because the block's IR-drop figures
were taken with each strap held at 1.2 V along its whole length. A strap has
4.2 ohm end to end (14.5 mohm per square) and carries about 4.0 mA of the
block's 132.2 mA. Fed from both ends it adds about 2.1 mV (0.18%) at its
middle, and fed from one end about 8.4 mV (0.70%).

Note that the abstract obstructs TopMetal2 over the whole outline, the
margins included, although the layout holds no TopMetal2 beyond the strap
ends. If your grid tool will not draw the extensions there, trim that
obstruction to x = 20.16 to 2,908.32 um, which matches the layout.

Where a TopMetal2 line wider than 5 um runs beside another for more than
50 um, the two must be at least 5 um apart (the kit's rule TM2.bR). The
extensions keep the 20 um gaps of the straps. The outer straps lie 23.9 um
from the south edge and 27.06 um from the north edge, so your lines outside
the outline meet the rule.

The specification's static IR-drop limit of 2.5% on each rail is shared
between the block's levels, because their drops add. Each level is measured
from its supply pins at the workload's activity, at which the block draws
158.6 mW (27.6 mW in each partition).

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``blm_channel``
     - 1.5%
     - 0.15% (1.76 mV)
     - channel-r3
   * - ``blm_top``
     - 1.0%
     - 0.05% (0.65 mV)
     - top-r3

The drop in your grid down to the straps, and along the straps from where
you feed them, adds to these. With the measured figures it may reach 2.30%
(27.6 mV) before the total at the block's cells passes 2.5%.

Clocks
------

``clk_core`` and ``clk_axi`` enter side by side at the south centre
(x = 1,452.48 and 1,451.52 um, Metal2). ``clk_core`` comes from the chip PLL
at 8.333 ns. ``clk_axi`` must be ``clk_core`` divided by two in the clock
generator, with each of its rising edges on a rising edge of ``clk_core`` at
the pins, as the *Coaldale-BLM specification*, Clocks, gives. The block has
no synchronizer between the two domains, because their paths are timed. Both
clocks must therefore come from the same generator, and neither may be
switched to another source alone. In the ``shift`` mode both pins take the
same 40 ns clock.

The block is timed with the two edges aligned at the pins. Skew that you
leave between the pins comes out of the slack of the paths between the
domains. The worst of these at the fast corner (run top-r3) are 0.077 ns of
hold from ``clk_axi`` to ``clk_core`` and 0.235 ns of hold from ``clk_core``
to ``clk_axi``. ``clk_core`` may therefore reach its pin at most 0.07 ns after
``clk_axi``, and ``clk_axi`` at most 0.23 ns after ``clk_core``.

The insertion delay from each clock pin to the registers is given below,
with the long-life derate as the block is signed off. Each cell gives the
smallest and largest latency, with the mean in parentheses.

.. list-table::
   :header-rows: 1

   * - Clock, registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk_core``, top (6,377)
     - 1.802 to 2.769 (2.353)
     - 1.176 to 1.778 (1.517)
     - 0.825 to 1.236 (1.061)
   * - ``clk_core``, partitions (4 x 1,380)
     - 2.211 to 3.082 (2.487)
     - 1.443 to 1.984 (1.623)
     - 1.016 to 1.401 (1.144)
   * - ``clk_axi``, top (99)
     - 2.158 to 2.588 (2.372)
     - 1.363 to 1.634 (1.499)
     - 0.930 to 1.118 (1.025)

These figures (run top-r3) were read in OpenSTA from the routed netlist with
sign-off's extraction at each corner, the ``func`` constraints and the
partition's Liberty view as its model. Each is the clock arrival at a
register's clock pin less the arrival at the clock port. The partition rows
add the partition's own latency, read the same way from its routed netlist,
to the arrival at its clock pins, which lies between 0.773 and 0.950 ns at
the slow corner. The top means agree with the clock arrival figures in the
sign-off report.

The port budgets count from the clock edge at the block's registers, at the
mean latency of the top's registers on that clock, not from the clock pins.
Your registers on these interfaces must see the clock at that time, so your
tree must reach the block's clock pins earlier by that mean. Without the
derate, the means at the slow corner are 2.27 ns (``clk_core``, top), 2.40 ns
(``clk_core``, partitions) and 2.28 ns (``clk_axi``), which you can give your
tree builder as the insertion delay behind each clock pin.

Interfaces and budgets
----------------------

The budgets below are the share of the clock period that your side may use
outside the block, from the *Coaldale-BLM specification*, Port budgets. The
minimum delay is zero on all ports with a budget, so the block holds for data
that changes no earlier than the clock edge at its registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - Samples and timing
     - ``smp_data[447:0]``, ``smp_valid[3:0]``, ``tim_turn``, ``tim_inject``
     - West
     - ``clk_core``
     - Input 40% (3.333 ns)
   * - Readout stream
     - ``ro_data[63:0]``, ``ro_valid``, ``ro_last``, ``ro_ready``
     - East
     - ``clk_core``
     - Input and output 65% (5.416 ns)
   * - Permits
     - ``prm_permit[3:0]``
     - East
     - ``clk_core``
     - Output 65% (5.416 ns)
   * - AXI4-Lite
     - ``s_axi_*``, 16-bit address, 32-bit data
     - South
     - ``clk_axi``
     - Input and output 45% (7.500 ns)
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - South
     - Chain 20 on ``clk_axi``, the rest on ``clk_core``
     - Input and output 40%
   * - Resets
     - ``rst_core_n``, ``rst_axi_n``
     - South
     - Each in its domain
     - Asynchronous, at most one period of its domain to the synchronizer

The readout stream does not hold back the sums. A 16-word FIFO covers a stall
of ``ro_ready`` of about 20 cycles from empty, and a longer stall drops
words, which the window's trailer counts. The transfer rules of the
interfaces are in the *Coaldale-BLM interface*.

Resets
~~~~~~

Both resets are synchronized inside the block, so you can assert and release
them at any time, alone or together, while both clocks run. ``rst_core_n``
must stay low for at least 8 ``clk_core`` cycles and ``rst_axi_n`` for at
least 4 ``clk_axi`` cycles. The AXI slave follows ``rst_axi_n`` two
``clk_axi`` cycles after the pin, and the core follows ``rst_core_n`` four
``clk_core`` cycles after it, so the slave closes its ports before the core
enters reset. What a reset of one domain alone does is given in the
*Coaldale-BLM interface*, Clocks and resets.

``prm_permit`` falls as soon as ``rst_core_n`` is low, without a clock, so the
reset that you drive must be free of glitches. After a core reset the permits
stay low until each enabled channel is armed again. That takes the first
``tim_turn``, a prologue turn, a valid baseline from the gap slots of the next
turn, and the slot 0 at which the channel arms. When slot 0 is a gap slot
and the channel's phase is 16 or more, it arms at the slot 0 one turn after
the first marker, and its permit rises 6,159 ``clk_core`` cycles (51.3 us)
after that marker. Otherwise it arms a turn later, and the permit rises
12,303 cycles (102.5 us) after the first marker at the earliest.
The machine-protection system will see them low for that time after each
core reset.

Scan
~~~~

The block has 21 chains, assigned as the *Coaldale-BLM interface*, Test,
gives. Chains 0 to 15 hold 345 flops each, chains 16 to 18 hold 1,594,
chain 19 holds 1,595 and chain 20 holds 99. To shift, do the following:

1. Hold ``rst_core_n`` and ``rst_axi_n`` high, because ``test_mode`` bypasses
   the synchronizers and a low reset would clear the chains.
2. Set ``test_mode`` and ``scan_en`` high.
3. Drive both clock pins with the same 40 ns clock.
4. Shift for 1,595 cycles, then set ``scan_en`` low for the capture cycles.

``scan_en`` opens the partitions' root clock gates, so the chains shift
whatever ``CONTROL`` holds. Hold ``scan_en`` and ``test_mode`` low in mission
mode.

Spare cells
~~~~~~~~~~~

Both levels hold islands of spare cells for a metal-only change: 26 in each
partition and 47 in the top's spine (release 1.2, runs channel-r5 and
top-r5). An island's cells are named ``spareNN_`` and a function
(``nand2``, ``nor2``, ``o21ai``, ``a21oi``, ``xnor2`` or ``a22oi``,
``inv``, ``buffer``, ``flop``, ``clock_gate``), and its tie cells
``spareNN_tieK``, each driving the net ``spareNN_lowK``. Every input of a
spare is tied low and every output is open, so a change cuts one pin from
its tie net at a time. The cells and tie nets carry ``dont_touch``, except
the flops and clock gates. A spare flop that you put to use stays off the
scan chains, and the logic that only it observes or controls must be listed
as untested by scan.

Long-life grade and trunk rule
------------------------------

The block is closed at the long-life grade of the *Coaldale-BLM
specification*, Constraints, at every corner. The grade is a late cell derate
of 1.134 (5% OCV and 8% aging), an early cell derate of 0.95, net derates of
1.05 and 0.95, and a maximum transition of 1.0 ns on data nets and 0.5 ns on
clock nets. The standalone SDC files carry the derates and the transition
limits. The Liberty views carry no derate, because the timing-model writer
ignores it, so apply the grade's derate to the block's instance as to your own
cells.

Every clock trunk net, from the clock pin to the last buffer level, is routed
on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing, twice the kit's
minimum, and only leaf nets use other layers. Each level is handed over with a
trunk report. It lists each trunk net with its driver, load count, routing
rule, routed length on each layer and the widths used. The top's report also
gives a line for the net that feeds each partition's clock pin, which is a
trunk net. It then lists each wire that departs from the rule, split into
wires away from pins and pin-access wires within 2 um of a tree cell's pin,
and it ends with a PASS or FAIL line and the totals. If your chip is closed at
the same grade, route the nets that feed ``clk_core`` and ``clk_axi`` as
trunks under the same rule, because the block's report stops at its clock
pins.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Measured (testbench, run top-r3)
   * - Latency from the first sample of a slot at the pins to the permit
     - At most 24 ``clk_core`` cycles
     - 16 cycles, at phase 7, where the wait for the slot's last word is
       longest
   * - Throughput
     - One slot per channel every 3 cycles, four channels, no stall
     - 3 cycles a slot, 0 dropped slots

Hand-off views
--------------

``make handoff`` writes ``build/handoff/LEVEL/`` for ``blm_channel`` and
``blm_top`` from the routed databases that sign-off read, with the trunk
report of the project's checks. It stops when the pin orders in ``doc/pins/``
no longer match the routed top. ``MANIFEST.txt`` in each folder lists the
files with their checksums.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Contents
   * - ``LEVEL.gds``
     - GDS
     - Full layout. The top's contains the partitions and SRAMs.
   * - ``LEVEL.lef``
     - LEF
     - Abstract with pins, supply pins and an obstruction over the outline.
       Each input pin carries the gate area on its net inside the level
       (``ANTENNAGATEAREA``) and each output pin the diffusion area of its
       drivers and diodes (``ANTENNADIFFAREA``), so your antenna check can
       judge the wires to the pins. The level's own wires to the pins are
       not given.
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Liberty
     - Timing model of the routed level, without derate. The top's views
       rest on the partition's Liberty model and are estimates.
   * - ``LEVEL.v``
     - Verilog netlist
     - Routed, with scan and the spare cells, without fill, decap and tap
       cells. The top's
       netlist instantiates ``blm_channel`` as a separate module.
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - SPEF
     - Sign-off's extraction. The top's covers the top's nets, and the
       partition's covers the inside of each placement.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - SDC
     - Standalone constraints resolved on the routed layout, with the
       long-life derates, the transition limits and the port budgets. Port
       delays name a register near the mean clock latency as their
       reference. Enable recovery and removal checks in your timer.
   * - ``LEVEL_trunks.txt``
     - Trunk report
     - As described under Long-life grade and trunk rule
   * - ``pins/``
     - Pin orders
     - The three files of ``doc/pins/``, at the top only

Each SRAM has slow, typical and fast views in the kit, so no figure rests on
a typical-only SRAM model. Note that the SRAMs' fast views are characterized
at -55 C and the standard cells' fast corner at -40 C, and the fast timing
uses both as they are. The top's sign-off timing uses the partition's
Liberty model. The project's flat timing across the hierarchy, which reads
both routed netlists, passes in both modes at both corners, with a worst hold
slack of +0.012 ns (run top-r3).

Rebuilding and re-signing
-------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - Builds both levels to GDS with their abstracts, partition first, then
       runs the sign-off command on each level and the project's own checks.
       It takes hours.
   * - ``make handoff``
     - Writes the hand-off folders from the routed databases.
   * - ``signoff run signoff/blm_channel.toml``, then
       ``signoff run signoff/blm_top.toml``
     - Runs the sign-off command alone on the current databases. Run the
       partition first, because the top's levels check reads its run.
       Add ``--release`` for the release bars.

If you change the partition, rebuild it and its abstract before the top,
because the top reads the partition's LEF and Liberty. A level is signed off
when its run ends with ``SIGNOFF PASS``. ``SIGNOFF OPEN`` means that each
failure is on the pending list in ``signoff/pending``.

Open at hand-off
----------------

The decap layout (runs channel-r9 and top-r9) is signed off: both levels
end ``SIGNOFF PASS`` with ``--record``, and all 30 of the project's checks
pass. It is the repair layout of commit 6d9541c (runs channel-r8 and
top-r8) with the ECO stage of commit 57d7861 run again on its routed
databases, which puts a decap in every run of free sites that takes one.
It has not been through the release bars or the hand-off, so release 1.3
is not made yet. Release 1.2 (commit 5a0b555) is signed off: in
its run (channel-r5, top-r5) both levels end ``SIGNOFF PASS`` with
``--record`` and at the release bars, and all 28 project checks pass.
Release 1.0 (commit 39e7845) is signed off too; release 1.1 (commit
f840971) is not. What stays open is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Required
     - Decap layout
   * - Decoupling
     - Ten times the switched capacitance
     - 6.24 times in the partition and 3.83 at the top, which is what the
       free sites hold: every run of free sites that takes a decap holds
       one
   * - STATUS bit 1 against a timing error in the same cycle
     - Set wins, as the *Coaldale-BLM interface* states
     - The bench sweeps the error over every cycle around the write, but
       cannot tell from the pins which cycle is the coincident one
