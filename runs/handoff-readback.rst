Hand-off views and their read-back (handoff-readback)
=====================================================

The hand-off views of both levels were collected from the databases of runs
channel-p4 (commit 52b3c8c) and top-p6 (commit d1fc504) and loaded again
without the project's scripts. Each level gets one folder under
``build/handoff/`` with its GDS, LEF, Liberty at the slow, typical and fast
corners, Verilog netlist, SPEF at the slow and fast corners, one SDC for
each mode, clock trunk report and a manifest. The top's folder also holds
the pin orders.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Needs
     - Writes
   * - ``make handoff``
     - ``6_final.odb``, ``6_final.gds``, the LEF and the three Liberty
       views of each level (``make channel-abstract`` and
       ``make top-abstract``), sign-off's SPEF in
       ``build/signoff/LEVEL/parasitics/`` and the trunk reports in
       ``build/signoff_checks/``, all from ``make signoff``
     - ``build/handoff/blm_channel/``, ``build/handoff/blm_top/``
   * - ``make handoff-pins``
     - the routed top
     - ``doc/pins/blm_top_{west,east,south}.csv``
   * - ``make handoff-pins-check``
     - the routed top and ``doc/pins/``
     - nothing, and it fails on any difference
   * - ``make handoff-readback``
     - the output of ``make handoff`` and sign-off's ``report.json`` of
       each level
     - ``build/handoff/readback/``

``make handoff`` stops before it writes anything when an input is missing,
or when a view or an extraction is older than the routed database. It also
runs the pin check and stops when the committed orders differ from the top.
You can point it at other databases with ``CHANNEL_RESULTS``,
``TOP_RESULTS``, ``SIGNOFF_OUT`` and ``SIGNOFF_CHECKS_OUT``. The manifest
takes the commit of ``CHANNEL_RUN`` and ``TOP_RUN`` (channel-p4 and top-p6
by default at the time, channel-r3 and top-r3 since the release) from the
run table, and the checkout's commit for a run that
the table does not list. The targets were run here as
``make -f flow/handoff.mk``, with the default paths.

Standalone SDC
--------------

The project's SDC sources its parts and the sign-off command's helper, whose
``at_mean_arrival`` picks a reference register for every port budget from
the propagated clock latency. The hand-off SDC is therefore resolved on the
routed database with sign-off's extraction loaded, and written by
``write_sdc``. It holds every constraint, including the derates of 1.134,
0.95, 1.05 and 0.95, both transition limits, the uncertainty of each clock,
the case analysis and the budgets with their reference pins. The writer
stops when any of these is missing.

The first version picked the reference registers at the slow corner only.
At the fast corner sign-off picks other registers, and the top's worst hold
moved to a scan port path::

    Startpoint: scan_in[16] (input port clocked by clk_core)
    Endpoint: u_running_sums.g_channel[1].g_window[1].threshold_low_n[9]$_DFF_PN0_
                 0.0217   slack (MET)

That is 4.2% below sign-off's +0.022697 ns. The writer now loads the slow
and fast corners together, so the helper picks the register that lies
nearest the mean latency at both.

.. list-table::
   :header-rows: 1

   * - Figure (fast corner, ``func``)
     - Sign-off
     - Slow pick
     - Both corners
   * - ``blm_channel`` setup
     - +2.403027 ns
     - +2.380315 ns
     - +2.393327 ns
   * - ``blm_top`` setup
     - +1.754218 ns
     - +1.779815 ns
     - +1.754670 ns
   * - ``blm_top`` hold
     - +0.022697 ns
     - +0.021741 ns
     - +0.022697 ns

The netlist is written from the same database with every cell that has a
signal pin. The flow's ``6_final.v`` leaves out the antenna diodes (1,260 at
the top), whose pins the SPEF annotates. The written netlist is identical to
the one that sign-off exports.

Read-back
---------

``scripts/handoff_readback.py`` checks every file against its manifest's
sha256, links the top's netlist in OpenROAD with the partition's LEF and
Liberty from the hand-off folder, and times each level, mode and corner in
OpenSTA from the hand-off netlist, SPEF and SDC alone. A figure must come
within 2% of sign-off's, or within 1 ps where 2% is less. The timing session
enables recovery, removal and clock gating checks as sign-off does, because
these are timer settings and not part of an SDC.

::

    handoff_link: 34491 instances, 4 partitions, 0 without a Liberty view
    handoff_readback: blm_top: link clean
    handoff_readback: PASS, manifests, link and 16 slack figures

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Check
     - Slow, sign-off
     - Slow, hand-off
     - Fast, sign-off
     - Fast, hand-off
   * - ``blm_channel``, ``func``
     - setup
     - +0.185293
     - +0.185293
     - +2.403027
     - +2.393327
   * -
     - hold
     - +0.108389
     - +0.108389
     - +0.013429
     - +0.013429
   * - ``blm_channel``, ``shift``
     - setup
     - +15.051022
     - +15.051139
     - +16.653177
     - +16.643476
   * -
     - hold
     - +0.108354
     - +0.108354
     - +0.013457
     - +0.013457
   * - ``blm_top``, ``func``
     - setup
     - +0.174613
     - +0.174613
     - +1.754218
     - +1.754670
   * -
     - hold
     - +0.093504
     - +0.093504
     - +0.022697
     - +0.022697
   * - ``blm_top``, ``shift``
     - setup
     - +11.363191
     - +11.364428
     - +12.837670
     - +12.838123
   * -
     - hold
     - +0.093504
     - +0.093504
     - +0.022697
     - +0.022697

All slacks are in ns. The largest difference is 0.40%, on the partition's
recovery path from ``rst_core_n`` at the fast corner, whose budget refers
to a register other than sign-off's fast pick. Every figure of ``blm_top``
rests on the partition's abstract (its Liberty timing model), so the top's
figures are estimates in that sense. Flat timing across the hierarchy is
the project's own sign-off check. The SRAMs have Liberty views of their own
at all three corners, and no view here rests on a typical-only SRAM model.
Note that the fast SRAM views are characterized at -55 C and the cells at
-40 C.

Pin orders
----------

``scripts/pin_order.tcl`` lists every signal pin of the routed top in order
along its edge, north to south on the west and east edges and west to east
on the south edge, with its direction, centre, layer, width, pitch to the
previous pin and the clock and budget of the ``func`` constraints. The 454
west pins are on Metal3 at a pitch of 0.84 um, the 71 east pins on Metal3
and the 168 south pins on Metal2. To show that the check catches a moved
pin, a copy of the top's database was written with ``tim_turn`` moved
10.08 um north, and the check failed::

    pin_order: FAIL west: tim_turn y_um is 44.520 in the layout, 34.440 in the table
    pin_order: FAIL west: tim_turn pitch_um is 15.960 in the layout, 26.040 in the table
    pin_order: FAIL west: tim_inject pitch_um is 10.920 in the layout, 0.840 in the table
    pin_order: west edge, 454 pins in the table, 454 in the layout, 3 differences
    pin_order: FAIL, 3 differences between 6_final_moved.odb and the committed pin orders

It also exits with an error on a missing database or table, on the
partition's database, on a database whose pins have no shapes and on a
table line with the wrong number of fields.

Open and unchecked
------------------

* The typical corner was not timed in the read-back, since no SPEF is
  handed off for it.
* The trunk reports are handed off as sign-off's checks wrote them, and
  both still fail: 182 departures in the partition and 1,872 at the top, of
  which 79 and 863 are lower-layer wires away from pins.
* The routed pin order differs from the order that the integration notes
  give. On the west edge channel 3 is to the north and the bits of a channel
  are not in order, and the east edge mixes ``ro_data``, ``ro_valid``,
  ``ro_last``, ``ro_ready`` and ``prm_permit``. Every pin is on Metal3 or
  Metal2, none on Metal5 or Metal4. The tables in ``doc/pins/`` give the
  routed order.
* The manifest names the run and its commit from the run table. The
  databases themselves carry no commit, so that link is not checked.

The read-back of the release run's views is in the release record
(release-1.0).
