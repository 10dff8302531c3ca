Coaldale-BLM interface
======================

This document gives what you see at the ports and registers of ``blm_top``
and of the channel partition ``blm_channel``. It is complete enough to
verify the design from. Where two requests can meet on one address or
resource, the outcome is given, or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 8.333 ns (120 MHz), three times the bunch clock.
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, 16.666 ns. It is ``clk_core`` divided by two, and
       each rising edge of ``clk_axi`` coincides with a rising edge of
       ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low.
   * - ``rst_axi_n``
     - in
     - AXI reset, active low.

Both resets are sampled in their own domain and are asserted and released
on a clock edge of that domain. The AXI slave follows ``rst_axi_n`` two
``clk_axi`` cycles after the pin changes. The core logic and the
partitions follow ``rst_core_n`` four ``clk_core`` cycles after it, so the
AXI slave has closed its ports before the core enters reset. The
permit outputs are the exception: ``prm_permit`` falls as soon as
``rst_core_n`` is low, without waiting for a clock. ``STATUS`` bits 7:4
follow the core logic instead, so a ``STATUS`` read that is answered with
OKAY just after ``rst_core_n`` falls can still show a permit that
``prm_permit`` has dropped.

``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles and
``rst_axi_n`` for at least 4 ``clk_axi`` cycles, with both clocks running.
A shorter pulse may be ignored or may reset part of the design.

A core reset alone clears every register of the core domain and of the
partitions, except the SRAM contents. The slot timer loses its alignment,
the readout FIFO is emptied, the running sums are cleared and the permits
fall. The AXI slave stays up: it accepts no transfer while the core is in
reset, and a transfer that it accepted but had not answered when the core
entered reset is answered with SLVERR. The write of such a transfer may or
may not have been done, and in both cases the register holds its reset
value after the reset. A transfer presented while the core is in reset
waits, and it is accepted in the first ``clk_axi`` cycle after the core
reset ends and served normally, as is a transfer first presented in that
cycle. A ``tim_turn`` marker in the first four ``clk_core`` cycles after
``rst_core_n`` rises is ignored, and one in the fifth cycle aligns the timer. The pattern table and the history keep
their contents through a core reset.

An AXI reset alone clears the AXI slave, which then holds ``awready``,
``wready`` and ``arready`` low and takes no transfer until the reset ends.
Until the slave follows the pin, it takes a transfer only at an edge at
which ``awvalid``, ``wvalid`` and their readies, or ``arvalid`` and
``arready``, are high, so a transfer that the master withdraws when it
enters reset is not done. A transfer in progress is abandoned without a
response. Its write is done either in whole or not at all, and no register
of the core domain is ever changed in part. The core keeps running, and its
registers keep their values.

Samples and timing inputs
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``smp_data``
     - 448
     - Channel c in bits 112c+111 to 112c. Within a channel, sample j
       (0 to 7) is in bits 14j+13 to 14j, unsigned, and sample 0 is the
       earliest.
   * - ``smp_valid``
     - 4
     - One bit a channel. A word whose valid bit is low is an invalid word.
   * - ``tim_turn``
     - 1
     - Turn marker. High for one ``clk_core`` cycle, in the cycle in which
       ``smp_data`` carries word 0 of slot 0.
   * - ``tim_inject``
     - 1
     - Injection. High for at least one cycle; opens the injection window.

Every ``clk_core`` cycle carries one word of eight samples on every
channel, so a slot (24 samples, 25 ns) spans three words. Within a turn
the words are numbered from 0 at the marker, and word w belongs to slot
w div 3 at slot phase w mod 3. A turn has 2,048 slots, 6,144 words.

Slot time always advances. An invalid word contributes zero to every slot
that it belongs to, the baseline does not learn from it, and the slot is
reported as bad (see the running sums and the readout).

Slot timer
----------

After a core reset the timer is unaligned. The first ``tim_turn`` aligns
it: that cycle becomes slot 0, phase 0. The turn that begins there is the
prologue turn. It belongs to no window, the baselines do not learn in it
and nothing of it is read out. The turn after the prologue is turn 0 of
window 0.

Once aligned, the timer counts freely with a period of 6,144 cycles and
checks every marker against its count. A marker is expected in exactly the
cycle in which the count is at slot 0, phase 0. A marker at any other
cycle, or no marker in the expected cycle, is a timing error. A timing
error does the following:

* sets the sticky error bit ``STATUS.timing_error`` and increments
  ``TIMING_ERRORS``;
* puts the timer in the unsure state, in which the baselines stop learning
  and every enabled channel's permit is held low;
* damages the windows of every channel (see Readout).

In the unsure state the counters keep running, so windows and their
read-out go on. The timer then waits for two markers 6,144 cycles apart,
and the marker that caused the timing error can be the first of them.
No further timing error is counted until the timer realigns. The second
marker realigns the timer: its cycle becomes slot 0, phase 0 of a new
prologue turn. Realignment ends a read-out in progress at once with its
trailer, drops the window that was accumulating without reading it out,
and clears P, every H_w and every fill count of every channel. The
dropped window keeps its sequence number, which is never sent, and the
window after the new prologue gets the number after it.

A timing error in the last turn of a window follows the same rules. The
window and the one after it are damaged on every channel. The window is
read out in the next turn while the timer is unsure, and when the
realignment falls in that turn, the read-out ends there with a truncated
trailer. A window's read-out begins at slot 2,045 of its last turn, so a
realignment from that slot up to and including the cycle of the turn's
end also ends it at once with a truncated trailer. A realigning marker
exactly on that turn's end also drops the window that would start there,
and that window takes a sequence number.

Bunch pattern
-------------

The pattern table holds four bits for each of the 2,048 slots. Slot s is
in entry s div 4, bits 4(s mod 4)+3 to 4(s mod 4). Within a slot's four
bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Use
   * - 0
     - gap
     - The slot is a beam gap, and the baselines learn from its words.
   * - 1
     - inject
     - The slot is left out of the running sums while the injection
       window is open.
   * - 2
     - filled
     - Stored for software, not used by the logic.
   * - 3
     - spare
     - Stored for software, not used by the logic.

The timer reads each entry once in every turn, ahead of the slots that it
describes. It reads entry e at the ``clk_core`` edge 8 cycles before the
cycle in which word 0 of slot 4e is on ``smp_data`` (entry 0 in the turn
before). An AXI write to an entry takes effect from the timer's first
read of that entry that comes after the write's response. Slots read
before it use the old bits. No slot ever sees a mix of the old and new
entry.

``tim_inject`` opens the injection window at the next turn start, for
``INJECT_TURNS`` turns. A new pulse while the window is open restarts the
count from the next turn start. ``INJECT_TURNS`` = 0 keeps the window
closed. Every cycle in which ``tim_inject`` is high counts as a pulse, and
a pulse before the timer first aligns is ignored. Every turn start counts
for the window, the prologue's and a realigning marker's included, and
``INJECT_TURNS`` is read at the turn start at which the window opens or
restarts.

Channel processing
------------------

Each channel c processes its own sample stream with its own settings
(channel registers). The stream is continuous across turn boundaries.

Baseline
   The baseline b is a 20-bit unsigned value with 6 fractional bits. For
   each valid word of a gap slot (outside the prologue and the unsure
   state), let m be the sum of its eight samples (17 bits), and
   v = 8m (m/8 with 6 fractional bits). If the baseline is not valid,
   b := v and the baseline becomes valid. Otherwise
   b := b + ((v - b) >>> BASELINE_SHIFT), where >>> is an arithmetic
   shift on the signed 21-bit difference. A core reset and enabling the
   channel make the baseline invalid.

Baseline subtraction
   Every sample u becomes d = u - (b >> 6), a 15-bit signed value. The
   word w of the stream is subtracted with the baseline that results from
   the gap words up to and including word w-2, so the update from word
   w-1 is not yet in effect. Every sample of an invalid word becomes
   d = 0.

Slot integral
   With the channel's phase p (0 to 23), slot s is integrated as
   x[s] = d(24s + p) + ... + d(24s + p + 23), where d(i) is the i-th
   sample of the stream counted from slot 0. For p > 0 the last samples
   of slot 2,047 lie in word (p - 1) div 8 of the next turn. x is 20-bit signed. Slot s is
   bad if any word that holds one of its 24 samples is invalid.

Deconvolution
   With TAPS taps (the design has TAPS = 3) and unsigned Q0.16
   coefficients h1 to h3, p_k[s] = (h_k * x[s]) >>> 16 (rounded towards
   minus infinity). A tap above TAPS gives 0.
   y[s] = x[s] - p_1[s-1] - p_2[s-2] - p_3[s-3], a 22-bit signed value.

Per-bunch sums
   Entry t of the channel's sum memory holds S[t], a 32-bit signed value.
   Slot s adds x[s] to S[s] and subtracts p_k[s] from S[(s+k) mod 2048]
   for k = 1 to 3; slots wrap into the next turn. Every addition
   saturates to the 32-bit signed range. In the first turn of a window,
   the first update of each entry (the one from slot t-3) starts from
   zero instead of the old value, and the old value is the entry's final
   sum for the previous window. The final sum of a window is thus the sum
   of y[t] over the window's turns, with each step saturated.

Running sums and permits
------------------------

For each channel the top keeps the partial sum P of the current turn and,
for each of six windows w with length L_w turns (1 to 256), the sum H_w of
the last L_w complete turns and a fill count C_w.

* P starts at zero at slot 0 and adds y[s] for every slot, except that a
  slot with its inject bit set adds zero while the injection window is
  open. P saturates to 32-bit signed.
* After each slot the window sum S_w = H_w + P (saturated to 40-bit
  signed) is compared with THRESHOLD_w. S_w >= THRESHOLD_w trips the
  channel.
* At the end of turn n, T(n) = P is written to the history. If
  C_w < L_w, H_w := H_w + T(n) and C_w := C_w + 1. Otherwise
  H_w := H_w + T(n) - T(n - L_w). H_w saturates to 40-bit signed. The
  update is in effect for the compare of slot 0 of turn n+1.

A channel is armed from the first slot 0 at which it is enabled, its
baseline is valid and the timer is aligned outside the prologue and the
unsure state. The baseline must be valid for every word of that slot, and
word w is subtracted with the baseline after word w-2. With the first gap
word of a run at word 0 of slot 0, a channel therefore arms at that slot 0
for p = 16 to 23 and one turn later for p = 0 to 15. P, every H_w and
every C_w are held at zero while the channel is not armed, and a channel
that stops meeting these conditions is disarmed at once. After a timing
error P still takes the slots that began before it, so a turn that ended
before the error is written to the history with its whole sum. A write of
LENGTH_w clears H_w and C_w of that window
of that channel. A write of LENGTH_w or THRESHOLD_w is in effect for the
compares within 128 ``clk_core`` cycles of its response. Before that, a
compare uses either the old or the new value of the register, and the
order is free. THRESHOLD_LO and THRESHOLD_HI are separate registers, so
the compares between the two writes use the new half with the old one. To
lower a threshold, you write THRESHOLD_LO first, and to raise it,
THRESHOLD_HI first, so that no compare in between sees a threshold below
both the old and the new one.

A trip is latched. A compare that trips holds until the next compare, so
a rearm while S_w >= THRESHOLD_w leaves the latch set and the permit low.
A channel also trips on loss of signal, when two consecutive slots are
bad, and a bad slot just before the slot 0 at which the channel arms
counts as the first of the two. Trips are only detected while the channel
is armed. A write of 1 to the channel's bit of ``REARM``
clears the latch, unless a trip occurs in the same cycle, in which case
the latch stays set. A rearm clears the latch whether or not the channel
is enabled or armed. ``prm_permit[c]`` is high when channel c is armed and
not tripped, and low otherwise, with one exception: while a channel is
disabled its permit holds the value that it had when it was disabled. A
channel whose latch was cleared while it was disabled or not armed
therefore raises its permit when it is next armed, with no further rearm.

A ``REARM`` write acts at the ``clk_core`` edge at which the slave raises
``bvalid`` for it. The latch takes its new value at that edge, and the
permit of an armed channel follows at the same edge, so after a rearm the
permit rises there. The response is taken at a later ``clk_axi`` edge,
so the new latch and permit are in ``STATUS`` and at the pin before you
see the response.

The latency from the pins to ``prm_permit`` is at most 24 ``clk_core``
cycles, counted from the cycle in which the first sample of a slot is on
``smp_data``, at any phase, to the cycle in which the permit that the slot
trips has fallen. The permit of a channel that arms rises 15 cycles after
the cycle in which word 0 of the arming slot 0 is on ``smp_data``. At a
timing error the permit of every enabled channel has fallen 4 cycles after
the cycle in which the marker is, or should have been, on ``tim_turn``.

Test trip
~~~~~~~~~

A write of 1 to bit 4+c of ``REARM`` trips channel c as a threshold trip
does, so that you can test the permit chain to the beam dump without beam
loss. The channel's trip latch sets (``STATUS`` bit 8+c) and
``prm_permit[c]`` falls. A rearm clears the latch as it clears any other
trip, and the latch does not record which kind of trip set it. Like every
trip, a test trip acts only while the channel is armed. On a channel that is
disabled or not armed it is ignored, and the permit of a disabled channel
keeps its value.

A test trip acts at the edge given above for every ``REARM`` write, so
``prm_permit[c]`` falls at the ``clk_core`` edge at which the slave raises
``bvalid`` for the write. That edge is the bound on the fall, and the
testbench checks it exactly. A read of ``STATUS`` after the response shows
the latch set.

The test trip is made as a metal-only change in release 1.4. Release 1.3
does not have it, and there bits 7:4 of ``REARM`` are ignored.

Where a test trip of channel c meets another request on the channel's
latch, the outcome is as follows. Two writes act in the order in which the
slave takes them.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - Threshold trip or loss of signal of channel c, at any time
     - The latch is set, and one rearm clears it.
   * - Rearm of channel c in the same write (bits c and 4+c)
     - On an armed channel the latch is set, or stays set, and the permit
       is low, as with a trip in the cycle of a rearm. On a channel that is
       disabled or not armed the rearm acts alone. The latch clears and the
       test trip is ignored. The permit of a disabled channel keeps its
       value, and that of an enabled channel rises when it is armed.
   * - Rearm of channel c in a later write
     - The latch clears and the permit rises, unless a trip occurs in the
       cycle of the rearm.
   * - ``CONTROL`` write that disables channel c, taken before the test trip
     - The test trip is ignored. The latch and the permit keep their
       values.
   * - ``CONTROL`` write that disables channel c, taken after the test trip
     - The latch stays set until a rearm, which may be written while the
       channel is disabled. The permit stays low while the channel is
       disabled and until it is enabled and armed again. It then rises
       when the channel is armed if the latch has been cleared, and
       otherwise at the next rearm.
   * - Core reset
     - After the reset the latch is clear and the permit is low, whatever
       the order. A ``REARM`` write is answered as Clocks and resets gives
       for every transfer. It gets SLVERR only when the slave had accepted
       it and not answered it when the core entered reset, and its test
       trip may then have acted or not. Every channel is disabled after the
       reset, so a test trip is ignored until the channel is enabled and
       armed again.
   * - AXI reset
     - The write acts whole or not at all, so its test trips and rearms act
       together or not at all. The latch and the permit are not reset.

Readout stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ro_data``
     - 64
     - Word.
   * - ``ro_valid``
     - 1
     - A word is offered.
   * - ``ro_last``
     - 1
     - The word is a trailer.
   * - ``ro_ready``
     - 1
     - The framer takes the word at a clock edge where both are high.

While ``ro_valid`` is high and ``ro_ready`` is low, ``ro_data`` and
``ro_last`` hold. Each window is sent as a header, 4,096 data words and a
trailer, in this order:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 63:56
     - 0xA5
   * -
     - 55:40
     - window sequence number, from 0 after a core reset
   * -
     - 39:12
     - zero
   * -
     - 11:0
     - ``WINDOW_TURNS`` of the window (N - 1)
   * - data 2t
     - 63:32, 31:0
     - S[t] of channel 1, S[t] of channel 0 (t = 0 to 2,047)
   * - data 2t+1
     - 63:32, 31:0
     - S[t] of channel 3, S[t] of channel 2
   * - trailer
     - 63:56
     - 0x5A
   * -
     - 55:40
     - window sequence number
   * -
     - 39:36
     - valid flag of channels 3 to 0
   * -
     - 35:33
     - zero
   * -
     - 32
     - truncated: data words were dropped, or a realignment ended the
       read-out
   * -
     - 31:0
     - number of header and data words dropped, saturated

A window's sums are read out in the turn after its last turn, from slot
2,045 of the last turn to slot 2,044 of the next, and its words leave in
the order above. A disabled channel gives S[t] = 0. A channel's valid flag
is cleared when an event damages the window:

* the channel is disabled, enabled, or its PHASE or TAP registers are
  written (a write that is ignored damages nothing);
* a bad slot of the channel, or a slot computed while its baseline was
  not valid;
* a timing error (every channel).

A damaged window is read out like any other, and the sums that it
carries for a damaged channel are not specified.

An event in turn n damages the windows that hold turn n or turn n+1 and,
when turn n is a window's first turn, the window before it, whose
read-out runs in turn n. A channel that is disabled for all or part of a
turn gives that turn an event. An event within 32 cycles of a turn
boundary may be counted in either turn.

A FIFO of 16 words and the output register behind it cover stalls of
``ro_ready``, and the sums never wait. One FIFO entry is always kept free
for the trailer, so a stall holds 16 header and data words (15 in the FIFO
and one in the output register) before one is dropped. A header or data
word that finds no room beyond the trailer's entry is dropped, and so is
every later header and data word of the same window. The trailer is sent with
the drop count and the truncated flag, and it is written to the FIFO even
when every other entry is full. The one exception is a stall so long that
the previous window's trailer still waits in that entry when the next
trailer is due. That trailer is lost as well, so the window leaves no
word in the stream, and its 4,097 header and data words are counted in
``DROPPED``.

Registers
---------

AXI4-Lite with 16-bit addresses and 32-bit data, on ``clk_axi``. The slave
serves one transfer at a time, and a transfer that arrives while another
is served waits for its response. When a read and a write are both
waiting, the write is served first, so a read presented in the same cycle
as a write to the same register returns the written value. A read of an
unmapped address returns zero with SLVERR, and a write to one is ignored
with SLVERR. A write to a read-only register is ignored with OKAY, except
in the history window, where it gets SLVERR. ``WSTRB`` selects bytes.
``AWPROT``, ``ARPROT`` and address bits 1:0 are ignored. Bits that a
register does not list read zero and ignore writes.

The slave raises ``bvalid`` or ``rvalid`` a fixed number of ``clk_core``
cycles after the edge at which it accepts the transfer, as the table gives.
With ``bready`` or ``rready`` high the response is taken at the next
``clk_axi`` edge, two cycles later. The counts hold while neither domain
is in reset.

.. list-table::
   :header-rows: 1

   * - Access
     - Cycles to ``bvalid`` or ``rvalid``
   * - Registers from 0x0000 to 0x0020, unmapped addresses, writes to
       read-only channel registers and to the history, ``PATTERN`` writes
       with ``WSTRB`` bits 1:0 clear
     - 2
   * - ``PATTERN`` writes with ``WSTRB`` bits 1:0 set
     - 4
   * - ``LENGTH``, ``THRESHOLD_LO``, ``THRESHOLD_HI`` and the channel
       registers
     - 6
   * - ``PATTERN`` reads, ``PATTERN`` writes with one of ``WSTRB`` bits 1:0
       set, ``HISTORY`` reads
     - 6 or 8 (8 for the partial writes)

A ``CONTROL`` write changes the enables at the ``clk_core`` edge one cycle
before the slave raises ``bvalid``. A partition that it enables takes its
first word from ``smp_data`` in the cycle before ``bvalid`` rises. One that
it disables takes its last word two cycles before, and its baseline learns
from the gap words up to four cycles before, as ``BASELINE`` shows while
the channel stays disabled. The permit of a disabled channel holds its value
from the edge at which ``bvalid`` rises.
A ``BASELINE_SHIFT`` write applies to every gap word that is on
``smp_data`` from two cycles before the slave raises ``bvalid``.

A ``STATUS`` read returns the fields as they stand in the ``clk_core``
cycle that begins at the edge at which the slave accepts the read. Behind
their events at the pins, the fields lag as follows:

.. list-table::
   :header-rows: 1

   * - Bits
     - Lag
   * - 0
     - Rises 1 cycle after the cycle in which word 0 of the turn after a
       prologue is on ``smp_data``, and falls 2 cycles after the cycle in which the marker
       of a timing error is, or should have been, on ``tim_turn``.
   * - 1
     - Set 3 cycles after that cycle, as ``TIMING_ERRORS`` counts.
   * - 7:4
     - Change in the same cycle as ``prm_permit``, except after
       ``rst_core_n`` falls (see Clocks and resets).
   * - 11:8
     - Set in the cycle in which the trip's permit falls, and cleared at the
       edge at which the slave raises ``bvalid`` for the rearm.
   * - 15:12
     - Follow the slots, 13 cycles after word 0 of a slot (word 3s of the
       turn) is on ``smp_data``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0x424C4D31
     - Design identifier.
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - Bits 3:0 enable channels 3 to 0.
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0
     - Bit 0 timer aligned (outside the prologue and the unsure state),
       bit 1 timing error (sticky, write 1 to clear), bits 7:4 permits,
       bits 11:8 trip latches, bits 15:12 baselines valid.
   * - 0x000C
     - TIMING_ERRORS
     - RO
     - 0
     - Bits 15:0, count of timing errors, saturated.
   * - 0x0010
     - WINDOW_TURNS
     - RW
     - 0
     - Bits 11:0, N - 1. A new value applies from the next window start.
   * - 0x0014
     - INJECT_TURNS
     - RW
     - 0
     - Bits 7:0, length of the injection window in turns.
   * - 0x0018
     - REARM
     - WO
     - 0
     - Write 1 to bit c to rearm channel c, and 1 to bit 4+c for a test
       trip of channel c (release 1.4, see Running sums and permits). Reads
       zero.
   * - 0x001C
     - DROPPED
     - RO
     - 0
     - Readout words dropped since reset, saturated.
   * - 0x0020
     - WINDOW_COUNT
     - RO
     - 0
     - Bits 15:0, sequence number of the window accumulating.
   * - 0x0100 + 0x80c + 0x10w
     - LENGTH
     - RW
     - 0
     - Bits 7:0, L_w - 1 for window w (0 to 5) of channel c.
   * - 0x0104 + 0x80c + 0x10w
     - THRESHOLD_LO
     - RW
     - 0xFFFFFFFF
     - Bits 31:0 of THRESHOLD_w.
   * - 0x0108 + 0x80c + 0x10w
     - THRESHOLD_HI
     - RW
     - 0x7F
     - Bits 39:32 of THRESHOLD_w, a 40-bit signed value.
   * - 0x0400 + 0x20c + 4r
     - channel register r
     - see below
     -
     - Channel c, register r (0 to 7).
   * - 0x1000 + 4e
     - PATTERN
     - RW
     - (SRAM)
     - Bits 15:0, pattern table entry e (0 to 511).
   * - 0x2000 + 8e + 4h
     - HISTORY
     - RO
     - (SRAM)
     - History entry e (0 to 511), bits 32h+31 to 32h.

Channel registers:

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Description
   * - 0
     - PHASE
     - RW
     - 0
     - Bits 4:0, integration phase p (0 to 23). A write is ignored when
       bits 4:0 of the value after ``WSTRB`` are 24 or more, so a write of
       0x37 sets 23.
   * - 1 to 3
     - TAP1 to TAP3
     - RW
     - 0
     - Bits 15:0, coefficient h_k. A tap above TAPS reads zero and
       ignores writes.
   * - 4
     - BASELINE_SHIFT
     - RW
     - 4
     - Bits 3:0.
   * - 5
     - BASELINE
     - RO
     - 0
     - Bits 19:0, the baseline b. Not specified while the baseline is not
       valid.
   * - 6
     - CHANNEL_STATUS
     - RO
     - 0
     - Bit 0 baseline valid. For a disabled channel it keeps its value
       until the channel is enabled again, while ``STATUS`` bit 12+c reads
       0.
   * - 7
     -
     - RO
     - 0
     - Reads zero.

Channel registers can be written and read while the channel is disabled.
A write of PHASE or TAP while the channel runs takes effect within four
slots, and the slots in between may mix old and new values, so the
windows are marked damaged. The history entry of turn n is
2(n mod 256) + q for channels 2q and 2q+1, with channel 2q in bits 31:0.
Turns are numbered from 0 at the prologue after a core reset, and the
count goes on through a realignment. Every turn end after the first
alignment writes both entries of its turn, with T(n) = 0 for a channel
that is not armed. This includes a turn that ends at the realigning
marker. A turn that a realignment cuts short writes no entry, and a core
reset within 96 ``clk_core`` cycles after a turn's end may leave that turn
unwritten.
Before a turn has been written, its entry holds whatever the SRAM held.
A HISTORY read of the entry that a turn end is writing returns the old or
the new turn sum, and the order is free. A read presented 96 ``clk_core``
cycles or more after the next turn begins returns the new turn sum. A
timing error in the cycle of a write of 1 to ``STATUS`` bit 1 leaves the
bit set.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Scan shift enable.
   * - ``test_mode``
     - 1
     - Test mode: bypasses the reset synchronizers.
   * - ``scan_in``, ``scan_out``
     - 21
     - Chains 4c to 4c+3 are those of partition c, chains 16 to 19 the
       top's ``clk_core`` chains and chain 20 its ``clk_axi`` chain.

Both are held low in mission mode.

Partition ports
---------------

``blm_channel`` has its ports on its south edge. All inputs are registered
at the partition's edge and all outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     -
   * - ``rst_core_n``
     - in
     - 1
     - Synchronized core reset.
   * - ``chan_enable``
     - in
     - 1
     - Opens the partition's root clock gate.
   * - ``smp_data``, ``smp_valid``
     - in
     - 112, 1
     - The channel's sample word.
   * - ``slot_index``
     - in
     - 11
     - Slot of the word.
   * - ``slot_phase``
     - in
     - 2
     - Phase of the word in its slot.
   * - ``slot_gap``
     - in
     - 1
     - The baseline may learn from the word.
   * - ``slot_clear``
     - in
     - 1
     - Slot ``slot_index`` + 3 lies in the first turn of a window.
   * - ``cfg_valid``, ``cfg_write``
     - in
     - 1, 1
     - Register request for one cycle.
   * - ``cfg_address``
     - in
     - 3
     - Channel register r.
   * - ``cfg_write_data``
     - in
     - 32
     -
   * - ``cfg_read_data``
     - out
     - 32
     - Read data, valid from the third cycle after the request.
   * - ``dcv_valid``
     - out
     - 1
     - y of one slot, once a slot.
   * - ``dcv_value``
     - out
     - 22
     - y[s].
   * - ``dcv_bad``
     - out
     - 1
     - Slot s is bad.
   * - ``dcv_ready``
     - out
     - 1
     - The baseline is valid (a level).
   * - ``rd_valid``
     - out
     - 1
     - A final sum, for each slot that came with ``slot_clear``.
   * - ``rd_value``
     - out
     - 32
     - Final sum S[t] of the previous window.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan.

The slot signals are aligned with the sample word on the same cycle.
``dcv_valid`` for slot s rises ``DCV_LATENCY`` cycles after slot s, phase
0 is on the partition's inputs, and ``rd_valid`` for entry t rises
``RD_LATENCY`` cycles after slot t-3, phase 0. Both constants are in
``blm_pkg``. ``dcv_valid``, ``rd_valid`` and ``dcv_ready`` are low while
``chan_enable`` is low.
