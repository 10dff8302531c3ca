Release 1.3 runs
================

Release 1.3 keeps release 1.2's design and adds four changes to the flow:
every clock leaf is held within 360 um by copies of its buffer, at both
levels; the clock trunks' antennas are checked on their own wires before
they are held; the hand-off manifests name their commit plainly; and a
digest of each level's routed database is written for a later rebuild to
be compared with. The RTL, constraints and outline are those of release
1.0.

Release 1.3 is not made yet. The first clean run, of commit a5c1a0e (runs
channel-r6 and top-r6), stopped in the top's ECO stage, which had a hold
miss to repair for the first time since decaps fill the free sites, and
whose filler then overlapped every decap. Commit 0c10f48 fixes that. The
routed databases of that run were taken on through the fixed ECO stage and
the sign-off checks as trial top-s6, which is not a release. The clean run
of main that makes release 1.3 is still to be made.

The clean run
-------------

In a fresh clone of a5c1a0e, with an empty ``build/`` link, one script ran
``make signoff NUM_CORES=8``, to be followed by ``make signoff-release``,
``make handoff``, ``make handoff-readback`` and ``make route-digest``. The
partition went through to its abstract, and the top through routing, in
120 min 37 s::

    ECO before fast: setup 1.662 ns, hold -0.010 ns
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO DPL-0056] Placed 33511 decap cells. Total capacitance: 0.000000
    ECO: 33571 cells changed, 130 nets to route again
    [INFO DPL-0001] Placed 51255 filler instances.
    [WARNING DPL-0005] Overlap check failed (35525).
    [ERROR DPL-0033] detailed placement checks failed.

Sign-off's extraction read a hold slack of -0.010 ns at the fast corner
(``u_sample_fanout.smp_data[244]``), so the ECO stage repaired for the first
time in a design with decaps. Its repair takes out the filler, decaps
included, legalizes the hold buffers and fills the free sites with decaps
again. Filler placed later in the same session ignored those decaps, since
the placer had built its grid at the legalization, which takes decaps for
filler, and put a filler cell on each of them. On top-r6's routed database
the sequence reproduces alone (35,603 overlaps), and with the filler placed
in a second session it places 19,064 cells and the check passes. The ECO
stage now writes its database without filler, and ``flow/common/eco_fill.tcl``
fills and checks it in a session of its own, at both levels. The
partition's ECO stage had nothing to repair, as in release 1.2.

The partition's databases of this run are byte for byte release 1.2's: its
final DEF of the ECO variant has the sha256 ``028d82fd...`` of channel-r5,
and its placement and every later stage came out the same. The top's
placement is also top-r5's (md5 ``801c2bae...`` of ``3_place.odb``). Only
the clock tree and what follows it differ.

Clock leaves
------------

The constraints hold every clock pin to 0.5 ns at the slow corner, and the
tree builder and the flow's repair build to that. Sign-off also holds the
registers' clock pins to 150 ps at the typical corner, which binds first.
In top-r5 the worst register clock pin read 0.175 ns at the slow corner and
134.4 ps at the typical one, a ratio of 1.30, so 150 ps at the typical
corner stands for about 0.195 ns at the slow corner. A clean run of the
commit before release 1.2 (trial top-s3) failed that check at 157.7 ps on a
leaf of six registers spanning 638 um, and release 1.2 read 134.4 ps only
because its placement left shorter leaves.

The cause is in how the tree builder divides a gated branch. It clusters
only the register net at each clock port (2,552 sinks at the top's
``clk_core``), in groups of up to eight within its default diameter of
50 um. A gated branch, such as the 49 registers behind one running-sum
gate, is divided by an H-tree until eight sinks remain, however far apart
they stand, and such a branch spreads over 1,276 um of the spine. Both show
in the log of the clock-tree stage::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 50.0 um.
    [INFO CTS-0027] Generating H-Tree topology for net u_running_sums.g_channel\[2\].g_window\[3\].sum_clock.
    [INFO CTS-0023]  Original sink region: [(502997, 20535), (1778442, 209535)].
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.

The clock-tree stage was run alone on a fresh placement of the commit
before this release (trial top-s5), which came out byte for byte equal to
top-r5's, once with the flow's settings and the hook's leaf split turned
off and once with each of the builder's own means. The slew figures are
estimates from placement parasitics, the slow one in the stage's session
and the typical one in a session of its own.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage of top-s5
     - Leaves over 400 um
     - Longest leaf (um)
     - Tree buffers
     - Their area (um2)
     - Worst register clock pin, estimated (ps)
   * - Builder alone, as the flow sets it
     - 54
     - 778
     - 1,826
     - 82,334
     - 228 slow, 216 typical
   * - Cluster diameter of 100 um
     - 55
     - 778
     - 1,812
     - 81,786
     - 228 slow
   * - Clock-path slew target of 0.25 ns
     - 54
     - 778
     - 1,826
     - 82,334
     - 228 slow
   * - Fanout limit of four
     - 72
     - 716
     - 4,073
     - 184,171
     - 161 slow
   * - Leaves split over 360 um (this release)
     - 0
     - under 360
     - 1,929
     - 87,006
     - 126 slow, 74 typical

A cluster diameter binds only the nets that the builder clusters, and the
slew target left the tree exactly as it was. A fanout limit of four makes
the H-tree divide one level further everywhere, which more than doubles the
tree buffers and still leaves leaves of two registers 716 um apart. The
hook therefore stays, for the one thing that the builder does not do, which
is to bound a leaf's span. It now splits a leaf over 360 um with a copy of
its buffer on the same parent, splits a parent that already drives eight
loads first, moves the buffer to the registers that it keeps, and measures
again after legalization, which stretched four leaves to 447 um in a first
version. In top-r6 it read::

    Clock tree: 67 leaves over 360 um as built, the longest 778 um
    Clock tree: round 1, 97 buffers copied, 5 leaves over 360 um after legalization, the longest 447 um
    Clock tree: round 2, 102 buffers copied, 1 leaves over 360 um after legalization, the longest 375 um
    Clock tree: round 3, 103 buffers copied, 0 leaves over 360 um after legalization, the longest 0 um

and in channel-r6 ``0 leaves over 360 um as built``. The sign-off checks
hold every leaf of the final layout to 400 um with
``scripts/clock_leaves.tcl``, which fails on top-r5 (54 leaves over 400 um,
the longest 779.5 um) and passes on channel-r5 (the longest 206.6 um).

The clock figures, before (release 1.2) and after (trial top-s6 for the
top, channel-r6 for the partition, whose databases are release 1.2's). The
slew at the typical corner is sign-off's, at the registers' clock pins; the
leaves and tree cells are from ``scripts/clock_leaves.tcl``; the insertion
delay is sign-off's mean register clock arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r5
     - channel-r6
     - top-r5
     - top-s6
   * - Worst clock-pin slew, typical corner (ps)
     - 29.8
     - 29.8
     - 134.4
     - 55.3
   * - Margin to sign-off's 150 ps (ps)
     - 120.2
     - 120.2
     - 15.6
     - 94.7
   * - Worst slew at any tree pin, slow corner (ns, limit 0.5)
     - 0.157
     - 0.157
     - 0.208
     - 0.207
   * - Leaves over 400 um
     - 0
     - 0
     - 54
     - 0
   * - Longest leaf (um)
     - 206.6
     - 206.6
     - 779.5
     - 367.5
   * - Tree buffers, inverters and delay cells
     - 312
     - 312
     - 1,826
     - 1,929
   * - Their area (um2)
     - 14,044
     - 14,044
     - 82,334
     - 87,006
   * - Clock power (mW)
     - 8.42
     - 8.42
     - 22.92
     - 23.61
   * - Insertion delay of ``clk_core``, slow, typical and fast (ns)
     - 1.637, 1.074, 0.758
     - 1.637, 1.074, 0.758
     - 2.459, 1.588, 1.111
     - 2.463, 1.590, 1.112
   * - Insertion delay of ``clk_axi``, slow, typical and fast (ns)
     - none
     - none
     - 2.423, 1.535, 1.055
     - 2.450, 1.552, 1.065

The worst clock pin of top-s6 is
``u_running_sums.g_channel[3].g_window[4].count_value[2]``, no longer on a
running-sum leaf. The 103 copies cost 4,672 um2 and 0.69 mW of clock
power.

Trunk antennas
--------------

A gate on a held clock trunk could get no diode in the ECO stage, since the
trunk's route is held. The detailed-routing stage now reads the router's
antenna check of the trunks' own wires right after they are routed alone,
gives every gate above 90% of its ratio a diode in place of the nearest
decap, routes the trunks again, and repeats up to three times before it
stops. The check read, in the runs of this release::

    Trunk antennas: the router's check read 325 gate pins on 93 of 93 trunk nets, worst 25.8% of its ratio (clkbuf_leaf_145_g_bank\[0\].u_bank.clk/A on Metal4), 0 over 90%
    Trunk antennas: the router's check read 2073 gate pins on 741 of 741 trunk nets, worst 48.0% of its ratio (u_running_sums.g_channel\[1\].g_window\[1\].u_sum_gate.u_cell/CLK on Metal4), 0 over 90%

so no trunk gate needed a diode at either level. The stage stops where the
check reads no trunk net. A first version matched the report's net names
without their escaped brackets and read 27 of the partition's 93 trunk
nets. With the margin forced to 80% on channel-r5's global routes (trial
channel-s5), the check placed a diode beside one gate in each of two
rounds, routed the trunks again after each, and ended with none over. The
trunk report takes a diode's pin as pin access, as a tree cell's.

Hand-off manifests and digests
------------------------------

Release 1.2's manifests read ``5a0b555+modified``, because the recording
sign-off had rewritten ``runs/signoff.csv`` in the checkout before ``make
handoff`` ran. ``scripts/handoff.sh`` now names the checkout's commit
plainly and lists each tracked file that differs from it by path, and the
read-back fails on a commit that the repository does not hold (it did on
``5a0b555+modified``). ``make route-digest`` writes the sha256 of each
level's final DEF, database and netlist of the ECO variant, and
``scripts/route_digest.sh --check FILE`` compares a rebuild with a digest
written before (it fails on one changed digest). Neither has run in a
release yet.

Trial top-s6
------------

The top's routed database of top-r6 went on through the fixed ECO stage,
its abstract and ``scripts/signoff_checks.sh`` (without ``--record``), with
channel-r6's views. The ECO stage placed 29 hold buffers, its two antenna
rounds 35 and 3 diodes, and every step passed. The sign-off command gives
SIGNOFF PASS on both levels (29 checks on the partition, 30 on the top). This is not a release: the run was not
one uninterrupted make from a clean checkout, and the release bars, the
hand-off and the digest were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r5 (1.2)
     - channel-r6
     - top-r5 (1.2)
     - top-s6
   * - Setup, slow corner (ns)
     - +0.145
     - +0.145
     - +0.215
     - +0.182
   * - Hold, every corner and mode (ns)
     - +0.035
     - +0.035
     - +0.011
     - +0.038
   * - Cells placed and routed
     - 19,574
     - 19,574
     - 35,474
     - 35,763
   * - Cell area (um2)
     - 265,545
     - 265,545
     - 776,023
     - 783,260
   * - Power (mW)
     - 27.7
     - 27.7
     - 160.0
     - 160.7
   * - Static IR drop (%)
     - 0.13
     - 0.13
     - 0.08
     - 0.07
   * - Wire length (um)
     - 768,199
     - 768,199
     - 3,409,557
     - 3,415,684
   * - Decaps (pF, times the switched capacitance)
     - 752.2, 4.69
     - 752.2, 4.69
     - 1,077.1, 3.79
     - 1,075.8, 3.73
   * - Spares, worst distance to an island (um)
     - 135.4
     - 135.4
     - 126.8
     - 127.0

The top's worst setup path is now the port path from ``ro_ready`` to the
readout's output clock gate (+0.182 ns), and its worst hold the output
``ro_data[42]`` at the fast corner (+0.038 ns). All 30 steps of the project's
checks passed, the two clock-leaf checks among them. Some of their lines::

    clock_leaves: blm_top: 1116 leaves, the longest 367.5 um, 0 over 400 um
    trunk_report: blm_top: PASS: 741 trunk nets (0 with dummy loads only), 166040.4 um routed, 100.0% on Metal4/Metal5, 0 departures ...
    antenna: 31 rules checked, 0 items above the kit's limits, 0 above the tolerance of 200 or not a ratio rule
    flat_timing: func fast: PASS, setup WNS 1.626 ns, hold WNS 0.013 ns, across the boundary setup 3.635 ns, hold 0.065 ns
    spare_cells: blm_top: PASS reach: worst cell u_running_sums.g_channel\[2\].g_window\[2\].held_value\[4\]$_DFF_PN0_ at 127.0 um from island 09, limit 150 um, 33949 cells checked
    scan_flush: PASS blm_top: 21 chains, 12147 scan flops, 151 of them spares outside the chains, 1667 shift cycles at 40 ns

The ``make signoff`` time of the clean run is not known, since it stopped; the
partition and the top to routing took 120 min 37 s at 8 threads with no
other run on the cores.

Open
----

* The clean run of main that makes release 1.3, with ``make
  signoff-release``, the hand-off, the read-back and the digest.
* The trunk antenna check has placed diodes only with a forced margin; at
  the real margin no trunk gate came near it.
