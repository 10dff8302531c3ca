Release 1.3 runs
================

Release 1.3 mends faults found in release 1.2's RTL and flow: history
writes around a realignment, the turn sum at a timing error, the valid
flags and trailer of a read-out cut by a realignment, the register safety
of an AXI reset, the clock feeds of the partitions under the trunk rule,
the source of the permit bits in ``STATUS`` and the baseline bits of a
re-enabled channel in ``STATUS``. It keeps the flow
changes made after release 1.2: clock leaves held within 360 um, the clock
trunks' antennas checked on their own wires before they are held, hand-off
manifests that name their commit and digests of the routed databases.

The decap layout, runs channel-r9 and top-r9, is signed off:
``signoff run --record`` ends SIGNOFF PASS on both levels, and all 30
project checks pass in the run. It is the repair layout, runs channel-r8
and top-r8 of commit 6d9541c, with the ECO stage of commit 57d7861 run
again on its routed databases, which puts a decap in every run of free
sites that takes one. The repair layout was signed off by the sign-off
command too, but 29 of its 30 project checks passed: the partition's
decap check failed at a ratio of 4.44 against the project's 4.5.
The repair layout replaced the first repair layout, runs channel-r7 and top-r7, which was
signed off the same way: ``signoff run --record`` ends SIGNOFF PASS on both
levels, 29 of the 30 project checks pass in the run, and the pin-order
check passes against pin tables written anew from that layout. It was built
in one checkout by the stages of ``make signoff`` at 8 threads, the
partition at commit bb73b63 and the top at commit 885b4f7.
The partition's RTL, constraints and settings did not change between the
two, and the shared hooks that did change act only on settings that the
partition does not make, so its databases are those that 885b4f7 builds:
its final DEF of the ECO variant has release 1.2's sha256 ``028d82fd...``.
The release bars, the hand-off and one uninterrupted run of a clean clone
were not run, so release 1.3 is not made yet.

Faults mended
-------------

Each design fault has a case in the project's bench that failed on the RTL
before its mend and passes after it. The failing lines below are from the
bench built on the RTL before the mend: commit 6253a58 for the two cases
around a window's header, 16fbb31 for the last row and bb73b63 for the
others. The cases run inside the existing runs, since the
bench allows twelve, and each prints its name as it starts.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Case (run)
     - Before the mend
   * - A turn that ends whole at a realigning marker, or up to about 50
       cycles before it, does not write its history entries
     - The timer dropped a turn start that coincided with a realignment,
       and the history restarted its sweep on the realignment, abandoning
       the turn's writes. The turn start now passes with the realignment,
       and the history writes a due turn at once (7e69b71).
     - ``realign_at_turn_end`` (turn_edges)
     - ``T(4) of channel 0 reads 000164ad, expected 0 (the entry held
       000164ad)``, the same on channels 1 to 3 and for T(7) with the
       marker 9 cycles late
   * - A timing error up to 11 cycles after a turn's end writes T(n) = 0
     - The running sums armed with the timer's undelayed unsure state, 12
       cycles ahead of the turn start on ``dcv_``. P, the catch-up flags and
       the window clears now follow the delayed state, while trips and the
       permit still stop at once (7e69b71).
     - ``error_after_turn_end`` (turn_edges)
     - ``error 0 cycles after turn 2: T(2) of channel 0 reads 00000000,
       expected 00000780``, on every channel and at o = 3 and 9
   * - A read-out cut by a realignment on its window's end carries the
       previous window's valid flags
     - The readout took its realignment branch before loading the finished
       window's damage. The trailer now takes the finished window's damage
       (7e69b71), and a timing error reaches the readout with the read-out
       flags, in the turn in which the marker was checked.
     - ``realign_at_window_end_3_turns``, ``_4_turns`` (markers)
     - ``window 16 cut at its end has trailer 5a0010f100000000, expected
       truncated with valid flags 0``
   * - A realignment in the cycle of a window's header leaves the header
       without a trailer
     - The readout ends a read-out only while it is reading, which the
       header sets a cycle later. The cut is now noted and the trailer
       written in the next cycle (e1baa38).
     - ``realign_at_window_header`` (markers)
     - ``header of window 22 is not followed by a trailer``
   * - A realignment between a window's header and its end carries the
       previous window's valid flags
     - Until the window start, the read-out's own damage is still
       accumulating. The trailer of a read-out that began before its window
       ended now takes that damage (e1baa38).
     - ``realign_after_window_header`` (markers)
     - ``window 24 cut 4 cycles before its end has trailer
       5a0018f100000000, expected its number, truncated and valid flags 0``
   * - An AXI reset at the end of a window register write writes LENGTH of
       channel 0, window 0
     - The window register address was decoded from the slave's request
       address, which the AXI reset clears at the edge that sets
       ``config_write``. It is now registered when the request is taken
       (c07c9d8).
     - ``axi_reset_in_window_write`` (reset_axi)
     - ``phase 1, rst_axi_n 2 cycles into the write (abandoned):
       LENGTH(0,0) reads 00000016, expected 0``
   * - A write that the slave never took is done at an AXI reset
     - The slave's accept states took the address and data without
       checking the valids. They now return to idle unless the valids are
       high (c07c9d8).
     - ``unaccepted_write_data_cleared``, ``_data_held`` (reset_axi)
     - ``INJECT_TURNS: register 0014 reads 00000000, expected 00000005``,
       and ``00000021`` with the data held
   * - STATUS samples the permit registers that the raw reset clears
     - STATUS read ``prm_permit``. It now reads a copy with the same next
       state that only the synchronized reset clears, and the reset
       waivers of the top's sign-off configuration say what the RTL does
       (c07c9d8).
     - ``status_at_core_reset`` (reset_core)
     - ``STATUS read taken 32.3 ns after rst_core_n fell answers 0 with
       0000f001, expected OKAY with 0000f0f1``
   * - STATUS shows a re-enabled channel's baseline as valid for a few
       cycles after the enable
     - The slot integrator's ready flags were frozen with the gated clock,
       and the deconvolver took the stale ``integral_ready`` at the first
       grid phase after the enable. STATUS reads ``dcv_ready`` without the
       delayed enable. The restart now clears the integrator's ready flags,
       and ``dcv_ready`` ignores the integrator in the restart cycle
       (6d9541c).
     - ``status_baseline_after_enable`` (enable_disable)
     - ``channel 1 enabled: STATUS read accepted at cycle 49351 (E + 6)
       reads 0000f0d1, bit 13 is 1, expected 0``, and the same on channels
       3 and 2

The reference model follows the interface in the same cases (e5dacf3,
bac85ba, and 6d9541c for a disabled channel's STATUS bit), and its new
checks fail on the model before and pass after. The
workload files that it generates are unchanged.

The feed of each partition's clock pin was routed as a leaf, outside the
trunk rule: the trunk list counted a net as a trunk only when it drove a
tree cell. A partition's clock pin now counts as a tree stage at the top
(5d49de0), so the four feed nets are routed, held and checked as trunks, and
the trunk report gives each a line. The report fails when a feed is moved
to Metal3 or when the old trunk list is used (``runs/trunk-feeds.rst``).

The decap layout
----------------

``insert_decap`` places decaps only in the gaps between two cells. The runs
of free sites at a row's ends and the empty rows beside the banks went to
the filler: in channel-r8's database after the trunk route, 255 runs of
eight or more free sites held 57,341 sites, and its final database held
7,062 ``sg13g2_fill_8``. Commit 57d7861 adds ``::fill_decap_runs``, which
walks every row on its site grid, with macros, their halos and hard
blockages taken as covered, and places ``sg13g2_decap_8`` and then
``sg13g2_decap_4`` in each run. It runs after ``insert_decap`` before
detailed routing and in the ECO stage, after the base stage's antenna
diodes, after each ECO antenna round and in the ECO fill. The ECO fill and
the antenna rounds take out only the filler cells first, since
``remove_fillers`` also takes the kit's decaps, which are of class CORE
SPACER like the filler; a first try with ``remove_fillers`` in the ECO fill
took out all 21,752 of the partition's decaps and put 29,963 back, and was
stopped and changed before its layout went further. Tried on a copy of
channel-r8's database after the trunk route, the new step placed 8,211
decaps and left no run of four or more free sites; on top-r8's it placed
627.

Commit cddcf19 makes the project's decap check also count the runs of
free or filler sites at least as wide as ``sg13g2_decap_4`` (1.92 um) and
fail on any. On channel-r8's final database it fails with 285 runs (57,507
sites) as well as on the ratio; on top-r8's with 56 runs (1,179 sites). The
case ``tests/cases/decap_run_faults.tcl`` takes one decap out of a final
database, leaving its sites free (``removed``) or to ``sg13g2_fill_4``
(``filled``); on copies of channel-r8's ECO database after the new fill the
check fails with one run (7 and 6 sites) and passes on the database
itself.

In a clone of 57d7861 whose ``build/`` held copies of channel-r8's and
top-r8's databases, ``make -o channel-final channel-eco``,
``channel-abstract``, ``make -o top-final top-eco`` and ``top-abstract``
ran at 8 threads (runs channel-r9 and top-r9; 13 and 43 min). The copies
held channel-r8's and top-r8's abstracts in the ECO folders, which the GDS
merge read as a second ``blm_channel``; they were taken out and the GDS
step run again. The partition's ECO stage again had nothing to repair and
its fill placed the decaps; its abstracts are byte for byte channel-r8's,
from which the top's earlier stages were built. The top's ECO stage made
the same repair as in top-r8 and placed 165 decaps in runs before its
route, and its antenna rounds placed 19 diodes and 1 as before, with 10
and 1 decaps in the runs that they left::

    ECO: nothing to repair, the routed database is written unchanged
    Decaps: 17472 filler cells removed
    Decaps: 8210 placed in runs of free sites
    ECO antennas: no gate over the margin, the database is kept
    final |       1 |       2 |        0 |      0 |     1 |    -0.0% |    0.089 |     -101.6 |        0.0 |      0 | u_running_sums.select_operand\[2\]$_DFF_PN0_/D
    Decaps: 165 placed in runs of free sites
    Antenna margin: 19 diodes on 18 nets
    Decaps: 10 placed in runs of free sites
    Antenna margin: 1 diodes on 1 nets
    Decaps: 1 placed in runs of free sites

The clone was then brought to cddcf19 and
``SIGNOFF_RECORD=1 scripts/signoff_checks.sh`` ran (96 min): 30 passed, 0
failed. The clone lies beside the project's work folder, so its lock check
passed. The verdicts::

    SIGNOFF PASS blm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r8
     - channel-r9
     - top-r8
     - top-r9
   * - Decaps (``sg13g2_decap_8``, ``sg13g2_decap_4``)
     - 21,752 (18,506, 3,246)
     - 29,963 (26,614, 3,349)
     - 34,086 (27,621, 6,465)
     - 34,262 (27,763, 6,499)
   * - Decap capacitance (pF)
     - 714.7
     - 1,004.1
     - 1,095.7
     - 1,101.4
   * - Ratio to the switched capacitance (160.9 and 287.2 pF)
     - 4.44
     - 6.24
     - 3.81
     - 3.83
   * - ``sg13g2_fill_8`` left
     - 7,062
     - 0
     - 126
     - 0
   * - ``sg13g2_fill_4`` left
     - 116
     - 0
     - 30
     - 0
   * - Runs of free or filler sites that take a decap
     - 285 (57,507 sites)
     - 0
     - 56 (1,179 sites)
     - 0
   * - Power (mW)
     - 27.832
     - 27.838
     - 161.000
     - 161.026

Every other figure that the sign-off command records is as in channel-r8
and top-r8 (``runs/signoff.csv``; the top's wire length reads 3.35184e+06
um against 3.35185e+06), and so are the project checks' timing, clock,
trunk, spare, antenna, scan and pin figures that the repair layout's
record below quotes. The picture of the routed top is
``pictures/top-r9-routed.png``.

The repair layout
-----------------

The restart mend changes the partition, so both levels were laid out
again. In a clean clone of 6d9541c with an empty ``build/`` link, one make
run took ``channel-final``, ``channel-eco``, ``channel-abstract``,
``top-final``, ``top-eco`` and ``top-abstract`` through in 185 min 51 s at
8 threads (runs channel-r8 and top-r8). The clone was then brought to
8ecfcdd, which adds the bench case, an interface sentence and the pin
tables written from top-r8 with ``make handoff-pins``, and
``SIGNOFF_RECORD=1 scripts/signoff_checks.sh`` ran the sign-off command on
both levels with ``--record`` and the project's checks (74 min). The
clone lies outside the project's work folder, so the lock check found no
lock there and reads N/A; ``signoff lock`` in the main checkout passes.

The synthesized partition is 108 cells smaller, so its outline is
691.68 x 1,462.86 um and the top's die 2,926.56 x 2,007.18 um. The order of
the pins is unchanged on every edge. The partition's ECO stage had nothing
to repair. The top's read setup -0.157 ns from sign-off's extraction on one
endpoint, and its repair took out one buffer, sized up two cells and
swapped one pin pair; two antenna rounds then placed 19 diodes and 1. The
partition's lines come first, then the top's::

    ECO before slow: setup 0.161 ns, hold 0.116 ns
    ECO before fast: setup 2.166 ns, hold 0.029 ns
    ECO: nothing to repair, the routed database is written unchanged
    ECO before slow: setup -0.157 ns, hold 0.117 ns
    ECO before fast: setup 1.768 ns, hold 0.009 ns
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.157 |     -102.1 |       -0.2 |      1 | u_running_sums.select_operand\[2\]$_DFF_PN0_/D
    final |       1 |       2 |        0 |      0 |     1 |    -0.0% |    0.089 |     -101.6 |        0.0 |      0 | u_running_sums.select_operand\[2\]$_DFF_PN0_/D
    Antenna margin: 19 diodes on 18 nets
    Antenna margin: 1 diodes on 1 nets

The sign-off command's verdicts::

    SIGNOFF PASS blm_channel: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blm_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r7
     - channel-r8
     - top-r7
     - top-r8
   * - Setup, slow corner (ns)
     - +0.145
     - +0.161
     - +0.357
     - +0.117
   * - Hold, every corner and mode (ns)
     - +0.035
     - +0.029
     - +0.014
     - +0.020
   * - Worst clock-pin slew, typical corner (ps)
     - 29.8
     - 30.0
     - 56.1
     - 54.4
   * - Longest clock leaf (um)
     - 206.6
     - 191.8
     - 356.1
     - 352.7
   * - Tree buffers, inverters and delay cells
     - 312
     - 311
     - 1,822
     - 1,838
   * - Cells in sign-off's count, buffers and ties aside
     - 15,858
     - 15,728
     - 20,347
     - 20,347
   * - Cell area (um2)
     - 265,545
     - 264,730
     - 775,660
     - 786,756
   * - Power (mW)
     - 27.7
     - 27.8
     - 159.9
     - 161.0
   * - Static IR drop (%)
     - 0.13
     - 0.12
     - 0.08
     - 0.08
   * - Wire length (um)
     - 768,199
     - 772,333
     - 3,340,100
     - 3,351,853
   * - Decaps (pF, times the switched capacitance)
     - 752.2, 4.69
     - 714.7, 4.44
     - 1,104.2, 3.89
     - 1,095.7, 3.81
   * - Spares, worst distance to an island (um)
     - 135.4
     - 124.2
     - 125.3
     - 124.1
   * - Mutants caught, all and control
     - 27, 18
     - 27, 18
     - 26, 19
     - 26, 19

The top's worst setup path is the one that its ECO stage repaired, from
``u_running_sums.step_channel_select[1]`` to ``select_operand[2]``
(+0.117 ns), and its worst hold the input ``smp_data[331]`` at the fast
corner (+0.020 ns). The partition's worst setup is a bank's read from its
SRAM (+0.161 ns) and its worst hold a bank's write data into the SRAM at
the fast corner (+0.029 ns). The partition feeds in the top's trunk
report::

    u_channel0/clk_core      u_channel0_clock_feed_net_5          yes    longlife_trunk      299.4      18.6     280.8  0
    u_channel1/clk_core      u_channel1_clock_delay_net_1015761   yes    longlife_trunk       13.7      13.7       0.0  0
    u_channel2/clk_core      u_channel2_clock_delay_net_1315764   yes    longlife_trunk       14.2      14.2       0.0  0
    u_channel3/clk_core      u_channel3_clock_feed_net_5          yes    longlife_trunk      272.2      18.5     253.7  0

The project's checks (``scripts/signoff_checks.sh``) passed 29 of 30
steps, the pin order against the tables of 8ecfcdd. The decap check of
the partition failed::

    decap_figures: blm_channel: Decap cells: 21752 (sg13g2_decap_4 3246, sg13g2_decap_8 18506), 714.7 pF
    decap_figures: blm_channel: Switched capacitance per cycle: 160.9 pF, 101.6 pF of it in standard cells
    decap_figures: blm_channel: FAIL: ratio 4.44 below 4.5

Some of the other lines::

    clock_leaves: blm_top: 1079 leaves, the longest 352.7 um, 0 over 400 um
    clock_slew: blm_top func slow: PASS, 0 of 10988 clock pins over 0.5 ns, worst 0.201 ns at clkbuf_0_u_running_sums.g_channel[0].g_window[4].sum_clock/A
    flat_timing: func fast: PASS, setup WNS 1.738 ns, hold WNS 0.022 ns, across the boundary setup 3.668 ns, hold 0.050 ns
    antenna: 31 rules checked, 0 items above the kit's limits, 0 above the tolerance of 200 or not a ratio rule
    spare_cells: blm_top: PASS reach: worst cell _21667_ at 124.1 um from island 18, limit 150 um, 34253 cells checked
    scan_flush: PASS blm_top: 21 chains, 12186 scan flops, 147 of them spares outside the chains, 1677 shift cycles at 40 ns
    pin_order: PASS, every pin matches the committed order
    Trunk antennas: the router's check read 1988 gate pins on 658 of 658 trunk nets, worst 31.9% of its ratio (u_running_sums.g_channel\[2\].g_window\[0\].u_sum_gate.u_cell/CLK on Metal4), 0 over 90%

The partition's decaps fell from 22,814 to 21,752, where the smaller core
and cell area took only about 2,500 um2 of free sites (some 170
``sg13g2_decap_8``): ``insert_decap`` left more runs of free sites to the filler, 6,786
``sg13g2_fill_8`` between other filler against 5,986 in channel-r7, in
different places from one run to the next. No fix was tried.

.. image:: pictures/top-r8-routed.png
   :width: 60%

The first repair layout
-----------------------

The partition ran ``make channel-eco`` and ``make channel-abstract`` at
commit bb73b63 (28 min to its ECO stage, 8 threads). The top ran ``make
top-final``, ``make top-eco`` and ``make top-abstract`` at commit 885b4f7,
and ``SIGNOFF_RECORD=1 scripts/signoff_checks.sh`` then ran the sign-off
command on both levels with ``--record`` and the project's checks. The
top's stages to its final report took 65 min at 8 threads. Its ECO stage
read setup +0.156 ns and hold +0.014 ns from sign-off's extraction and had
nothing to repair, and its two antenna rounds placed 3 diodes and then 1
on a net that the first round's routes had lengthened on Metal3::

    ECO before slow: setup 0.156 ns, hold 0.152 ns
    ECO before fast: setup 1.767 ns, hold 0.014 ns
    ECO: nothing to repair, the routed database is written unchanged
    Antenna margin: diode antenna_margin_23 at _27369_/D on net18210, 3.4 um away

The sign-off command's verdicts::

    SIGNOFF PASS blm_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS blm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - channel-r5 (1.2)
     - channel-r7
     - top-r5 (1.2)
     - top-r7
   * - Setup, slow corner (ns)
     - +0.145
     - +0.145
     - +0.215
     - +0.357
   * - Hold, every corner and mode (ns)
     - +0.035
     - +0.035
     - +0.011
     - +0.014
   * - Worst clock-pin slew, typical corner (ps)
     - 29.8
     - 29.8
     - 134.4
     - 56.1
   * - Longest clock leaf (um)
     - 206.6
     - 206.6
     - 779.5
     - 356.1
   * - Tree buffers, inverters and delay cells
     - 312
     - 312
     - 1,826
     - 1,822
   * - Cells in sign-off's count, buffers and ties aside
     - 15,858
     - 15,858
     - 20,217
     - 20,347
   * - Cell area (um2)
     - 265,545
     - 265,545
     - 776,023
     - 775,660
   * - Power (mW)
     - 27.7
     - 27.7
     - 160.0
     - 159.9
   * - Static IR drop (%)
     - 0.13
     - 0.13
     - 0.08
     - 0.08
   * - Wire length (um)
     - 768,199
     - 768,199
     - 3,409,557
     - 3,340,100
   * - Decaps (pF, times the switched capacitance)
     - 752.2, 4.69
     - 752.2, 4.69
     - 1,077.1, 3.79
     - 1,104.2, 3.89
   * - Spares, worst distance to an island (um)
     - 135.4
     - 135.4
     - 126.8
     - 125.3
   * - Mutants caught, all and control
     - 27, 18
     - 27, 18
     - 26, 20
     - 26, 19

The top's worst setup path is the port path from ``ro_ready`` to the
readout's read pointer (+0.357 ns), and its worst hold is
``u_running_sums.g_next[1].level_for_next[10]`` to
``turn_difference[45]`` at the fast corner (+0.014 ns). The crossing check
reads the waivers as written: one crossing for each reset pin to its
synchronizer, and four from ``rst_core_n`` to the permit registers, which
only the pins read now. The top's tree has 1,822 cells against top-s6's
1,929, since fewer leaves needed a copy (67 over 360 um as built, 0 after
two rounds, 95 copies).

The partition feeds in the top's trunk report::

    u_channel0/clk_core      u_channel0_clock_feed_net_5          yes    longlife_trunk      299.9      18.6     281.3  0
    u_channel1/clk_core      u_channel1_clock_delay_net_1115789   yes    longlife_trunk       14.8      14.8       0.0  0
    u_channel2/clk_core      u_channel2_clock_delay_net_1415792   yes    longlife_trunk       14.2      14.2       0.0  0
    u_channel3/clk_core      u_channel3_clock_feed_net_5          yes    longlife_trunk      271.8      16.0     255.8  0
    trunk_report: blm_top: PASS: 647 trunk nets (0 with dummy loads only, 4 feeding block clock pins), 151703.0 um routed, 100.0% on Metal4/Metal5, 0 departures ...

and the trunks' antennas, read on their own wires before they were held::

    Trunk antennas: the router's check read 1969 gate pins on 647 of 647 trunk nets, worst 53.5% of its ratio (clk_axi_delay_215782/A on Metal4), 0 over 90%

The global router gave up the trunk rule of the four feeds in its own
estimate (GRT-0273, to reduce congestion), but the trunks are routed alone
under the rule before every other net, and the report reads them at
0.40 um on Metal4 and Metal5 but for the 6.7 um of pin access at the four
pins.

The project's checks (``scripts/signoff_checks.sh``) passed 29 of 30 steps.
The pin-order check failed against the tables of release 1.2: the die grew
by 3.78 um to 2,014.74 um with the synthesized area (21,808 cells against
21,640), and every ``smp_`` pin of the west edge sat 0.84 um, one pitch,
north of its place in the table, with the order unchanged. The tables in
``doc/pins/`` were written anew from this layout with ``make handoff-pins``,
and the check passes against them. Some of the other lines::

    clock_leaves: blm_top: 1078 leaves, the longest 356.1 um, 0 over 400 um
    clock_slew: blm_top func slow: PASS, 0 of 10942 clock pins over 0.5 ns, worst 0.208 ns at clkbuf_leaf_42/A
    flat_timing: func fast: PASS, setup WNS 1.735 ns, hold WNS 0.011 ns, across the boundary setup 3.657 ns, hold 0.060 ns
    antenna: 31 rules checked, 0 items above the kit's limits, 0 above the tolerance of 200 or not a ratio rule
    spare_cells: PASS reach: worst cell input329 at 125.3 um from island 04, limit 150 um, 33791 cells checked
    scan_flush: PASS blm_top: 21 chains, 12190 scan flops, 151 of them spares outside the chains, 1677 shift cycles at 40 ns
    pin_order: FAIL, 456 differences between final.odb and the committed pin orders
    pin_order: PASS, every pin matches the committed order

The first two attempts of the top at global routing stopped in the hook
after it (see Rebuffer chains), and the top was run again from its clock
tree stage. The make run time is therefore given in stages: the partition
to its ECO stage 28 min, the top to its final report 65 min, its ECO stage
and abstract about 22 min, and both sign-offs with the project's checks
75 min, all at 8 threads.

.. image:: pictures/top-r7-routed.png
   :width: 60%

Rebuffer chains
---------------

Release 1.2 takes every chain of four or more rebuffers out after global
routing and repairs again. In this layout the setup repair had strung 295
such rebuffers at the top. Taken out inside the global router's
incremental session, the estimate read the worst path at -5.4 ns
(``u_running_sums.sum_held[38]``), and the repair that followed stopped the
flow with GRT-0229 (vertical edge usage 65533 against 3100, an underflow of
the incremental update), twice at the same edge. A first change kept the
chains whose path runs close to the distance between their ends, but 287 of
the 295 wandered by that rule and the stop came again. Trial top-s9 took
the chains out between incremental sessions and routed every net again
before the repair (``REBUFFER_CHAINS = reroute``): the estimate then read
-0.296 ns and the repair reached -0.262 ns with 55 rebuffers left in
chains, so the -5.4 ns came from the incremental update. The top keeps its
chains in this layout (``REBUFFER_CHAINS = keep``, -0.269 ns in the same
estimate), since top-s9 was stopped after its global routing to leave the
cores to top-r7, and sign-off reads its setup at +0.357 ns.

The first clean run
-------------------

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

* Release 1.3 itself: the release bars, the hand-off with its read-back
  and the route digest on the repair layout, in one uninterrupted run of a
  clean clone.
* The top's rebuffer chains stay; ``REBUFFER_CHAINS = reroute`` has run only
  to global routing (top-s9).
* No bench case withdraws ``ARVALID`` at the read-accept edge (lines 122
  and 123 of ``rtl/blm_axi_slave.sv`` are not covered), and mutant 9 of the
  top's draw, on the ``WRITE_ACCEPT`` case item in the logic of
  ``request_write``, survived.
* The trunk antenna check has placed diodes only with a forced margin; at
  the real margin no trunk gate came near it.
* The decap fill before detailed routing and after the base stage's
  antenna diodes has run only on copies of channel-r8's and top-r8's
  databases, not in a layout run; the decap layout took the new step in
  its ECO stage only.
* The bench's own model leaves a disabled channel's ``STATUS`` bit 12+c
  and ``CHANNEL_STATUS`` bit 0 unchecked outside
  ``status_baseline_after_enable``, which reads ``STATUS`` every 8 cycles.
