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
