Release 1.1 runs (channel-r4, top-r4)
=====================================

Release 1.1 is commit f840971. It adds spare cell islands, decap cells in
the free sites, antenna repair with a margin, a diode at every SRAM clock
pin and antenna areas in both abstracts, and keeps the RTL, constraints and
outline of release 1.0. In a fresh clone of that commit, with an empty
``build/`` link, one script ran ``make signoff``, ``make signoff-release``,
``make handoff`` and ``make handoff-readback`` in turn, at 8 threads for the
flow, with no stop. Its runs are channel-r4 and top-r4. A trial of the same
flow from the uncommitted tree (channel-s1 and top-s1) came first, and gave
the same layouts.

The sign-off command passes both levels, with ``--record`` and at the
release bars. Two of the project's 28 checks fail at the top (the spare
reach and the strict antenna check), so the release is not signed off.
Both ECO stages found nothing to repair against sign-off's extraction and
wrote their databases unchanged. The netlists and DEF of both levels are
byte for byte those of the trial runs channel-s1 and top-s1.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - ``make signoff``
     - 183 min 34 s (140 min for release 1.0)
     - SIGNOFF PASS on the partition (28 checks) and on the top (29) with
       ``--record``; 26 of the 28 project checks passed, and the spare
       reach and the strict antenna check of the top failed
   * - ``make signoff-release``
     - 18 min 34 s
     - SIGNOFF PASS on the partition (29 checks) and on the top (30)
   * - ``make handoff`` and ``make handoff-readback``
     - 1 min 9 s and 49 s
     - Both hand-off folders with their manifests; read-back PASS
       (manifests, link and 16 slack figures)

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r3 (1.0)
     - channel-r4 (1.1)
     - top-r3 (1.0)
     - top-r4 (1.1)
   * - Setup, slow corner (ns)
     - +0.179
     - +0.149
     - +0.123
     - +0.009
   * - Hold, every corner and mode (ns)
     - +0.026
     - +0.035
     - +0.021
     - +0.019
   * - Cells placed and routed
     - 19,227
     - 19,556
     - 34,826
     - 35,621
   * - Cell area (um2)
     - 259,742
     - 265,338
     - 761,242
     - 774,678
   * - Power (mW)
     - 27.6
     - 27.7
     - 158.6
     - 159.3
   * - Leakage in the power run (uW)
     - 4.4
     - 21.2
     - 12.4
     - 36.8
   * - Static IR drop (%)
     - 0.15
     - 0.13
     - 0.05
     - 0.09
   * - Wire length (um)
     - 763,114
     - 768,175
     - 3,372,077
     - 3,391,381

Decaps are physical cells and are not counted in the cells or the cell
area. The cells and area of 1.1 include the spares and their tie cells.
Sign-off's power run is at the typical corner, where the decaps add about
17 uW in the partition and 25 uW at the top; at the slow corner they leak
4.2 uW and 6.0 uW (the cells' Liberty leakage, 197.3 pW for a
``sg13g2_decap_8`` and 98.6 pW for a ``sg13g2_decap_4``).

Spare cells
-----------

The partition has 26 islands on a grid of 8 x 4 tiles (170.6 x 181.4 um),
and the top 44 on a grid of 10 x 15 tiles (192.5 x 197.3 um), each with
nine spares and three ``sg13g2_tielo`` cells. The project's check
(``scripts/spare_cells.tcl``) reads the signed databases::

    blm_channel: PASS reach: worst cell output673 at 135.4 um from island 02, limit 150 um, 19224 cells checked
    blm_channel: PASS share: 234 spare cells, 4481.6 um2, 1.25% of 18768 logic cells, limits 0.5% to 2.0%
    blm_channel: PASS ties: 0 faults, 78 tie nets
    blm_channel: PASS clocks_and_scan: 0 faults, 52 spare clock pins tied
    blm_top: FAIL reach: worst cell _14632_ at 150.6 um from island 06, limit 150 um, 33879 cells checked
    blm_top: PASS share: 396 spare cells, 8382.5 um2, 1.18% of 33601 logic cells, limits 0.5% to 2.0%
    blm_top: PASS ties: 0 faults, 132 tie nets
    blm_top: PASS clocks_and_scan: 0 faults, 88 spare clock pins tied

Each island holds one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``, ``sg13g2_inv_2``,
``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``, with ``sg13g2_xnor2_1`` and
``sg13g2_buf_8`` in the partition and ``sg13g2_a22oi_1`` and
``sg13g2_buf_16`` at the top.

At the top, one repair buffer at the west end of the spine stands 150.6 um
from the centre of its island, 0.6 um over the reach. The islands stand
at the logic cell nearest each tile's centre, and the tiles of 192.5 um
leave up to 150.0 um already after global placement. Commit 7f01668, after
this release, sets the top's pitch to 180 um (11 x 17 tiles), which reads 123.6 um
when placed from the same global placement, and it has not been through a
full run.

The scan shift simulation counts the spare flops apart (26 in the partition,
44 at the top, 148 with the four partitions), and the floorplan check of CI
counts 26 spare flops outside the partition's chains with their clocks
tied. Both still fail on any other flop that is on no chain.

.. image:: pictures/channel-r4-spares.png
   :width: 30%

.. image:: pictures/top-r4-spares.png
   :width: 100%

The pictures mark the islands' cells (``make spare-pictures``).

Decoupling
----------

Decaps fill the free sites before detailed routing, also after the repairs
of the ECO stages, and the antenna repair after detailed routing takes out a
decap wherever it lands a diode on one (none did in either run). The
project's check (``scripts/decap_figures.tcl``) reads::

    blm_channel: Decap cells: 22827 (sg13g2_decap_4 3251, sg13g2_decap_8 19576), 752.7 pF
    blm_channel: Switched capacitance per cycle: 160.3 pF, 100.9 pF of it in standard cells
    blm_channel: Ratio: 4.70, target 4.5
    blm_top: Decap cells: 33744 (sg13g2_decap_4 6460, sg13g2_decap_8 27284), 1083.7 pF
    blm_top: Switched capacitance per cycle: 280.2 pF, 254.6 pF of it in standard cells
    blm_top: Ratio: 3.87, target 3.5

The usual first target of ten times is out of reach at both levels, since
every free site that takes a decap holds one. Ten times would take about
1.6 nF more in the partition and 1.7 nF at the top, 0.6 and 0.7 mm2 of
``sg13g2_decap_8``, and the top's die is already within 12,000 um2 of its
die-area goal. Detailed routing took twice as long with the decaps in place
(10.4 against 5.3 minutes in the partition, 46.8 against 23.5 at the top),
and routed to no violation at both levels. DRC is clean, and static IR drop
fell to 0.134% in the partition and rose to 0.089% at the top.

Antennas
--------

The project's antenna check without driver credit now holds every gate to
the kit's ratio of 200 (``scripts/antenna_strict.sh``, no tolerance above
it). The partition passes with no item above the kit's limits. The diode
beside each bank's clock pin removed the one gate of release 1.0, bank 2's
internal clock gate at 215.9. The top fails on five gates::

    antenna: 73 rules checked, 42 items above the kit's limits, 42 above the tolerance of 200 or not a ratio rule
    antenna: worst cumulative ratio 202.9

.. list-table::
   :header-rows: 1

   * - Gate
     - Net
     - Ratio without driver credit
     - Router's ratio
   * - ``_26574_`` (``sg13g2_a22oi_1``, register read multiplexer)
     - driven by a top buffer
     - 202.9 (Metal4)
     - under 100, with the driver's diffusion
   * - ``hold16176`` (``sg13g2_dlygate4sd3_1``)
     - ``smp_data[214]``, from the west edge
     - 202.0 (Metal5)
     - 198.1 (Metal5)
   * - ``u_running_sums...held_value[31]`` (scan flop)
     - its data, scan and reset inputs
     - 201.4 (Metal2)
     - under 100, with the driver's diffusion
   * - ``hold4949`` inside ``u_channel2``
     - the partition's ``smp_data[84]`` input
     - 201.0 (Metal4)
     - not judged inside the partition
   * - ``hold16087`` (``sg13g2_dlygate4sd3_1``)
     - ``smp_data[215]``, from the west edge
     - 200.3 (Metal4)
     - 196.5 (Metal4)

The four gates of release 1.0 (up to 203.6) are gone, but five others
stand just above 200. The flow's repair works with the router's check,
which credits any driver whose diffusion a lower layer already joins, and
which reads two of these nets far below the limit. The two sample-input
hold cells read 198.1 and 196.5, inside the margin of 10%, but only after
the second detailed route that the repair's own diodes needed, and the flow
repeats the repair only while a net fails the plain ratio. Meeting 200
without driver credit at the top needs a repair that judges as the strict
check does. A diode beside each hold cell of the sample inputs would cover
three of the five, and the other two need the strict check's result fed
back as an ECO. Neither was tried in this session.

Both abstract LEFs now carry antenna areas from the layout
(``scripts/lef_antenna.tcl``, run in each corner's abstract session)::

    Antenna areas of blm_channel: 267 pins, 157 inputs with gate area, 94 outputs with diffusion area, 0 inputs with diffusion area, 16 unconnected inputs, gate 20.3567 um2, diffusion 61.6884 um2

The 16 unconnected inputs are ``cfg_write_data[31:16]``, which reach no
cell. With these areas the sign-off command's antenna check of the top
judges the nets into the partitions, and its note of release 1.0 ("not
checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
blm_channel") is gone. The check passes at both levels. The generator fails
on a bad input (``tests/cases/lef_antenna_faults.tcl``, five cases).

Project checks
--------------

``scripts/signoff_checks.sh`` ran 28 steps in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Trunk report, partition
     - PASS: 93 trunk nets, 17,425.1 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.440 um on Metal4 and Metal5, 2,095 vias and
       pads of pin access
   * - Trunk report, top
     - PASS: 689 trunk nets, 136,342.5 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.422 um (Metal4) and 0.420 um (Metal5),
       13,071 vias and pads of pin access
   * - Clock-path slew, every tree pin, both modes, slow and fast
     - PASS: worst 0.158 ns of 2,271 pins (partition), 0.178 ns of 10,766
       pins (top)
   * - Spare cells, partition
     - PASS: reach 135.4 um, 234 spares (1.25%), ties, clocks and scan
   * - Spare cells, top
     - FAIL on reach (150.6 um against 150 um); share (1.18%), ties,
       clocks and scan pass
   * - Decaps
     - PASS: ratio 4.70 (target 4.5) in the partition, 3.87 (target 3.5)
       at the top
   * - Antennas without driver credit, partition
     - PASS: no item above the kit's limits
   * - Antennas without driver credit, top
     - FAIL: five gates at 200.3 to 202.9 (42 items over the layers, see
       Antennas)
   * - TopMetal2 spacing (TM2.bR)
     - PASS
   * - Flat timing across the hierarchy
     - PASS in both modes at both corners: setup +0.009 ns, hold
       +0.009 ns, across the partition boundary setup +1.763 ns and hold
       +0.067 ns
   * - Targets
     - PASS: 9 of 9
   * - Pin orders of the top against ``doc/pins/``
     - PASS
   * - Scan shift through every chain
     - PASS: 4 chains of the partition (1,406 scan flops, 26 of them spares
       outside the chains) and 21 chains of the top (12,144 scan flops with
       the partitions, 148 of them spares)
   * - Four-state reset simulation
     - PASS: no control output unknown in 400 ``clk_core`` cycles after
       reset release

26 steps passed and 2 failed, so ``make signoff`` ended with status 2
after 183 min 34 s.

Findings of the release review
------------------------------

The release review of commit 592dc82 raised four findings. Each was
answered in commit eb7149a or here.

* The README's Open list said that the integration notes' insertion delays
  and cross-clock skew came from run top-p6. They were measured on top-r3,
  and the README now says so. Every figure of the README, the integration
  notes and ``runs/release-1.0.rst`` was checked against the run that it
  names (88 entries). Three were wrong and were corrected: the partitions'
  lower-left corners and the north strap gap in the integration notes gave
  the die of top-p4 (y = 525.42 and 30.84 um, now 521.64 and 27.06 um), and
  the antenna item counted three gates of the top above 200 where the
  strict check of top-r3 lists four.
* The 9 ps between flat timing's worst hold (+0.012 ns) and sign-off's
  (+0.021 ns) compared two different paths. Sign-off's worst hold is the
  sample input ``smp_data[246]``, and it reads ``ro_data[34]`` at
  +0.044 ns. On that path the two timers differ by 32.7 ps, with every cell
  and net arc equal. The output budget is anchored on the register nearest
  the mean clock arrival, and flat timing counts the partitions' 5,536
  clock pins into that mean, which moves the anchor 32.7 ps later. With
  sign-off's anchor forced, flat timing reads +0.044 ns as well
  (``runs/top-r3-review.rst``).
* The top's growth from 20,217 synthesized to 34,826 placed cells is broken
  down by kind in ``runs/top-r3-review.rst``: scan conversion 94,000 um2,
  the clock tree 1,994 cells and 81,211 um2, hold buffers 2,514 cells and
  40,810 um2, repeaters and slew buffers 8,038 cells and 86,649 um2 (766
  cells and 13,639 um2 on the sample bus), antenna diodes 1,210 cells, ties
  and port buffers 853. Two classes are out of proportion. 1,761 of the
  hold buffers sit on scan links, because the chains are stitched by
  location alone and neighbouring flops often hang behind different clock
  gates. The clock tree is 36.5% of the added area, because every level is
  an ``sg13g2_buf_16``.
* The worst setup path of top-r3, from ``u_slot_timer.rd_line[68]`` to the
  enable of ``u_running_sums.g_channel[3].g_window[3].u_sum_gate``, was
  traced in ``runs/top-r3-review.rst``. The figures of the finding hold
  (gate clocked at 1.279 ns, launch at 2.676 ns, 1.397 ns lost), except
  that the eight ``sg13g2_buf_16`` are the tree builder's own balancing of
  the free registers against the gated ones, and that 15 repeaters carry
  the enable. In top-r4 this path has +0.397 ns.

The changes of this release took the top's setup from +0.123 to
+0.009 ns, on another path: from ``u_running_sums.select_operand[1]`` to
``u_running_sums.sum_held[13]``. Of its 10.28 ns of arrival, 4.03 ns are 28
single-fanout ``rebuffer`` cells (18 ``sg13g2_buf_1``, 9 ``sg13g2_buf_2``,
one ``sg13g2_buf_4``) that wander 697 um between two gates 16 um apart::

    10.1263 v rebuffer19744/X (sg13g2_buf_1)
    10.2842 v _15583_/Y (sg13g2_nor2b_2)
    10.2849 v u_running_sums.sum_held[13]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     0.0093   slack (MET)

The setup repair after global routing put them there one an iteration.
Its estimate held this endpoint at -0.058 ns (against the margin of
0.08 ns) for some 250 iterations while the buffer count grew, and the
top-r4 database holds nine such chains of 14 to 45 rebuffers, against one
of 31 in top-r3. The cause is the repair's rebuffering, not the clock tree
or the enable's launch. The fix takes every chain of four or more rebuffers
out after the hook's last repair and repairs again. Tried from top-s1's
clock tree, which is top-r4's (trial top-s2, 6 threads), it left one chain
of 24. Sign-off's timing step then read setup +0.326 ns (worst endpoint
``u_running_sums.sum_held[34]``) and hold +0.033 ns, against +0.009 and
+0.019 ns, and the ECO stage's own reading was +0.219 ns. Its DRC and LVS
were not run to the end, and the strict antenna check found three gates at
200.2 to 203.0. The fix is in commit 7f01668, after this release, and has not been through
a clean run.

Hand-off
--------

``make handoff`` wrote 11 files for the partition and 14 for the top, each
with a manifest. The commit in the manifests reads ``f840971+modified``,
since the recording sign-off run had rewritten ``runs/signoff.csv`` in the
checkout. Both LEFs now carry antenna areas: 157 ``ANTENNAGATEAREA`` and 94
``ANTENNADIFFAREA`` statements in ``blm_channel.lef``, 551 and 226 in
``blm_top.lef``::

    Antenna areas of blm_top: 693 pins, 551 inputs with gate area, 132 outputs with diffusion area, 94 inputs with diffusion area, 10 unconnected inputs, gate 147.2185 um2, diffusion 304.4234 um2

``make handoff-readback`` linked the top's netlist with the partition's
LEF and Liberty (35,627 instances, 4 partitions, none without a Liberty
view) and timed each level's standalone SDC with its netlist and SPEF. All
16 slack figures came back within the read-back's tolerance of 2% or 1 ps.
The largest difference is the top's hold at the fast corner, 0.62 ps
(3.2% of 19.5 ps), within the 1 ps floor::

    blm_top	func	fast	hold	0.019498	0.018878	-3.18	ok

Open
----

Release 1.1 is not signed off. Both levels end ``SIGNOFF PASS`` in the
sign-off command, but two of the project's checks fail at the top, and the
design is signed off only when both levels pass and every project check
passes. Both stand in ``signoff/pending``.

* Five gates of the top read 200.3 to 202.9 without driver credit (see
  Antennas).
* One repair buffer of the top stands 150.6 um from its island (see Spare
  cells).
* The top's setup of +0.009 ns is below the +0.10 ns at which the review
  asked for the path to be fixed at its cause. The cause is found and the
  fix is in commit 7f01668, tried in top-s2 only.
* Ten times the switched capacitance in decaps does not fit in the free
  sites at either level.

The next run is a clean ``make signoff`` of commit 7f01668. Release 1.0
(commit 39e7845) stays buildable from its commit and stays signed off.
