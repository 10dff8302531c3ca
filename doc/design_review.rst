Coaldale-BLM design review
==========================

The architecture plan was reviewed against the statement of work by working
concrete cases through it and recomputing its budgets. Findings R1 to R9 come
from the first review and S1 to S6 from a second one. Each row gives the
failing case in the plan, its severity, the fix that the design now carries
and the testbench run or flow run that covers it. The rules that the fixes
set are those of the *Coaldale-BLM interface* and the *Coaldale-BLM
specification*.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a core reset, an enable or a write of L_w, H_w starts at zero
       but the turn-end update subtracts T(n - L_w) from a history that holds
       power-up data or turns never added. H_w keeps an offset, so the permit
       never falls, or falls after every rearm.
     - High
     - A fill count C_w per window is cleared with H_w, and nothing is
       subtracted until it reaches L_w. AXI cannot write the history.
     - ``+test=fill_and_length`` (lengths 1 to 4 turns)
   * - R2
     - With a channel disabled, writes to its phase and tap registers reach
       registers behind the stopped clock gate and are lost. A disable while
       ``dcv_valid`` or ``rd_valid`` is high freezes it high, and the top
       keeps adding a stale value.
     - High
     - The channel registers, the ``cfg_`` port and the valid registers are
       on the ungated clock. The valids are low while disabled, and the top
       also masks them with its delayed enable bit.
     - ``+test=enable_disable``, ``+test=registers``
   * - R3
     - A core reset falls during an AXI write to a core register. The slave
       cannot see the core reset, so the write is lost with OKAY or never
       answered.
     - High
     - The slave sees the core reset before the core logic does, accepts no
       transfer during it and answers an accepted one with SLVERR.
     - ``+test=reset_core``, ``+test=reset_crossing``
   * - R4
     - N = 1 and a channel is enabled again at slot 1,000. Entries 1,003 to
       2,047 are read out with old sums and entries 0 to 1,002 add to stale
       data. Two windows are wrong but one is marked.
     - Medium
     - Every window whose accumulation or read-out overlaps a core reset, an
       enable or a disable is marked damaged.
     - ``+test=enable_disable`` (N = 1 and 2), ``+test=reset_core``
   * - R5
     - An early marker at slot 1,948 realigns the counters at once. Entries 0
       to 2 miss their clear, 100 entries lose a turn, and all are marked
       valid. A marker one cycle off phase turns a bank write into a read.
     - Medium
     - The counters run freely after the first marker and later markers are
       only checked. A mismatch sets the sticky error bit and counts. S2
       replaces the plan's realignment at the window boundary.
     - ``+test=markers``
   * - R6
     - The top's 512x16 and 512x64 have supply pins on Metal4 only, and the
       top's grid used TopMetal1 and TopMetal2 alone. The pattern table at the
       west end left the 452-wire bus 169 um beside it.
     - Medium
     - Both top macros get a Metal5 grid. The table and the slot timer move
       to the spine centre, where the bus has shed two channels.
     - First placement of the top with global route (no spine overflow), and
       the grid and macro checks of sign-off at the top
   * - R7
     - The latency was counted from one sample. A slot's first sample waits
       up to 5 cycles on the fixed slot grid, so the depth is up to 19
       cycles, not 14.
     - Low
     - The latency table has a slot-collection row, and 5 cycles are left for
       closure.
     - ``+test=workload``, figure ``permit_latency_cycles`` at phase 7
   * - R8
     - A read-out runs from slot 2,045 of the last turn to slot 2,044 of the
       next, so with N = 1 a header sent at the window start would follow
       the words of entries 0 to 2.
     - Low
     - The read-out order and timing are stated, with the header ahead of
       entry 0's words.
     - ``+test=readout_stall`` (back-to-back windows at N = 1)
   * - R9
     - The SRAM read margin held only at the lightest clock slew and load.
       The 512x64 gives 6.48 to 6.58 ns and a scan flop needs about 0.3 ns of
       setup, which leaves 0.3 to 0.5 ns.
     - Low
     - A read budget per macro with the setup, the read register within
       about 20 um of DOUT, a clock-pin slew near 0.2 ns, and early SRAM
       clocks where needed.
     - First placement of the partition and of the top, with every macro's
       read path and slack
   * - S1
     - The marker moves three cycles late for good. Realignment cuts a turn to
       three cycles, in which most reads of old turn sums cannot happen, so
       H_w is updated with leftover values and stays wrong, hiding later
       losses.
     - High
     - Channels are disarmed from the first timing error. Realignment starts
       a new prologue turn and clears P, H_w and C_w of every channel, so no
       cut turn reaches a sum.
     - ``+test=markers`` (a loss after realignment trips as after a reset)
   * - S2
     - N = 4,096 and the marker moves by 100 slots in a window's first turn.
       The timer keeps its count for up to 210 ms. The baselines learn from
       filled bunches and the inject flags mask the wrong slots, so the
       permit stays high during a loss.
     - High
     - The first timing error puts the timer in the unsure state, in which
       the baselines stop learning and the permits are low. Two markers one
       turn apart realign at once, and the windows are marked damaged.
     - ``+test=markers``
   * - S3
     - ``rst_axi_n`` falls alone while a threshold write crosses to
       ``clk_core``. Its request, address and data clear at slightly
       different times, and the running core can write another register. The
       slave can also hang on a core reset that falls between its edges.
     - High
     - Both resets are asserted and released at an edge of their own domain.
       The slave closes before the core logic enters reset, and the core
       ignores requests during an AXI reset. Only the permit registers are
       also cleared by the raw reset pin.
     - ``+test=reset_axi``, ``+test=reset_crossing``, ``+test=reset_both``,
       and the clock-domain crossing check of sign-off
   * - S4
     - The header leaves ahead of the data, so events during the read-out (a
       disable, a marker error found at the next slot 0, a FIFO overflow)
       cannot mark the window. An overflow also drops the ``ro_last`` word,
       which joins the window to the next one.
     - Medium
     - A trailer with ``ro_last`` carries the valid flags, a truncated flag
       and the drop count. One FIFO entry is kept for it, so it is always
       sent.
     - ``+test=readout_stall``, ``+test=enable_disable``, ``+test=markers``
   * - S5
     - A low ``smp_valid`` has no defined effect, and two natural readings
       disagree by a word of slot time. A deserializer that loses lock for
       good gives no loss signal, so the permit stays high with no detector
       behind it.
     - High
     - Slot time always advances. An invalid word adds zero and makes its slot
       bad, which damages the window, and two bad slots in a row trip an
       armed channel.
     - ``+test=invalid_samples``
   * - S6
     - A channel is enabled with a stale baseline. Its first turn sum can be
       9.8M too low and stays in H_w for up to 256 turns, hiding a loss.
       After a reset the baseline is zero, and the sum trips the permit,
       which cannot be rearmed until that turn leaves the window.
     - High
     - Each partition reports a baseline-valid level, cleared by reset and
       enable. A channel is armed only from a slot 0 with a valid baseline,
       and until then its sums stay at zero and its permit low.
     - ``+test=enable_disable``, ``+test=workload`` (arming from turn 2)

The review also checked the following and found them sound: the bank
schedule and its one-register forwarding through the turn wrap, the macro
sizes and orientations, the area and outline arithmetic, the widths of the
slot integral and the banks, the readout word rate, the pin counts of the
west edge and the partition, the sample hop to the farthest partition, the
east-edge budgets, the paths between ``clk_axi`` and ``clk_core``, the
IR-drop split and the derate product.

The testbench runs lengths of 1 to 4 turns for R1. The longer window lengths
up to 256 turns are not run, because a run must stay within a few turns.

Software test trip
------------------

The test trip of the *Coaldale-BLM interface*, Running sums and permits, and
its metal-only change in the *Coaldale-BLM specification* were worked through
in the same way: against the patched RTL, cycle by cycle, and against the
routed top of release 1.2 (top-r5), to which the change was applied in
memory and timed with wire parasitics estimated from placement. The figures
below are therefore estimates, and the change's own sign-off replaces them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The four islands nearest the trip latches in top-r5 (spare19, spare20,
       spare36 and spare37) lie 90 to 150 um from them, and each channel's
       ``nor2`` takes the write decode. The decode gate (a ``nand3_1``) then
       drives about 600 um of new wire, 0.118 pF in all, and its transition
       at the slow corner grows from 0.18 to 1.59 ns. Seven pins exceed the
       1.0 ns limit, among them the rearm gate of channel 3 and the buffer
       that feeds those of channels 0 and 2. The plan bounds each joined net
       by its load count only, and every clock leaf of top-r5 already drives
       eight registers, so each island's buffer goes to the flop's clock and
       none is left for a repeater. The strobe
       copy behind its hold delay reaches 0.82 ns with its four branches.
     - Medium
     - The decode reaches the four islands through the buffer of a fifth
       island next to the decode gate (spare18 in top-r5). The decode gate
       then sees 0.66 ns and the branches 0.08 ns, and setup at the new
       flops keeps 3.5 ns. Every net that the change extends is held to the
       transition limit as well as to the fanout limit, and a net over about
       0.8 ns gets a copy of its own.
     - The change's sign-off at the slow corner, with the transition and
       setup of the decode, strobe and data nets in its run record
   * - T2
     - The inverter's output reaches the latch gate of its channel over about
       190 um from the northern islands, which on minimum-width Metal2 to
       Metal5 gives a cumulative antenna ratio of about 160 on one gate of
       0.24 um2. A route 15% longer passes the 90% margin at which the flow
       replaces a decap by a diode. A diode is a new cell on the base layers,
       so wafers held after the base layers could no longer be finished. The
       plan names no antenna remedy and no check that the base layers are
       unchanged.
     - Medium
     - The change runs neither the flow's repair nor its diode rounds. A net
       that would pass a ratio of 180 is routed with a jumper to a higher
       metal next to its gate, and every net of the change is checked with
       the kit's deck without driver credit. The change's sign-off compares
       its GDS with the release's on every layer below Metal1, and the cell
       and place of every instance with the release database, and fails on
       any difference.
     - The change's antenna check and the base-layer comparison in its
       sign-off
   * - T3
     - The change carries an RTL patch only. All twelve bench runs pass
       unchanged on the patched RTL, as they do on the RTL without it, so
       no run sees a test trip act, the bench's model ignores bits 7:4 of
       ``REARM``, and every mutant of the new lines survives.
     - Medium
     - A bench patch in the change's folder teaches the model the test trip
       (the latch sets at the edge at which ``bvalid`` rises, only while the
       channel is armed) and adds the cases named in this table.
     - ``+test=test_trip``, ``+test=test_trip_rearm``,
       ``+test=test_trip_disabled``, ``+test=test_trip_reset``, and the
       mutant draw of the change's sign-off
   * - T4
     - In capture the spare flop holds whatever it took in the last shift
       cycle, so with a channel armed and ``trip_detect`` low the trip latch
       and the permit register capture an unknown. The permit logic can
       then never be seen driving a permit high. The permit ``nand3``'s three
       inputs stuck at 0, its output stuck at 1 and the ``o21ai``'s B1 stuck
       at 1 are lost in every channel as well, and the plan lists only the
       latch gate's output. These faults hold a permit low, so they
       fail safe, but the list is incomplete and every pattern with an armed
       channel must mask eight flops.
     - Low
     - The flop's scan enable joins a copy of ``scan_en`` with room (one lies
       16 to 53 um from each island in top-r5) and its scan data stays tied
       low. Shift then loads a 0, and capture sees ``test_trip`` low. Only
       the flop, its ``nand2`` and ``nor2``, their input branches, the
       ``a21oi``'s AND term, the leaf buffer and the decode repeater of T1 are
       lost, 17 cells, and the change's record lists them.
     - The scan shift simulation in the change's sign-off, and the change's
       run record
   * - T5
     - The project's scan shift simulation and floorplan check take a flop off
       the chains as a spare only when its name is a spare's and its clock is
       tied. The four flops that the change uses have a clock, so both checks
       count them as unchained flops and fail. The plan states that the
       change's checks take them as used spares, but neither check can be
       told so.
     - Low
     - The change's sign-off configuration names the four flops, and both
       checks accept a flop off the chains only when it is a spare with its
       clock tied or is named there.
     - Both scan checks in the change's sign-off, each reporting the four
       flops as used spares
   * - T6
     - A write of bits 0 and 4 to a disabled channel whose permit was high
       leaves the latch clear and the permit high, and on an enabled channel
       that is not armed it leaves the latch clear. The interface table says
       for the same write that the latch is set and the permit low, which a
       bench written from it would check.
     - Low
     - The row applies to an armed channel. On a channel that is not armed
       the rearm acts alone and the test trip is ignored.
     - ``+test=test_trip`` (bits c and 4+c on an armed channel),
       ``+test=test_trip_disabled`` (on a disarmed and a disabled channel)
   * - T7
     - After a test trip the channel is disabled and a rearm is written. The
       latch clears while the channel is disabled, and the permit rises at
       the next arming without a further rearm. The interface table says the
       latch stays set while disabled and the permit stays low until the
       channel is armed and rearmed.
     - Low
     - The row says that the latch stays set until a rearm, which may be
       written while the channel is disabled, and that the permit rises at
       the first arming with the latch clear.
     - ``+test=test_trip_disabled`` (rearmed while disabled, and rearmed
       once armed again)

The following cases were worked and found sound. On the patched RTL the
permit falls at the ``clk_core`` edge at which ``bvalid`` rises, for a
write answered at once and for one whose ``bready`` is held low for 20
``clk_axi`` cycles, and ``STATUS`` read after the response shows the latch.
A trip detected in the cycle of the test trip, and one in the cycle of a
rearm, leave the latch set. Bits c and 4+c together on an armed channel set
it, and a rearm in the next write clears it, with the permit low for 10
cycles between back-to-back writes. A channel is disarmed 5 cycles after its
``CONTROL`` bit falls, and the tightest next write reaches the registers 8
cycles after it, so a test trip there is ignored and the held permit keeps
its value. An AXI reset in each of 16 cycles of a write that rearms one
channel and test-trips another made both act or neither. A core reset in each
of 14 cycles of a test-trip write, and both resets together, left every latch
clear and every permit low, and a test-trip write in the first ``clk_axi``
cycle after a core reset was answered OKAY and ignored. One after an AXI
reset acted. ``REARM`` reads zero. At gate level, the latch gate, its
inverter and the permit logic of top-r5 are those that the plan describes,
every island holds the full mix, every net that the change extends stays
within eight loads, the reset buffers with room lie 17 to 52 um from the
islands, and the parents of the nearest leaf buffers drive five to six
loads, so each new trunk wire is 25 to 48 um long and the new flop's clock
arrives within about 60 ps of the trip latches'. The path from the new flop
through the latch gate has about 6.4 ns of setup slack at the slow corner,
and the new paths keep 0.22 ns of hold or more at the fast corner. In shift
the trip latch and the permit register take their scan data, so the chains
do not see the spare flop.

The routing of the new trunk wires under the trunk rule through the routed
Metal4 and Metal5, the routed antenna ratios and the scan coverage with a
pattern generator were not checked.
