Trunk report with pin access and spacing (trunk-report)
=======================================================

The trunk report of runs channel-p4 and top-p6 counted every trunk wire
below Metal4 as a departure, including the short wires by which a trunk
reaches the Metal1 pin of a tree cell. It did not measure the double
spacing of the rule at all. At the top this gave 1,872 departures, of which
1,009 were pin access.

Change
------

``scripts/trunk_report.tcl`` now applies the trunk rule of the
*Coaldale-BLM specification*, Clock tree, as follows.

* Wire on Metal1 to Metal3 whose two ends lie within 2.0 um of one pin of a
  tree cell or one clock port of the level, on the same net, is pin access.
  So are the vias (Via1 to Via3) and landing pads of a stack down to such a
  pin. Pin access is listed with its count and length but is not a
  departure.
* Every other wire off Metal4 and Metal5 is a departure, as is a via or pad
  away from pins that lies on no such wire. Nets without routing or without
  ``longlife_trunk``, and Metal4 or Metal5 wire narrower than 0.40 um, are
  departures as before.
* Every trunk wire, via landing and patch on Metal4 and Metal5 is measured
  to the nearest shape of another net or object on its layer: wires and
  vias of other nets (other trunk nets included), supply wiring, pins and
  obstructions of cells and macros, the level's own pins and blockages.
  The distance is the edge-to-edge gap, diagonal at corners. A gap under
  0.42 um, twice the kit's minimum spacing, is a departure, listed once for
  each pair of objects and place.
* The rule in the database is checked against its file, and the file
  against twice the kit's minimum width and spacing.

Other nets' shapes are looked up in a 5 um bucket grid of the trunk shapes,
so the top takes 8 s at 2 threads. You run it as before::

    env LEVEL=blm_top ODB=build/signoff/blm_top/layout/final.odb \
        REPORT=build/signoff_checks/blm_top_trunks.txt \
        openroad -exit -no_init -threads 4 scripts/trunk_report.tcl

Results on the current layouts
------------------------------

Both levels were measured on the routed databases of channel-p4 and top-p6.

.. list-table::
   :header-rows: 1

   * - Figure
     - blm_channel before
     - blm_channel after
     - blm_top before
     - blm_top after
   * - Trunk nets
     - 93
     - 93
     - 728
     - 728
   * - Departures
     - 182
     - 79
     - 1,872
     - 867
   * - Wires away from pins
     - 79 (364.8 um)
     - 79 (364.8 um)
     - 863 (3,998.5 um)
     - 863 (3,998.5 um)
   * - Pin access wires
     - 103 (156.8 um), counted
     - 103 (156.8 um), allowed
     - 1,009 (1,253.0 um), counted
     - 1,009 (1,253.0 um), allowed
   * - Spacing departures
     - not measured
     - 0
     - not measured
     - 4
   * - Closest gap on Metal4, wire and via landing
     - not measured
     - 0.447 um, 0.525 um
     - not measured
     - 0.420 um, 0.275 um
   * - Closest gap on Metal5, wire and via landing
     - not measured
     - 0.440 um, 0.540 um
     - not measured
     - 0.420 um, 0.430 um
   * - Run time, 2 threads
     - 0.5 s
     - 2.9 s
     - 1.4 s
     - 8.1 s

The router keeps the rule's spacing on every trunk wire, and at the top the
closest trunk wires run at exactly 0.420 um from their neighbors. It does
not keep it at the Metal4 landings of the via stacks that come down to a
tree-cell pin. The top has four such places, each at a clock gate's ``CLK``
or a ``sg13g2_buf_16`` output::

    Metal4   0.42 um    8221       8  0.420 um   0.275 um    clknet_leaf_24_clk_core via at (1153.44 133.98) to net13220
    clknet_leaf_24_clk_core                      via  Metal4  0.275 um  (1153.68 133.98)  to net13220
    clknet_0_u_running_sums.g_channel\[0\].g_window\[3\].high_clock via  Metal4  0.275 um  (347.28 352.80)  to net510
    clknet_leaf_3_clk_core                       via  Metal4  0.326 um  (210.00 164.45)  to clknet_3_1_0_u_running_sums.g_channel\[3\].g_window\[4\].low_clock
    clknet_2_3_0_u_running_sums.g_channel\[0\].g_window\[2\].sum_clock via  Metal4  0.326 um  (1489.68 114.47)  to scan_out[6]

Bad inputs
----------

Each check was shown to fail once on a copy of the partition's routed
database, changed with odb. Every change went on the trunk net
``clknet_0_g_bank\[0\].u_bank.clk`` at the middle of its longest Metal4
run, at (270.24 250.11). Every case exits with status 1, and the counts
not named below stay at those of the unchanged partition.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - Away wire
     - A 20 um Metal3 wire through a Via3 from the run
     - 80 wires away from pins (384.8 um), the new one listed at
       (270.24 250.11) to (290.24 250.11)
   * - Narrow wire
     - A 10 um Metal4 wire at the default width along the run
     - 1 narrow, 0.20 um wide
   * - Spacing
     - A Metal4 wire of a new net ``spacing_probe``, 0.30 um from the
       run's edge
     - 1 spacing departure, 0.300 um, closest Metal4 gap 0.300 um
   * - Spacing to other objects
     - Metal4 wire at the rule width inside bank 0's macro, and a Metal5
       wire across a ``VDD`` strap
     - 4 spacing departures at 0.000 um: the macro's obstruction,
       ``VDD`` and two signal nets
   * - Rule and routing
     - Rule taken off the net, and routing off
       ``clknet_2_1_0_g_bank\[0\].u_bank.clk``
     - 1 net without the rule, 1 net without routing
   * - Rule in the database
     - ``longlife_trunk`` set to 0.30 um width and 0.21 um spacing on
       Metal5
     - 2 rule departures and 237 narrow Metal5 wires

The script must also fail where it cannot measure. It deletes an old
report first, so none of these leaves a report behind.

.. list-table::
   :header-rows: 1

   * - Input
     - Message
     - Exit status
   * - No database file
     - ``trunk_report: no file .../none.odb``
     - 1
   * - A text file as the database
     - ``database file is not an OpenDB Database``
     - 1
   * - A database cut off at 1 MB
     - ``[ERROR ORD-0054] odb file ... is invalid``, then OpenROAD crashes
     - 139
   * - A database without the rule (the partition's ``3_place.odb``)
     - ``trunk_report: the database has no rule longlife_trunk``
     - 1
   * - Flow settings without ``TREE_CLOCK_PORTS``
     - ``trunk_report: no TREE_CLOCK_PORTS in the environment or in ...``
     - 1
   * - ``TREE_CLOCK_PORTS=clk_missing``
     - ``Clock tree: no port clk_missing``
     - 1
   * - A rule file with a spacing value missing, in a copy of the tree
     - ``trunk_report: cannot read the layer values {Metal4 0.420 Metal5}``
     - 1

Open
----

* The away wires (79 and 863) and the four via landings at the top remain
  departures, so both levels still fail the report.
* The spacing measure checks the plain gap only. Run length, wide-metal and
  end-of-line rules are not applied, since the rule asks for the doubled
  gap alone.
* Metal fill is not in the database (the flow inserts none), so it is not
  measured. Shapes added to the GDS after the database are not seen.
* The changed databases and the short odb scripts that made them were kept
  in the build folder only. They are not part of the repository.

Patch extents
-------------

The wire path iterator gives a patch the size of its via's landing, while
the DEF of the same wire shows the patch running 0.57 um along the track
(``RECT ( -570 -100 0 100 )``). The report now takes every net's shapes
from the flow's own procedure (``wire_shapes`` in
``flow/common/trunk_hold.tcl``), which reads each patch's extent from the
encoded wire. On the layout of top-p6 the spacing departures rise from 4 to
7 and the closest gap on Metal4 stays 0.275 um. The bad inputs above were
read again with the change and each still fails on its own fault (80 away
wires against 79, 1 narrow wire, 5 and 2 spacing departures).
