ECO stage on the routed partition (eco-stage)
=============================================

The ECO stage (``flow/common/eco.tcl``) was run on a copy of the
partition's routed database of run channel-p4 with sign-off's parasitics
of that database, at 4 threads, through the flow's ``run`` target as
``make channel-eco`` calls it. The top was not run.

Cause
-----

The detailed router reads every regular net of the database and writes
every one back. With the trunk rule taken off for the run, as the script
did, the trunks came back at the default width (``TAPER`` on every
segment), and the Metal4 riser of ``clk_core`` from the port to its first
via collapsed to a point::

    - clk_core ( PIN clk_core ) ( delaybuf_0_clk_core A ) ( clkbuf_0_clk_core A ) + USE CLOCK + NONDEFAULTRULE longlife_trunk
      + ROUTED Metal5 TAPER ( 268800 14280 200 ) ( 278400 * 200 )
      NEW Metal4 TAPER ( 268800 420 0 )

Sign-off's routing check on that result::

    fail opens: 1 of 19421 signal nets open: clk_core (port clk_core on Metal4 at 268.800 0.400 um does not reach clkbuf_0_clk_core/A)

The script also repaired against its own margins and OpenSTA's fanout
count, which includes antenna diodes. On this database, which passes
sign-off, it added 11 hold buffers and one fanout buffer.

Fix
---

* The stage first reads the slack, slew and capacitance that sign-off
  judges. When nothing fails, it writes the database unchanged.
* Otherwise it repairs only what fails, takes the wires off the nets of
  changed cells and routes them again. Every trunk keeps its rule and is
  made a special net for the detailed route, with its shapes as special
  wires, so the router treats it as fixed metal. Its own wire and guides
  are set aside and put back afterwards.
* The access points of the routed design are cleared before the route.
  With special signal nets the router otherwise crashed while writing
  them (signal 11 in ``dbITerm::setAccessPoint``).
* The router runs once a session. A second ``detailed_route`` in the same
  session rejected guides that a fresh session accepted (DRT-0218), so
  antennas on the new wires are reported and not repaired.

Holding every untouched net, and not only the trunks, was tried first. The
router then could not reach some pins next to held wires and left four
shorts on Metal2. Freeing the nets beside those pins gave up to 459
spacing violations against the special wires, which the router judges
differently from regular ones.

Results
-------

The repair case was forced with a copy of the script that repairs hold
below 0.05 ns, since the partition passes sign-off (hold +0.013 ns at the
fast corner). Nets are compared by their DEF entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script before
     - Now, nothing to repair
     - Now, repair forced
   * - Cells added
     - 12
     - 0
     - 11
   * - Nets changed, of 19,409
     - every trunk rewritten
     - 0 (ODB and DEF byte-identical)
     - 37 (22 rerouted, 15 moved aside)
   * - Trunk nets changed, of 93
     - 93 (width lost)
     - 0
     - 0
   * - Router violations at its end
     - 0
     - not run
     - 0
   * - Sign-off routing check
     - 1 open, 1 minimum area
     - not run, database unchanged
     - 0 open, 0 shorts, 2 spacing
   * - Sign-off antenna check
     - not run
     - not run
     - 1 net (ratio 239, limit 200)
   * - Run time
     - 2 min
     - 12 s
     - 2 min 18 s

Open
----

In the forced run the router put two moved neighbours closer to a held
trunk than the LEF spacing (Metal2 at 428.160 848.165 um, Metal4 at
477.120 915.785 um), although it reported no violation. A new hold buffer
net breaks the antenna rule. Neither the top, where one pin is over the
slew limit, nor a full sign-off run on an ECO result was run, and the
flow's final report and GDS of the ``eco`` variant were not made.

Shared hold
-----------

The stage now holds the trunks with the procedure that the detailed-routing
stage uses (``flow/common/trunk_hold.tcl``), in place of its own copy. That
procedure takes each patch's extent from the encoded wire: the wire path
iterator gives a patch the size of its via's landing, so a copy made from it
left the patches' real ends out of the router's view, and in a trial of the
partition's detailed routing the router ran other nets into them (6 shorts
and 14 spacing faults in sign-off's routing check, against none once the
extent was read). ``make signoff`` runs the stage on both levels, and
sign-off, the abstracts and the hand-off read its variant ``eco``.

In the release run
------------------

On the partition (channel-r1) the stage read setup +0.169 ns and hold
+0.031 ns from sign-off's extraction and wrote the database unchanged. On
the top (top-r1) it read hold -0.020 ns at the fast corner, changed 22
cells, took the wires off 44 nets and routed them again with the 752 trunks
held (101 violations in the first pass, 0 in the fourth). One rerouted net
(``smp_data[320]``, at ``hold20892/A``) then broke the antenna rule on
Metal5 at a ratio of 552 against 200, which the stage cannot repair in its
own session. The antenna step (``flow/common/eco_antenna.tcl``), added for
it and run in a session of its own, put in one diode and routed it with no
violation and no antenna left. Sign-off of the result passes every check
(hold +0.044 ns).

Forced repair with the release flow
-----------------------------------

The forced repair was made again on a copy of the partition of run
channel-r2 (commit 0a840a1), with the stage as released and its antenna
step, at 4 threads. The copy of ``flow/common/eco.tcl`` differed only in
its hold bars: it repaired below +0.05 ns with a margin of 0.08 ns, since
the partition reads +0.026 ns at the fast corner. The result was then
reported, streamed and signed as a variant of its own
(``signoff run signoff/blm_channel.toml -D variant=ecoforced``), and the
trunk report was run on sign-off's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Forced repair, channel-p4 (first stage)
     - Forced repair, channel-r2 (released stage)
   * - Cells changed, nets routed again
     - 11, 37
     - 44, 88
   * - Hold at the fast corner, before and after
     - not signed
     - +0.026 ns, +0.079 ns (sign-off)
   * - Antenna step
     - not part of the stage
     - no violation, database kept
   * - Sign-off
     - routing 2 spacing, antenna 1 net
     - SIGNOFF PASS, 29 checks (DRC, LVS, routing and antennas clean)
   * - Trunk report
     - not run
     - PASS, 93 nets, 0 departures, closest gap 0.440 um (Metal4) and
       0.435 um (Metal5)

The two spacing faults of the first forced run are not repeated: with the
patches' real extents held, the router leaves every trunk its double
spacing. At the top, the repair of top-r1 (22 cells) is the only one that
has been made.
