Mutants of the top after the settle-time fix (mutants-top)
==========================================================

The top's bench covers the five survivors of the general draw (run
mutants-trial) and the cases of the *Coaldale-BLM interface* where requests
meet on one register or resource. The RTL is that of commit 1eedb67 with the
change to the turn history described under Miss and fix. The draw was run
once, on 3 cores::

    signoff run signoff/blm_top.toml -j 3 --only lock,design,bench,coverage,mutants --out build/bench4/mut

The tool's lines::

    PASS  bench        16 of 16 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 128 s
    FAIL  mutants      2 of 3 items passed, 446 s
            fail pending/*: nothing fails under the pending row blm_top:mutants: remove the row
            note: survivor 9 (all): rtl/blm_axi_slave.sv:97: bit 0 of a constant inverted in 'WRITE_ACCEPT: begin', in the logic of u_axi_slave.request_write
            note: survivor 14 (all): rtl/blm_sample_input.sv:23: u_channel2.u_sample_input.word_slot is never reset
            note: survivor 26 (all): rtl/blm_slot_integrator.sv:113: u_channel1.u_slot_integrator.held_bad is never reset
            note: survivor 32 (all): rtl/blm_slot_timer.sv:410: u_slot_timer.dcv_realign is never reset

Both draws now meet their bars. The check fails only because the
``blm_top:mutants`` row in ``signoff/pending`` no longer covers a failure and
must be removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the fix
     - After the fix
   * - General draw (bar 85%, 26 of 30)
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
   * - Control draw (bar 70%)
     - 20 of 20
     - 20 of 20
   * - Proved equivalent, general draw
     - 2
     - 3
   * - Lines covered
     - 99.36%
     - 99.36% (1,243 of 1,251)
   * - Branches covered
     - 98.27%
     - 98.27% (455 of 463)
   * - Simulation, all runs
     - 5.5 s
     - 5.5 s

Survivor 5 of the earlier draw held ``next_sweep`` at zero after the
catch-up write. That is now the RTL itself, so the mutant was proved
equivalent. Its opposite, the RTL before the fix, fails the ``registers``
run.

Directed steps in the bench
---------------------------

The bench keeps its twelve runs. The directed steps sit inside them:

.. list-table::
   :header-rows: 1

   * - Run
     - Step
   * - ``reset_both``
     - Core reset alone at a random cycle (seed 7), at its minimum length,
       with samples, a read-out and AXI traffic in flight. The workload is
       then run again without writing the pattern table, and windows 1 to 3
       and T(2) to T(4) are compared with the reference model's files.
   * - ``reset_core``
     - Channels 1 and 2 stay disabled after the core reset and are enabled
       in mid-turn once the timer has aligned.
   * - ``reset_axi``
     - Writes and reads back to back with 0 to 3 idle cycles, on a channel
       register and a pattern entry, where the core acts on the direction
       last.
   * - ``registers``
     - THRESHOLD of channel 3 window 0 written 80 cycles before a turn
       start, with a pulse at slot 16 whose last word is on the pins 132
       cycles after the response. The run fails when the pulse does not
       trip the channel.
   * - ``markers``
     - Early marker in the second turn of a two-turn window, with the
       realignment during its read-out.
   * - ``readout_stall``
     - ``ro_ready`` low from the middle of window 5's read-out until after
       window 6's, so that window 6's trailer finds window 5's still waiting.

Miss and fix
------------

The draw before the fix stopped at a printed miss in the ``registers`` run::

    [registers 50681] response 80 cycles before turn 5, pulse at slot 16, its last word 132 cycles after the response
    MISS cycle 50875: THRESHOLD written 80 cycles before a turn start is not in effect for slot 16, whose last word came 132 cycles after the response

The history engine sweeps the 24 windows every 48 cycles. After the catch-up
sweep of a turn it alternated the trip levels of the next turn with those of
the current one, starting with the next turn's. Counted from the turn start,
the last complete next-turn sweep then ended too early for channels 2 and 3
in some turns. A write whose response fell after it reached the current
levels only, and at the turn start the levels for the new turn were taken
from the old threshold. The catch-up sweep of the new turn corrected them
50 to 62 cycles after the turn start, so the write took up to 143 cycles to
act against the 128 that the interface allows.

The fix makes the first sweep after the catch-up write one of the current
turn's levels (``next_sweep`` is cleared, not set, in
``blm_turn_history``). The next-turn sweeps then fall 48 cycles later in the
turn, and the last of them ends close enough to the turn start. The
``registers`` step now fails the run instead of printing the miss, and it
passes with the fix.

Settle-time sweep
-----------------

The 128-cycle rule was checked over the offset between the write response
and the turn start on a scratch copy of the bench, which is not committed.
Each turn, the THRESHOLD_HI write of window 0 of every channel was answered
at a set offset, 24 cycles apart between channels, and the same was done in
the middle of the turn. TAP1 was set to 0xFFFF and the other taps to zero, so
that a full-scale pulse raises P for one slot only. Pulses on every other
slot then trip the channel at the first pulse that is compared with the new
threshold. Two start times were used:

* from the due slot, which is the first slot whose last word is on the pins
  more than 128 cycles after the response, so the rule holds when that pulse
  trips the channel;
* from just after the response, which gives the earliest compare that uses
  the new value (rounded up to the next pulse, at most 3 cycles).

The offsets run from 320 cycles before the turn start to 103 after it for
channel 0, and 24 cycles later for each further channel, 424 offsets for each
channel in every cycle. Two runs with the marker one cycle apart cover both
parities of the offset against ``clk_axi``. The due slot is found from the
last word at the channel's phase (0, 7, 13 and 23 for channels 0 to 3).

.. list-table::
   :header-rows: 1

   * - Channel
     - Earliest effect, worst (cycles)
     - Due slot missed, fixed RTL
     - Due slot missed, RTL before the fix
   * - 0
     - 95
     - 0 of 421
     - 0 of 421
   * - 1
     - 95
     - 0 of 421
     - 0 of 421
   * - 2
     - 101
     - 0 of 421
     - 5 of 421 (offsets -94 to -86, up to 143 cycles)
   * - 3
     - 100
     - 0 of 421
     - 11 of 421 (offsets -83 to -73, up to 142 cycles)

With the fix every due slot sees the new threshold, and the earliest effect
is at most 101 cycles after the response at every offset, at the turn start
and in mid-turn alike. Before the fix the earliest effect was the same, but
channels 2 and 3 lost the new value again at the turn start. The sweep
therefore catches the old miss on both channels, while the single offset of
the ``registers`` run covers channel 3 alone. On channel 2 the miss appears
only at even offsets in the run that had it, because the engine issues on
every other cycle and its phase against the turn start depends on the run.

The pulse train leaves slot 2,047 empty, so that the turn sums stay near zero
and the thresholds stay in reach. For the three offsets of each channel whose
due slot is 2,047, the check was made at slot 1 of the next turn instead.
Only window 0 was swept. The engine reads the threshold of window 0 first and
applies the channel's level after window 5, so the other windows act at least
as early. A LENGTH write was not swept. It is taken by the same sweep step as
a THRESHOLD write.

Survivors
---------

None of the four can change an output that the interface defines. The
RTL of all four is unchanged by the fix.

* 9 sets ``request_write`` while the slave is idle. The core reads it only
  between a request toggle and its done toggle, and the slave only in its
  wait state. Both accept states load it in the cycle that moves the toggle,
  so every read sees the value of the transfer in progress.
* 14 and 26 leave a partition register at its value from before a core
  reset. The root clock gate is closed until the channel is enabled, and the
  first gated edges then replace the value. It reaches only the first slot
  after the enable, which carries no sample data, cannot trip because the
  channel is not armed, and touches bank entries of windows that the enable
  damages. The sums of a damaged channel are not specified. The
  ``reset_core`` run enables channels 1 and 2 in mid-turn after a core reset
  and shows no difference at the outputs.
* 32 keeps the realignment pulse through the first cycle of a core reset.
  Every register that reads it is held in reset in that cycle, and from the
  second cycle the pulse is low. Only a reset shorter than the minimum of 8
  cycles could show it.

Directed runs added after top-r1
--------------------------------

Commit 39e7845 adds the two interface cases that the bench did not run to
existing runs, and the draw was taken again with the new bench
(``signoff run --only lock,design,bench,coverage,mutants``, 7.5 minutes at
4 threads). It gives the same four survivors, 26 of 30 and 20 of 20, since
none of them lies on these paths.

* ``registers`` sweeps a marker error over 33 offsets around a write of 1 to
  ``STATUS`` bit 1, one trial each from a core reset. Every trial counts one
  error, and the bit stays set from offset 2 on. The sweep cannot tell a set
  that wins at the coincident cycle from a clear that wins, since the
  write's core cycle is not defined at the pins. A mutant that gave the
  clear priority would only move the change by one offset, so it would
  survive.
* ``turn_edges`` reads the entry of turn 6 back to back from 46 cycles
  before its turn end to 150 after it (15 reads, 8 old and 7 new). Each read
  must return the old word or the model's turn sum, and a read presented 96
  cycles or more after the next turn begins must return the new one, which
  the interface now states.

Not run
-------

* A LENGTH write in the settle-time sweep, and windows 1 to 5.
* Mutants under a random draw seed other than the default.
