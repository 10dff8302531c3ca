Release 1.2 runs (channel-r5, top-r5)
=====================================

Release 1.2 is commit 5a0b555. It keeps release 1.1's spare islands, decaps,
antenna diodes and abstract antenna areas, and adds three changes to the
flow: the setup repair's chains of rebuffers are taken out after global
routing, the top's spare islands stand on a 180 um pitch, and antennas are
brought to the kit's ratio without driver credit by diodes that the ECO
stage places from the router's check of the routed wires, with an antenna
budget view of the partition for the top's flow. The RTL, constraints and
outline are those of release 1.0.

In a fresh clone of that commit, with an empty ``build/`` link, one script
ran ``make signoff``, ``make signoff-release``, ``make handoff`` and
``make handoff-readback`` in turn, at 8 threads for the flow, with no stop.
Its runs are channel-r5 and top-r5. Every project check passed and the
sign-off command passes both levels with ``--record`` and at the release
bars, so release 1.2 is signed off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - ``make signoff``
     - 205 min 26 s (183 min 34 s for release 1.1), with two trial runs sharing the 15 cores
     - SIGNOFF PASS on the partition (28 checks) and on the top (29) with
       ``--record``; all 28 project checks passed
   * - ``make signoff-release``
     - 28 min 48 s (18 min 34 s for release 1.1)
     - SIGNOFF PASS on the partition (29 checks) and on the top (30)
   * - ``make handoff`` and ``make handoff-readback``
     - 1 min 29 s and 1 min 2 s
     - Both hand-off folders with their manifests; read-back PASS
       (manifests, link and 16 slack figures)

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r4 (1.1)
     - channel-r5 (1.2)
     - top-r4 (1.1)
     - top-r5 (1.2)
   * - Setup, slow corner (ns)
     - +0.149
     - +0.145
     - +0.009
     - +0.215
   * - Hold, every corner and mode (ns)
     - +0.035
     - +0.035
     - +0.019
     - +0.011
   * - Clock-pin slew at the typical corner (ps)
     - 29.9
     - 29.8
     - 137.8
     - 134.4
   * - Cells placed and routed
     - 19,556
     - 19,574
     - 35,621
     - 35,474
   * - Cell area (um2)
     - 265,338
     - 265,545
     - 774,678
     - 776,023
   * - Power (mW)
     - 27.7
     - 27.7
     - 159.3
     - 160.0
   * - Leakage in the power run (uW)
     - 21.2
     - 21.2
     - 36.8
     - 36.7
   * - Static IR drop (%)
     - 0.13
     - 0.13
     - 0.09
     - 0.08
   * - Wire length (um)
     - 768,175
     - 768,199
     - 3,391,381
     - 3,409,557

The top's worst setup path is now ``u_running_sums.table_select[4]`` to
``u_running_sums.select_operand[14]`` (+0.215 ns). Its worst hold is a scan
link at the fast corner, ``u_running_sums.g_channel[1].g_window[4]
.threshold_high_n[2]`` to the scan input of ``u_sample_fanout.smp_data[295]``
(+0.011 ns). The partition's worst setup is bank 0's read path and its
worst hold bank 3's write data at the fast corner, as in release 1.1.

Rebuffer chains
---------------

The setup repair after global routing strings single-fanout ``rebuffer``
cells along a side path, one an iteration, while its estimate of the
endpoint stays short of the margin. In top-r4 nine such chains of 14 to 45
cells stood on the top's paths, and one of 28 cells carried the worst path
(+0.009 ns). The hook after global routing now takes every chain of four or
more out and repairs again. In top-r5 the hook found 192 rebuffers in such
chains and left none after the second repair. In channel-r5 it found 14,
and 13 stood again after the second repair; the partition's setup is
+0.145 ns. The top's setup rose to +0.215 ns, above the +0.10 ns at which the
release review asked for the path to be fixed at its cause.

Spare cells
-----------

The partition has 26 islands on a grid of 8 x 4 tiles (170.6 x 181.4 um),
and the top 47 on a grid of 11 x 17 tiles (169.9 x 179.4 um), each with
nine spares and three ``sg13g2_tielo`` cells. The project's check
(``scripts/spare_cells.tcl``) reads the signed databases::

    blm_channel: PASS reach: worst cell output673 at 135.4 um from island 02, limit 150 um, 19236 cells checked
    blm_channel: PASS share: 234 spare cells, 4481.6 um2, 1.25% of 18780 logic cells, limits 0.5% to 2.0%
    blm_channel: PASS ties: 0 faults, 78 tie nets
    blm_channel: PASS clocks_and_scan: 0 faults, 52 spare clock pins tied
    blm_top: PASS reach: worst cell u_running_sums.g_channel\[2\].g_window\[2\].held_value\[4\]$_DFF_PN0_ at 126.8 um from island 09, limit 150 um, 33667 cells checked
    blm_top: PASS share: 423 spare cells, 8954.1 um2, 1.27% of 33389 logic cells, limits 0.5% to 2.0%
    blm_top: PASS ties: 0 faults, 141 tie nets
    blm_top: PASS clocks_and_scan: 0 faults, 94 spare clock pins tied

The mix is that of release 1.1. The scan shift simulation counts the spare
flops apart (26 in the partition, 151 at the top with the four
partitions).

.. image:: pictures/channel-r5-spares.png
   :width: 30%

.. image:: pictures/top-r5-spares.png
   :width: 100%

Decoupling
----------

Decaps fill the free sites before detailed routing; the ECO stage's
antenna diodes each take the place of the nearest decap. The project's
check (``scripts/decap_figures.tcl``) reads::

    blm_channel: Decap cells: 22814 (sg13g2_decap_4 3256, sg13g2_decap_8 19558), 752.2 pF
    blm_channel: Switched capacitance per cycle: 160.2 pF, 100.9 pF of it in standard cells
    blm_channel: Ratio: 4.69, target 4.5
    blm_top: Decap cells: 33510 (sg13g2_decap_8 27150, sg13g2_decap_4 6360), 1077.1 pF
    blm_top: Switched capacitance per cycle: 284.5 pF, 258.9 pF of it in standard cells
    blm_top: Ratio: 3.79, target 3.5

Ten times the switched capacitance still does not fit in the free sites at
either level (``runs/release-1.1.rst``, Decoupling).

Antennas
--------

The project's antenna check without driver credit passes at both levels
with no item above the kit's limits (``scripts/antenna_strict.sh``, ratio
200, no tolerance above it)::

    blm_channel: antenna: PASS
    blm_top: antenna: 31 rules checked, 0 items above the kit's limits, 0 above the tolerance of 200 or not a ratio rule

In top-r4 five gates read 200.3 to 202.9. Three causes were found on its
database and on trial top-s2's:

* The router's check reads ratios up to 2.8% below the kit's deck, and the
  flow's repair after detailed routing judges the global routes, not the
  routed wires: on a routed top it found no gate even at a 50% margin while
  the check of the wires read 40 gates above 180. Four of the five gates
  read 196.5 to 199.8 in the router's check.
* The top's wire into a partition input charges a gate inside the
  partition, whose own wire the top's check does not see (the router does
  not read ``ANTENNAMAXAREACAR``). ``hold4949`` inside ``u_channel2`` read
  201.0, 29.9 of it from the top's wire.
* A gate on a held clock trunk can get no diode after routing, since the
  trunk's route is held.

The ECO stage now reads the router's check of the routed wires pin by pin
and puts a diode in place of the nearest decap beside every gate above 90%
of its ratio, which the router joins to the net's wires; it makes up to two
rounds, each in a session of its own. In channel-r5 the first round placed
3 diodes and in top-r5 26, the second found none over the margin, and both
routes ended with no violation. A first version took the wires of those
nets out as well, and its route of a top stalled for over 20 minutes at 12
violations; a first version in the route stage's own session stopped on
the held trunks' guides (DRT-0218). Both were dropped before this release.

The partition's abstract session also writes an antenna budget view for the
top's flow, in which each input pin's gate area is scaled by
(200 - 1.05 r) / 200, r being the largest ratio that the partition's own
wires give on the pin's net::

    Antenna budget: 157 gate areas of 157 input pins scaled, largest ratio inside 166.5, smallest factor 0.126

On top-r4's wires this view flagged exactly ``u_channel2/smp_data[84]`` and
no other partition pin. The abstract LEF and the hand-off keep the true
areas. The reader of the router's report stops on a line that it does not
know, an empty report or a ratio without its layer
(``tests/cases/antenna_margin_faults.tcl``, three faults stopped it, the
unchanged report of channel-r4 gave 2 pins).

Project checks
--------------

``scripts/signoff_checks.sh`` ran 28 steps in ``make signoff``, and all
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Trunk report, partition
     - PASS: 93 trunk nets, 17,425.1 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.440 um on Metal4 and Metal5, 2,095 vias and
       pads of pin access
   * - Trunk report, top
     - PASS: 737 trunk nets, 150,968.5 um, 100.0% on Metal4 and Metal5, no
       departure, closest gap 0.425 um (Metal4) and 0.420 um (Metal5),
       13,596 vias and pads of pin access
   * - Clock-path slew, every tree pin, both modes, slow and fast
     - PASS: worst 0.157 ns of 2,271 pins (partition), 0.208 ns of 10,849
       pins (top)
   * - Spare cells
     - PASS at both levels: reach 135.4 and 126.8 um, 234 and 423 spares
       (1.25% and 1.27%), ties, clocks and scan
   * - Decaps
     - PASS: ratio 4.69 (target 4.5) in the partition, 3.79 (target 3.5)
       at the top
   * - Antennas without driver credit
     - PASS at both levels
   * - TopMetal2 spacing (TM2.bR)
     - PASS
   * - Flat timing across the hierarchy
     - PASS in both modes at both corners: setup +0.145 ns, hold
       +0.011 ns, across the partition boundary setup +1.774 ns and hold
       +0.061 ns
   * - Targets
     - PASS: 9 of 9
   * - Pin orders of the top against ``doc/pins/``
     - PASS
   * - Scan shift through every chain
     - PASS: 4 chains of the partition (1,406 scan flops, 26 of them spares
       outside the chains) and 21 chains of the top (12,147 scan flops with
       the partitions, 151 of them spares)
   * - Four-state reset simulation
     - PASS: no control output unknown in 400 ``clk_core`` cycles after
       reset release

Clock-pin slew, a weakness found in a trial
-------------------------------------------

A clean run of the commit before these antenna changes (trial top-s3, a
fresh clone of 0a1f6c9, whose flow is that of 7f01668) ended with the top's
sign-off ``clocks`` check failing: five clock pins at the typical corner
read up to 157.7 ps against sign-off's 150 ps, at the registers of
``u_running_sums.g_channel[2].g_window[3]``. Its strict antenna check also
failed (worst 201.8), as expected without the ECO stage's diodes; its
setup was +0.277 ns and its spare reach passed.

The cause is the tree builder's split of a gated branch: it stops dividing
at eight sinks, however far apart they stand. The 49 registers behind that
window's gate spread over 1,276 um of the spine, and one leaf of six
registers spanned 638 um (545 um in top-r4, which read 137.8 ps). Release
1.2's layout reads 134.4 ps, so it passes, but only because its placement
left shorter leaves; the flow holds the clock-pin slew at the typical
corner to nothing by construction, since the constraints' clock-path limit
is 0.5 ns at the slow corner.

The commit after this release gives every leaf whose registers span more
than 400 um a copy of its buffer on the same parent net, which takes the
registers beyond the median along the leaf's longer axis. Trial top-s4 ran
it from top-r5's placement: 54 leaves of 400 to 778 um got a second
buffer, and the worst register clock pin at the typical corner, estimated
from the placement after the clock tree, fell from 216.5 ps on top-r5's
tree (which sign-off's extraction reads at 134.4 ps) to 114.4 ps. Setup
after the clock tree read -0.14 ns against top-r5's -0.15 ns at the same
stage. The trial went through global routing and was not routed, so it
has no sign-off figure.

Hand-off
--------

``make handoff`` wrote 11 files for the partition and 14 for the top, each
with a manifest. The commit in the manifests reads ``5a0b555+modified``,
since the recording sign-off run had rewritten ``runs/signoff.csv`` in the
checkout. Both LEFs carry antenna areas from the layout: 157
``ANTENNAGATEAREA`` and 94 ``ANTENNADIFFAREA`` statements in
``blm_channel.lef``, 551 and 214 in ``blm_top.lef``::

    Antenna areas of blm_top: 693 pins, 551 inputs with gate area, 132 outputs with diffusion area, 82 inputs with diffusion area, 10 unconnected inputs, gate 151.7035 um2, diffusion 290.3264 um2

The partition's antenna budget view stays in the build and is not handed
off. ``make handoff-readback`` linked the top's netlist with the
partition's LEF and Liberty (35,480 instances, 4 partitions, none without a
Liberty view) and timed each level's standalone SDC with its netlist and
SPEF. All 16 slack figures came back within the read-back's tolerance; the
largest difference is the partition's setup at the fast corner, 3.7 ps
(0.17% of 2.223 ns)::

    blm_channel	func	fast	setup	2.223457	2.219721	-0.17	ok

Open
----

Release 1.2 is signed off. What stays open:

* Ten times the switched capacitance in decaps does not fit in the free
  sites at either level (4.69 and 3.79 times).
* The top's clock-pin slew at the typical corner is held by placement, not
  by the flow (see above).
* A gate on a held clock trunk can get no diode in the ECO stage. None
  stood above 90% of its ratio in top-r5 or channel-r5.

Release 1.0 (commit 39e7845) and release 1.1 (commit f840971) stay
buildable from their commits.
