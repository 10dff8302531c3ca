Coaldale-BLM specification
==========================

Coaldale-BLM is the bunch-by-bunch beam-loss processor of a four-channel
diamond-detector readout ASIC in IHP SG13G2. Each channel takes eight 14-bit
samples per core cycle, restores the baseline, integrates every 25 ns bunch
slot, removes the detector tail and accumulates per-bunch sums over many
turns in SRAM. The top level counts slots, holds the bunch pattern, keeps
per-turn sums, compares six running-sum windows per channel with their
thresholds, drives the beam permits and streams the per-bunch sums to the
link framer. You configure it over AXI4-Lite.

What you see at the ports and registers is given in the *Coaldale-BLM
interface*, which is binding. This document describes how the design meets
it, and it refers to that document by section instead of repeating its rules
and figures.

Levels and units
----------------

The block is built as one hardened partition, ``blm_channel``, placed four
times (``u_channel0`` to ``u_channel3``) under the top level ``blm_top``.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - ``blm_channel``
     - ``blm_sample_input``
     - Input registers of the sample word, its valid and the slot signals
   * -
     - ``blm_baseline``
     - Baseline estimate from gap words and its subtraction from every sample
   * -
     - ``blm_slot_integrator``
     - Selection of the 24 samples of a slot at the programmed phase, and the
       slot integral x[s]
   * -
     - ``blm_deconvolver``
     - Tail products (``blm_tail_multiplier``, one per tap), y[s] for the
       permit path and the four bank updates of each slot
   * -
     - ``blm_bank`` (4)
     - Read-modify-write of one 512x32 bank, with forwarding and window clear
   * -
     - ``blm_channel_readout``
     - Final per-bunch sums to the top at each window boundary
   * -
     - ``blm_channel_registers``
     - Channel registers behind the ``cfg_`` port
   * -
     - ``blm_clock_gate``
     - Root clock gate (wrapper of ``sg13g2_slgcp_1``)
   * -
     - ``blm_sram_512x32``
     - Bank macro wrapper
   * - ``blm_top``
     - ``blm_sample_fanout``
     - West-edge input registers of the samples and timing inputs
   * -
     - ``blm_slot_timer``
     - Slot, phase, turn and window counters, marker check, pattern-table
       reads, injection window and the ``slot_`` signals
   * -
     - ``blm_turn_history``
     - Turn sums in the 512x64 history and the reads of old turn sums
   * -
     - ``blm_running_sums``
     - Six running-sum windows per channel, compares, trips and permits
   * -
     - ``blm_readout``
     - Header, data and trailer words of the readout stream, with its FIFO
   * -
     - ``blm_axi_slave``
     - AXI4-Lite slave in the ``clk_axi`` domain
   * -
     - ``blm_registers``
     - Top registers, table and history access, channel register ports
   * -
     - ``blm_reset_sync``
     - Reset synchronizer, one per clock domain
   * -
     - ``blm_sram_512x16``, ``blm_sram_512x64``
     - Pattern table and history macro wrappers

The sizing parameter is ``TAPS`` in ``blm_pkg``, the number of deconvolution
taps (1 to 3, set to 3). It changes the partition's size but not its
throughput. The plan estimates about 15,000 cells for the partition and
12,000 for the top's own logic. Both figures are estimates until the first
synthesis replaces them.

Memories
--------

All memories are single-port IHP macros. Their sizes are those of the kit's
LEF views.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
     - Use
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16, four in each partition
     - 416.64 x 191.34
     - 79,720
     - Per-bunch sums. Slot s is in bank s mod 4 at address s div 4.
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 1, top
     - 236.8 x 191.34
     - 45,309
     - Bunch-pattern table
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1, top
     - 784.48 x 191.34
     - 150,102
     - Turn-sum history

The BIST ports are tied inactive and ``A_DLY`` is tied high in the wrappers.
Read data goes straight into a register with no logic in front of it (see
Constraints for the read budget).

Channel pipeline
----------------

Samples, slot numbering and the arithmetic of every stage are given in the
*Coaldale-BLM interface*, Samples and timing inputs and Channel processing.
The slot timer sends every partition the same slot index, slot phase and
flags, pipelined so that they reach the partition's inputs together with the
word they describe.

A slot integral is formed at one fixed point of the slot grid for every
phase. With phase p, the samples of slot s lie in words 3s + (p div 8) to
3s + ((p + 23) div 8), which is three words when p is a multiple of 8 and
four otherwise. The latest last word is 3s + 5 (p from 17 to 23), and it
sets the fixed point, so the bank schedule and the partition's output timing
are the same at every phase.

Per slot the deconvolver forms the products p_k[s] for k = 1 to ``TAPS``,
each multiplier in two pipeline stages, and issues one update to every bank
(see Bank schedule). It also forms y[s] directly and sends it to the top on
``dcv_value``.

An invalid word enters the pipeline as zero samples and does not reach the
baseline. Slot time does not stop for it. A bad flag travels with every slot
that the word belongs to, up to ``dcv_bad`` and the readout's damage flags.

Latency to the permit
~~~~~~~~~~~~~~~~~~~~~

You count the latency from the cycle in which the first sample of a slot is
on the pins. The first sample then waits for the slot's last word, and the
slot-collection row below covers that wait against the fixed slot grid. The
wait is longest when the first sample is in word 3s (p from 0 to 7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - West-edge input register and partition input register
     - 2
   * - Slot collection: wait for the slot's last word on the fixed slot grid
     - up to 5
   * - Baseline subtraction, phase selection, partial sums, slot integral
     - 4
   * - y[s] and the partition output register
     - 2
   * - Spine pipeline to the east end
     - 2
   * - P update, H_w + P, compare, permit register
     - 4
   * - Total
     - up to 19

The total leaves 5 cycles of the 24-cycle budget in the *Coaldale-BLM
interface*, Running sums and permits, as margin for closure. The workload run
of the testbench measures the figure at phase 7. It reads 16 cycles on the
RTL of the trial netlist, because the partition delivers y[s] 10 cycles after
slot s enters it, fewer than the table allows.

Bank schedule
-------------

In each slot every bank receives exactly one update. Bank b updates the entry
t with t mod 4 = b and t - s = k, where k is 0 to 3. It adds x[s] for k = 0
and subtracts p_k[s] otherwise, and a tap above ``TAPS`` gives a zero update
that is still issued. From one slot to the next a bank keeps its entry and k
falls by one, except after k = 0, when it moves on to entry t + 4 with k = 3.
An entry thus gets its four updates from the same bank in four consecutive
slots, in the order k = 3, 2, 1, 0.

Every bank runs the same schedule on the slot grid. Edge t is phase 0 of the
slot whose update the bank performs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Phase
     - Bank action
   * - t
     - 0
     - The SRAM samples the read of the target entry.
   * - t+1
     - 1
     - The read data is registered in ``rd_q``, next to the DOUT pins.
   * - t+2
     - 2
     - ``(clear ? 0 : forward ? wr_q : rd_q) + update``, saturated to 32-bit
       signed, is registered in ``wr_q``.
   * - t+3
     - 0
     - The SRAM samples the read of the next slot's entry.
   * - t+4
     - 1
     - The SRAM samples the write of ``wr_q``.
   * - t+5
     - 2
     - The port is idle.

The read of the next slot (t+3) comes before the write of this one (t+4).
When both address the same entry, the read data is stale, and ``forward``
selects ``wr_q`` instead. This is the case for every update except k = 3, so
three of every four slots forward. One register of forwarding is enough,
because the write at t+4 lands before the read at t+6. The select, the add
and the saturation must complete in the one cycle from t+1 to t+2, and this
loop cannot be pipelined further.

Window clear
~~~~~~~~~~~~

``clear`` is set on the k = 3 update of an entry whose target slot lies in the
first turn of a window, which the timer signals on ``slot_clear`` with the
source slot. For entries 0 to 2 the source slot is one of the last three
slots of the previous turn, so the clear follows the window of the target
slot, not that of the source slot. A k = 3 access never forwards, because the
bank's previous update went to entry t - 4. Its read data is therefore the
entry's final sum for the window just ended, straight from the SRAM, and it
goes to ``rd_value``. The new value is the update alone.

Readout order and timing
------------------------

The final sums of a window leave the banks at the clear accesses of the next
window's first turn. They run from slot 2,045 of the window's last turn to
slot 2,044 of the next turn, in entry order 0 to 2,047. The four partitions
deliver entry t together, ``RD_LATENCY`` cycles after slot t - 3, and
``blm_readout`` packs them into two data words. The header goes into the FIFO
ahead of entry 0's words, and the trailer follows entry 2,047's words. The
word format, the damage rules and the FIFO's drop rule are those of the
*Coaldale-BLM interface*, Readout stream. A timing error reaches
``blm_readout`` with the read-out flags, so it is counted in the turn in
which the timer checked the marker. A realignment from the header of a
window's read-out up to its window start ends that read-out, and its
trailer carries the window's own damage, which is still accumulating then.
A realignment in the cycle of the header writes the trailer in the next
cycle, since the FIFO takes one word a cycle.

During a read-out the sums produce two words every three cycles, and the
stream can take one word a cycle, so the FIFO drains between stalls. From an
empty FIFO a stall of up to 21 cycles of ``ro_ready`` loses nothing, because
16 header and data words are kept before one is dropped: 15 in the FIFO,
whose 16th entry is kept for the trailer, and one in the east-edge output
register. The sums never wait for the
stream. With N = 1 the read-out of one window runs while the next window
accumulates, so read-outs follow each other with no gap.

Running sums
------------

``blm_running_sums`` keeps, for each channel, P and six windows, each with
H_w and its fill count C_w, and compares H_w + P with the window's threshold
after every slot. The rules, including arming, trips, loss of signal and the
permit of a disabled channel, are in the *Coaldale-BLM interface*, Running
sums and permits.

A channel is armed from a slot 0 at which three conditions hold: its bit of
``CONTROL``, its baseline-valid level ``dcv_ready``, and the timer's aligned
state outside the prologue and the unsure state. While any of them is false,
P, H_w and C_w are held at zero and no trip is detected. Trips and the
permit follow the timer's unsure state at once. P, H_w and C_w follow the
timer state that travels with the slots on ``dcv_``, which a timing error
reaches about 12 cycles later, so the slots ahead of the error still reach
T(n). The top ignores ``dcv_`` and ``rd_`` of a channel while its own enable
bit, delayed to match the partition pipeline, is low. A bad slot arrives as
``dcv_bad``, and two in a row trip the channel.

The turn sums T(n) of two channels share one history entry, as the
*Coaldale-BLM interface*, Registers, gives. The history's single port serves
three kinds of access in each turn:

- the reads of T(n - L_w), one for each channel and window, during the turn,
  into a register per window
- the two writes of T(n) at the end of the turn
- AXI reads of the history, in the free cycles

With L_w = 256 the read targets the entry that the end of the same turn
overwrites. All reads of a turn must therefore finish before its writes. A
turn is long enough for this with ample room. The update of H_w is done at
the turn end and is in effect for the compare of slot 0 of the next turn.

H_w is an incremental sum, which keeps an error until something clears it.
The fill count exists for that reason. Nothing is subtracted until C_w has
reached L_w, so a history entry that was never written in the current run
never enters a sum, and the history is not writable from AXI.

The permit registers are the only registers that the raw reset pin clears
(see Resets). The placer puts them beside the running sums' compare logic
that feeds them, about 1,600 um west of their pins in release 1.2's layout,
and their paths to the pins meet the port budgets.

Slot timer
----------

The timer counts ahead of the samples, so that it can read the pattern table
and pipeline the flags to the partitions in time. It reads one table entry,
four slots, every 12 cycles, and AXI accesses to the table use the cycles in
between. The alignment, the prologue turn, marker checking, the unsure state,
realignment and the injection window behave as the *Coaldale-BLM interface*,
Slot timer and Bunch pattern, state.

The marker is compared with the timer's count delayed to the pins. The first
timing error puts the timer in the unsure state at once. The timer then
holds ``slot_gap`` low, so the baselines stop learning, and it drops the
aligned state, so every enabled channel is disarmed and its permit falls.
The counters keep running, so the windows and their read-out go on, and the
windows that hold the error's turn or the next one are marked damaged. A second marker one turn after the first realigns the
counters without waiting for a window boundary. The timer then starts a new
prologue turn, and the running sums restart from zero when the channels arm
again after it. No turn cut short by the realignment reaches a sum. A turn
that ends at the realigning marker is whole, and the history writes its
entries as at any other turn end. A realignment that comes while those
writes are still due skips the rest of the catch-up reads and writes the
entries at once.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Logic
   * - ``clk_core``
     - Chip PLL, three times the bunch clock
     - Partitions, slot timer, running sums, readout, registers
   * - ``clk_axi``
     - The clock generator's divide-by-two of ``clk_core``
     - AXI4-Lite slave

The periods and the edge relation are given in the *Coaldale-BLM interface*,
Clocks and resets. No clock is asynchronous to another, so the paths between
``clk_axi`` and ``clk_core`` are timed and carry no synchronizer. A request
crosses from the slave to the registers by a handshake, so that it is done
once, whole or not at all. A write reaches its core unit with an address
that was registered together with its write strobe, so that a reset of the
slave, which clears the request fields, cannot send it to another address.

The partitions have ``clk_core`` alone. In each partition one root clock
gate at the clock pin feeds the datapath and the banks. Its enable is a
register of ``chan_enable`` and its test enable is ``scan_en``. The channel
registers, the ``cfg_`` port and the registers that drive ``dcv_valid``,
``rd_valid`` and ``dcv_ready`` stay on the ungated branch. You can therefore
configure a disabled channel, and its outputs are held low as the
*Coaldale-BLM interface*, Partition ports, requires.

The datapath keeps its registers while the gate is closed. At the first
gated edge after an enable, the restart pulse makes the baseline invalid
and clears the integrator's ready flags, and ``dcv_ready`` ignores the
integrator in that cycle. ``dcv_ready`` therefore stays low from the
disable until a slot of new words has been integrated with a valid
baseline.

Resets
------

Each reset pin goes through a two-stage synchronizer of its own domain, which
samples the pin in both directions. A reset is therefore asserted and
released at a clock edge of its domain. Every register takes its domain's
synchronized reset on its asynchronous reset pin. That pin changes only at a
clock edge, so the clear is timed by recovery and removal checks, and it
still reaches the gated registers of a disabled partition, whose clock is
stopped. The synchronizers are bypassed while ``test_mode`` is
high, so that the resets follow the pins during test.

Assertion is synchronous because the domains exchange data over timed paths
without synchronizers. A reset that falls between clock edges would clear a
request, its address and its data at slightly different times, and the other
domain, still running, could capture a request with part of its address
cleared and write the wrong register. Setup and hold checks between the
clocks do not cover changes launched by a reset pin, and a zero-delay
simulation clears all bits together, so neither would show the fault. With
synchronous assertion every change that a reset launches is an ordinary
timed path.

The synchronized core reset goes first to the AXI slave, which samples it on
``clk_axi`` over a timed path. Two more ``clk_core`` registers delay it
before it reaches the core logic and the partitions' ``rst_core_n``. The
slave thus takes no transfer after the core has entered reset, and marks an
accepted one for SLVERR. The core domain in turn samples the
synchronized AXI reset and ignores requests while it is low. What a reset of
one domain alone does is given in the *Coaldale-BLM interface*, Clocks and
resets.

The permit registers are the exception. They are also cleared
asynchronously by the raw ``rst_core_n``, so that the permits fall without
waiting for a clock. The release of that clear is safe, because the
registers' input is low throughout a core reset. Their outputs go to the
pins only. ``STATUS`` reads a copy of the permits in the top, one register
per channel with the same next state (a disabled channel's copy holds its
value too) and the synchronized core reset alone, so that no register
samples a change launched by the asynchronous clear. Until the core enters
reset, four cycles after the pin falls, the copy can still hold a permit
that the pin has dropped.

A reset that is asserted at a clock edge clears every register at that edge, and the synchronizer and
the delay registers pass a pulse on at its full length. The minimum lengths
therefore do not have to flush the pipelines or cover the synchronizer's
delay. The core reset must be low over at least one ``clk_axi`` edge, which
is two ``clk_core`` cycles, so that the slave sees it, and a pin can be
sampled one edge late. The minimum lengths of the *Coaldale-BLM interface*,
Clocks and resets, meet this with margin. They hold only with both clocks
running, because every reset acts at a clock edge. The
testbench applies each reset at its minimum length, alone and together, from
a random start state.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone is a pulse of ``rst_core_n`` of at least 8 ``clk_core``
cycles while both clocks run and ``rst_axi_n`` stays high. The AXI slave
sees the synchronized reset first and closes its ports. Two ``clk_core``
cycles later the reset reaches every register of the core domain and of the
four partitions, four cycles after the pin fell. The permits are the
exception and fall at once. The table gives the state that each unit keeps
or loses, for every register whose value can reach an output.

.. list-table::
   :header-rows: 1

   * - Unit
     - State after a core reset alone
   * - ``blm_axi_slave``
     - Not reset. The last transfer that it can accept is one taken at the
       ``clk_axi`` edge at which the core enters reset, which it answers
       with SLVERR without doing it. It accepts none after that edge until
       the first ``clk_axi`` edge after the core has left reset. A transfer
       that it accepted and had not answered is answered with SLVERR. Its request toggle is held at zero, so the
       core finds no request when it comes out of reset.
   * - ``blm_registers``
     - ``CONTROL``, ``WINDOW_TURNS`` and ``INJECT_TURNS`` at zero, the
       timing error bit and ``TIMING_ERRORS`` at zero, the request
       handshake idle. Every channel is disabled.
   * - ``blm_running_sums``
     - Every LENGTH at zero (L = 1) and every THRESHOLD at its reset value.
       P, every H_w and every C_w at zero, every channel disarmed, every
       trip latch clear, the trip levels at their never-trip value, the
       permits low.
   * - ``blm_slot_timer``
     - Unaligned, with the unsure state and the prologue cleared, window
       sequence zero, no injection window open or pending, and every
       ``slot_`` flag low.
   * - ``blm_turn_history``
     - Sweep idle, turn count zero. Turns are numbered again from 0 at the
       next prologue.
   * - ``blm_readout``
     - FIFO empty and ``ro_valid`` low from the fourth cycle of the reset.
       A read-out in progress ends without its trailer. ``DROPPED`` and
       the damage flags at zero.
   * - ``blm_channel`` (4)
     - Every register at its reset value, the channel registers included
       (``PHASE`` 0, taps 0, ``BASELINE_SHIFT`` 4, baseline invalid). The
       root clock gate is closed, and ``dcv_valid``, ``dcv_ready`` and
       ``rd_valid`` are low.

The SRAM contents are not reset:

- The pattern table keeps every entry, and the slot flags use it as soon as
  the timer aligns. You need not write it again after a core reset.
- The history keeps the turn sums of the run before the reset. You can read
  them through ``HISTORY`` until the new run overwrites their entries, but
  they never enter a running sum, because nothing is subtracted before C_w
  reaches L_w.
- The per-bunch sums of a channel that is enabled before the first marker
  are never read out. The prologue has no read-out, and the first turn of
  window 0 clears every entry before its read-out.

A marker on ``tim_turn`` in the first four ``clk_core`` cycles after
``rst_core_n`` rises comes while the core is still in reset and is ignored,
since the west-edge register of ``tim_turn`` is held in reset until then. A
marker from the fifth cycle on can align the timer. A transfer presented
in the first ``clk_axi`` cycle after the reset ends is served normally.

After a core reset alone the design therefore behaves exactly as after
power-up followed by a write of the whole pattern table. With the same
settings and the same samples from the first marker on, every readout word,
turn sum and permit is the same.

A channel that is first enabled after the timer has aligned restarts its
datapath from the reset values in the middle of a slot. Its first slots
carry no real sample data, and its per-bunch sums may still hold values from
before the reset. The enable damages the windows that it overlaps (see the
*Coaldale-BLM interface*, Readout stream), and the channel arms only at a
slot 0 after its baseline has become valid. The sums that such a window
reads out for that channel are not specified. Only its valid flag, which is
clear, is.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - Mission periods on both ports
     -
   * - ``shift``
     - 40 ns (25 MHz) on both ports
     - ``scan_en`` and ``test_mode`` high

Both modes close at both corners. The clock names in the SDC equal the port
names in both modes.

Scan
----

The design has full scan, and no chain mixes clock domains. Each partition
has four chains, stitched by location after global placement so that their
wiring stays short. The partition chains come out to top ports unchanged,
and the top has chains of its own for each domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
   * - 4c to 4c+3 (c = 0 to 3)
     - ``u_channel`` c
     - ``clk_core``
   * - 16 to 19
     - ``blm_top``
     - ``clk_core``
   * - 20
     - ``blm_top``
     - ``clk_axi``

The root clock gates are test-enabled by ``scan_en``, so a disabled channel
still shifts. The chain lengths come from scan insertion and are reported
with it. The project's scan shift simulation passes a pattern through every
chain.

Spare cells
-----------

Both levels carry spare cells, so that a later logic change can be made in
the metal layers alone. They stand in islands. The flow cuts the core into
square tiles of about the island pitch, 200 um in the partition and 180 um
at the top, and puts one island in every tile that holds logic, at the
logic cell nearest the tile's centre, so that no island lands on a macro.
Global placement has then spread the logic, and detailed placement
legalizes the islands with it. No standard cell may lie farther than 150 um
from the centre of an island.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Islands
     - Worst distance to an island
   * - ``blm_channel``
     - 8 x 4, 170.5 x 181.0 um
     - 25
     - 124.2 um (channel-r8)
   * - ``blm_top``
     - 11 x 17, 169.8 x 179.0 um
     - 47
     - 124.1 um (top-r8)

At the top, tiles of 200 um left one repair buffer 150.6 um from its island
in run top-r4, so the pitch there is 180 um.

Each island holds the same mix, taken from the functions that the design
uses most. The count in the table is that of the level's routed netlist.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Reason
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - The two most used logic cells at both levels (4,112 and 1,266 in
       the partition)
   * - ``o21ai``, ``a21oi``
     - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - The most used complex gates (1,049 and 972 in the partition)
   * - ``xnor2`` (partition), ``a22oi`` (top)
     - ``sg13g2_xnor2_1``, ``sg13g2_a22oi_1``
     - The partition's sums and compares (1,216), the top's read
       multiplexers (526)
   * - ``inv``
     - ``sg13g2_inv_2``
     - Polarity fixes, with some drive
   * - ``buffer``
     - ``sg13g2_buf_8`` (partition), ``sg13g2_buf_16`` (top)
     - Drives a wire across the partition, or along the spine as the
       sample bus's own repeaters do
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - The design's scan flop with reset
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - The clock gate of the trees

Every input of a spare is tied low by a tie cell of its own island
(``sg13g2_tielo``), which drives at most eight pins, the Liberty fanout
limit. Every output is left open. A metal-only change therefore cuts one
pin from its tie at a time and joins it to the new logic. A spare flop has
its clock, reset, data, scan data and scan enable tied low, so it is held in
reset, stands off the clock tree and is on no scan chain. A spare clock gate
has its clock, enable and test enable tied low.

A spare flop that a change puts to use stays off the chains, because
joining a chain would cut two routed chain links. Its scan data stays tied
low, and its scan enable joins a nearby copy of ``scan_en``, so that every
shift loads a 0 into it and its value at capture is known. The change's
record must then list the flop with the logic that only it observes or
controls, as scan coverage lost. The project's scan checks (the scan shift
simulation and the floorplan check) accept a flop that is on no chain only
when it is a spare, by the ``spareNN_`` name, with its clock tied, or when
the change's sign-off configuration names it as a used spare. They fail on
any other flop that is on no chain.

The spares are placed after global placement, once the chains are
stitched, and are held against removal and resizing (``dont_touch``)
through repair, the clock tree and routing. Flops and clock gates are left
free, because the tree builder stops on a held flop, and no repair touches
them since no timing path runs through them. The spares come to about 1.2%
of the logic cells at each level, and each run's record gives their count,
area and mix.

Metal-only change: test trip
----------------------------

The test trip of the *Coaldale-BLM interface*, Running sums and permits,
lets the machine-protection system trip a channel from software, so that it
can test the permit chain to the beam dump without beam loss. Release 1.3
does not have it. It is made after the base masks of release 1.3, as a
metal-only change of the top, and comes in release 1.4. The change uses
the top's spare cells and their tie cells alone. No cell is added, removed,
moved or resized, and ``blm_channel`` is not touched. Its RTL is the patch
``eco/test_trip/rtl.patch`` to ``rtl/``, which is applied to a copy, so that
the RTL of release 1.3 still rebuilds its database.

Because every cell keeps its place and size, the change alters only wires
and vias. The masks of the base layers (wells, active area, gate poly,
implants and contacts) stay as they are, and only the masks of the layers
that the change routes on are made again. The change is routed on Metal1 to
Metal5 alone, so the nine masks of Metal1 to Metal5 and Via1 to Via4 are
remade, and TopVia1 to TopMetal2 keep theirs. Wafers that have completed the
base layers can be finished with the new masks. The price is that the logic
is built from the spares where they stand, with longer wires than a placed
design would have.

Logic
~~~~~

The RTL adds a register per channel, ``test_trip``, beside the rearm
register in ``blm_registers``. Like ``rearm``, it is loaded by a write to
``REARM`` with byte 0 enabled, from bit 4+c of the data, and it is high for
one cycle. The running sums add it to the trip term of the latch while the
channel is armed:

::

    trip_set     = trip_detect | (test_trip & armed)
    tripped_next = trip_set | (tripped & ~rearm)

The latch takes ``tripped_next`` and the permit register takes
``armed & ~tripped_next``, as before. A test trip therefore reaches the latch
and the permit at the same edge, and a rearm in the same write loses to it
as to any trip.

The register needs no ``CONTROL`` term. A channel is disarmed 5
``clk_core`` cycles after its ``CONTROL`` bit falls, because its partition
drops ``dcv_ready`` and the running sums see that through the spine
registers. The next write reaches the registers 8 cycles after the one that
disabled the channel at the earliest, because the slave serves one transfer
at a time. A test trip in that write finds the channel disarmed.

Gate level
~~~~~~~~~~

In the synthesized netlist ``tripped_next`` is an a21oi of
``trip_detect``, ``tripped`` and the inverted ``rearm`` (the latch gate),
followed by an inverter to the latch's D pin, and the latch gate's output
also feeds the permit register's logic. The change cuts pin B1 of the latch
gate from ``trip_detect`` and drives it with ``trip_set`` from the spares, so
that the latch and the permit take the test trip over the wiring they
already have. Each rearm bit is a nor2 of a nand2 (strobe and data bit) and
the write decode, an active-low net that the rearm bits share. The test
register is built the same way. Each channel c takes these spares of one
island:

.. list-table::
   :header-rows: 1

   * - Spare
     - Pins joined
     - Output
   * - ``nand2``
     - A ``request_strobe[0]``, B ``request_write_data[4+c]``
     - Strobe and data bit, inverted
   * - ``nor2``
     - A the ``nand2`` output, B the write decode
     - The register's input, to the flop's D
   * - ``flop``
     - D, CLK, RESET_B and SCE (SCD stays tied)
     - ``test_trip[c]``
   * - ``a21oi``
     - A1 ``test_trip[c]``, A2 ``armed[c]``, B1 ``trip_detect[c]``
     - ``trip_set``, inverted
   * - ``inv``
     - A the ``a21oi`` output
     - ``trip_set``, to B1 of the latch gate

Every input that the change uses is first cut from its tie net. Each
existing net is joined on a copy of the signal (its register's output or a
buffer or hold delay of it) that drives at most eight loads after the
change, which is the Liberty's fanout limit, and whose transition at the
slow corner stays within the 1.0 ns limit on data nets. A net that would
exceed about 0.8 ns with its new branches gets a copy of its own, the
buffer of a spare island next to its driver. For the strobe and the write
data the copy behind the flow's hold delay is taken where there is one.

Each channel takes an island of its own, because an island holds one flop.
The four islands are those nearest the trip latches and rearm registers,
assigned to the channels so that the wiring is shortest. Each keeps its
``o21ai``, ``a22oi`` and clock gate free, and its buffer unless the flop needs
it for its clock.

The write decode is driven by a small gate, and the four ``nor2`` gates
would add several hundred micrometres of wire to it. It therefore reaches
them through the buffer of a fifth island next to the decode gate (the
decode repeater). The repeater's input joins the decode net, and its output
drives the four ``nor2`` B pins alone. The fifth island keeps its other
spares free.

The flop's clock pin joins a leaf net of the ungated ``clk_core`` tree near
the island, never a trunk net, because a trunk net drives tree cells only
and is routed under the trunk rule. A leaf may drive at most eight loads,
and the tree builder fills most leaves to eight. Where no leaf within about
100 um has room, the island's buffer, which is the cell of the tree's leaf
buffers (``sg13g2_buf_16``), becomes a leaf buffer of its own. Its input
joins the parent net of the nearest leaf buffer, as the flow's own leaf
splitting does, and its output drives the flop alone, which then stands at
the same depth of the tree as its neighbours. The wire to that input belongs
to a trunk net and is routed on Metal4 and Metal5 under the trunk rule, and
the trunk report must show it without departure.

The flop's reset pin joins the nearest buffer of the synchronized core
reset that has room, the reset of the rearm register and the trip latch. It
does not join ``permit_clear_n``, the raw reset of the permit registers,
because the flop must leave reset at a clock edge as every other core
register does. Its scan data stays on the island's tie net
(``sg13g2_tielo``), and its scan enable joins the nearest copy of
``scan_en`` that has room under the fanout and transition limits. In shift
the flop therefore loads 0, and at capture ``test_trip`` is low. In mission
mode ``scan_en`` is low and the flop takes D in every cycle. Both modes hold
``scan_en`` by case analysis, so the join adds no timed path.

The change is timed with sign-off's extraction, in both modes and at both
corners. It adds two one-cycle paths. The first runs from the slave's
request registers to the flop, through the ``nand2`` or through the write
decode and its repeater, and then the ``nor2``. It is the path of a rearm
bit with the wire to the island added. The second runs from the flop
through the ``a21oi``, the ``inv`` and the latch gate to the trip latch and
the permit register. The ``trip_detect`` path also runs through the island
now. A path that misses is fixed with spares only, a spare buffer of an
island on the way for setup and a pair of spare inverters for hold (an
``inv``, or a ``nand2`` or ``nor2`` with both inputs joined). The flow's own
repair, which inserts and resizes cells, is not run. The change's run
record gives the transition and the setup slack of the decode, strobe and
data nets at the slow corner.

Routing and checks
~~~~~~~~~~~~~~~~~~

The change runs neither the flow's repair nor its antenna diode rounds, because a diode is a new
cell on the base layers, and wafers held after the base layers could then
not be finished. A net of the change whose cumulative antenna ratio would
pass 180, 90% of the kit's ratio, is routed with a jumper to a higher metal
next to its gate. This applies to the new trunk wires too. Every net of
the change is checked with the kit's deck without driver credit, as
Antennas describes.

The change's sign-off also proves that the base layers are unchanged. It
compares the change's GDS with that of the release on every layer below
Metal1, and the cell, place and orientation of every instance with the
release's database, and fails on any difference.

Scan coverage
~~~~~~~~~~~~~

The four flops stay off the scan chains, so a scan pattern cannot read
them. Every shift loads their tied 0, so each holds ``test_trip`` low at
capture and the pattern generator knows its value. The following logic is
observed or controlled only through the flops and is not tested by scan:

- each flop, and its leaf buffer where it has one of its own
- the ``nand2`` and ``nor2`` in front of each flop, and the branches of the
  strobe, data and decode nets that reach them
- the decode repeater
- the AND term of each ``a21oi`` (pins A1 and A2), because A1 is held low
  at capture

Of these, the four flops, their ``nand2`` and ``nor2`` gates, up to four leaf
buffers and the repeater are lost in whole, at most 17 cells and under 0.1%
of the top's logic cells.

The rest of the latch and permit logic stays tested. With ``test_trip`` low
at capture, ``trip_set`` equals ``trip_detect``, and a channel that is armed,
not tripping and not latched drives its permit high. The faults that need
that value are therefore tested: the latch gate's output at the permit
logic, the three inputs of the permit ``nand3`` stuck at 0, its output stuck
at 1, and pin B1 of the ``o21ai`` stuck at 1. The change's record lists the
four flops by name with the lost logic. The change's sign-off configuration
names the four flops, and both scan checks report them as used spares.

Floorplan
---------

The die is a rectangle of about 3:2. The four partitions stand in a row along
the north, with 40 um channels between them, and the top's own logic lies in
a spine along the south edge under all four. The sizes below are derived
from the plan's cell estimates and will be recomputed from the measured cell
area at RTL freeze.

::

    north
    +--------+ +--------+ +--------+ +--------+
    | banks  | | banks  | | banks  | | banks  |
    |--------| |--------| |--------| |--------|
    | front  | | front  | | front  | | front  |
    | end    | | end    | | end    | | end    |
    +--------+ +--------+ +--------+ +--------+
    +--------------------------------------------+
   W| inputs   timer, table   registers  history, |E
    |                                 sums, readout|
    +--------------------------------------------+
    south (AXI, clocks, resets, test)

Partition
~~~~~~~~~

The starting utilization counts cells and macros over the core area, at the
floorplan and before scan insertion.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells, 15,000 at about 18 um2 (estimate)
     - 270,000 um2
   * - Four 512x32 banks
     - 318,880 um2
   * - Total
     - 588,880 um2
   * - Core at 52% utilization
     - 1.13 mm2
   * - Outline
     - 712 x 1,593 um (1.134 mm2)

The width is chosen so that the die comes out near 3:2 with the partitions
in a row, and so that a strip of about 295 um stays east of the 416.64 um
bank column.

The four banks form a column along the west side in two facing pairs. The
lower bank of a pair is mirrored (MX) so that its pins face up, and the upper
one is placed R0, so that both face a shared read-modify-write channel of 80
to 100 um, which holds the two banks' datapaths. With 90 um channels the
column is 2 x (2 x 191.34 + 90) = 945 um tall and fills the north part of the
partition. The front end, deconvolver and readout fill the south band of
about 650 um next to the ports, and the control logic fills the strip east of
the banks. Each read register is placed within about 20 um of its macro's
DOUT pins.

All partition ports are on the south edge. The 267 pins use about 9% of the
tracks that the 712 um edge offers on Metal2 and Metal4. They are grouped
from west to east as the spine reaches them: samples, slot signals, register
port, ``dcv_``, ``rd_`` and scan.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Direction
     - Band
     - Size (um)
   * - West to east
     - Margins at the west and east edges
     - 2 x 21
   * -
     - Four partitions
     - 4 x 712
   * -
     - Three channels between them
     - 3 x 40
   * -
     - Die width
     - 3,010
   * - North to south
     - Margins at the north and south edges
     - 2 x 21
   * -
     - Partition row
     - 1,593
   * -
     - Halo between the partitions and the spine
     - 13
   * -
     - Spine
     - 360
   * -
     - Die height
     - 2,008

The die is thus 3,010 x 2,008 um, a ratio of 1.50.

The spine's height is set by its macros and by the sample bus, not by its
cells. The top's cells (12,000 at about 18 um2, an estimate) and its two
macros take about 411,000 um2 of the spine's 1.07 mm2. The 512x64 history
stands at the east end and the 512x16 pattern table at the centre against
the south edge, and each leaves 168.66 um of spine height beside it. That is
401 Metal3 tracks at the 0.42 um pitch, and Metal5 crosses the macros, which
block Metal1 to Metal4.

The 452 wires of the sample bus (four channels of 112 data bits and a valid)
run east on Metal3 and Metal5 from the west-edge registers and rise into each
partition's south-edge pins. The pattern table and the slot timer sit at the
centre, where the bus has already shed two channels and carries 226 wires,
next to the register block and the AXI pins. From there the slot flags reach
the four partitions over equal distances. The history, running sums, permit
registers and readout sit at the east end next to their pins. The ``dcv_``
outputs of the partitions run east in the spine through two pipeline
registers and the ``rd_`` outputs through one.

The west edge holds 454 pins (samples, valids and the two timing inputs)
within the spine's 360 um, which is a pitch of about 1.6 um on each of
Metal3 and Metal5. Readout and permits take 71 pins on the east edge.
AXI4-Lite, clocks, resets and test take 168 pins on the south edge, with the
clocks and resets at the centre.

Clock tree
----------

``clk_core`` enters at the south centre. Each partition clock pin is fed from
the port by a chain of its own, a buffer every 300 um up from the port and
along the spine's top edge. The top's own registers hang on a tree that the
tree builder makes for them alone, and one delay chain at its root brings
their mean latency to that at which the partitions' registers see the clock:
the arrival at the partition pin plus the mean of the shortest and longest
insertion delay in the partition's slow view. Chains at single partition pins
even out the four partitions. ``clk_axi`` gets a delay chain at its own root
to the same latency, so that paths between the two clocks see little skew.
Sharing one chain at each root keeps the common part of every clock path
long, which the timer credits against the on-chip variation.

Inside a partition the root clock gate sits at the clock pin, and the first
buffer of its tree stands beside it, since the gate exists in one size only.
The registers outside the gate are brought back to the gated registers'
latency, because the ports' registers must lie within 0.5 ns of their mean.
The SRAM clock pins are taken off the tree builder's macro tree, which
clocked the banks 0.76 ns after their read registers, and each hangs on the
register tree one level above its read registers' leaf, through a buffer of
its own.

Every trunk net, from the root to the last buffer level, is routed on Metal4
and Metal5 at double width and double spacing (0.40 um wide at 0.42 um
spacing), and only leaf nets use other layers. A trunk net is a clock net
that drives at least one stage of the tree, and the level's clock port net
is one. The stages are the tree's buffers, inverters, delay cells and clock
gates, and at the top each partition's clock pin, because the partition's
root clock gate and its whole tree stand behind that pin. The last net of
every partition feed is therefore a trunk net. An SRAM's clock pin is a sink
and never a stage. A trunk net drives tree stages only, so registers that
the tree builder hangs on a trunk net get a buffer of their own, and no tree
net drives more than eight loads.

The tree builder divides a gated branch by sink count alone and stops at
eight registers, however far apart they stand, and the registers behind one
running-sum gate of the top spread over up to 1,300 um of the spine. Its
cluster diameter binds only the register nets at the clock ports, which it
clusters. Neither a cluster diameter of 100 um, a clock-path slew target of
0.25 ns nor a fanout limit of four shortened these leaves (trial top-s5). The
flow therefore holds every leaf within 360 um (half-perimeter, with its
buffer), at both levels. A longer leaf gets a copy of its buffer on the same
parent net, which takes the registers beyond the median along the leaf's
longer axis, and the buffer moves to the registers that it keeps, so that
every register keeps its depth in the tree. Where the parent already drives
eight loads, the parent is split the same way first. The spans are measured
again after legalization, and the sign-off checks hold every leaf of the
final layout within 400 um, which leaves room for the later repair.

The tree builder and the flow's repair build every clock pin to the
constraints' 0.5 ns at the slow corner. Sign-off also holds the registers'
clock pins to 150 ps at the typical corner, which binds first: the worst
register clock pin of top-r5 read 0.175 ns at the slow corner and 134.4 ps
at the typical one, so 150 ps at the typical corner stands for about
0.195 ns at the slow corner. The leaf span holds it.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock slew built to (slow corner)
     - Leaf span, flow and check
     - Worst clock-pin slew, typical corner
     - Margin to 150 ps
     - Run
   * - ``blm_channel``
     - 0.5 ns
     - 360 um, 400 um
     - 30.0 ps
     - 120.0 ps
     - channel-r8
   * - ``blm_top``
     - 0.5 ns
     - 360 um, 400 um
     - 54.4 ps
     - 95.6 ps
     - top-r8

The tree cells have their pins on Metal1, so a trunk reaches each of them,
and the level's clock port, through a via stack (Via1 to Via3) with landing
pads on Metal2 and Metal3. Wire on Metal1 to Metal3 is allowed there only
where both its ends lie within 2.0 um of that pin, which is the reach of
the pin's access points. The report lists this pin access with its count
and length, and it is not a departure. Any other wire off Metal4 and Metal5
is a departure, and so is a gap under 0.42 um between a trunk shape on
Metal4 or Metal5 (wire, via landing or patch) and any shape of another net
or object on that layer.

A partition's clock pin is 0.20 um wide on Metal4 at the partition's south
edge, inside the obstruction of its abstract. The router lands on it at the
pin's width, so narrower Metal4 wire whose ends both lie within 2.0 um of
the pin is pin access, and the feed is measured to the obstruction only
beyond 2.0 um of the pin. The top's report gives each partition feed a line
of its own, with its length on each layer, and a partition clock pin that
no trunk net reaches is a departure.

The flow routes the trunks alone on Metal4 and Metal5 before any other net,
and holds them out of the detailed router while the rest is routed, as fixed
wires widened to the rule's spacing. Because the antenna repair after
routing cannot reach a held trunk, the router's antenna check is read on the
trunks' own wires before they are held. Every gate above 90% of its ratio
gets a diode in place of the nearest decap, and the trunks are routed alone
again, until none is above. The diode's pin takes pin access as a tree
cell's does. Each level reports every trunk net's layers, widths and
spacing, and the report must show no departure from this rule.

The SRAM clock pins get a slew of about 0.2 ns, well under the clock limit,
because the read access grows with the clock slew. The SRAMs may be clocked
a little early to help the read path. The clock-path slew is read on the
final layout at every pin of the tree (buffers, gates, muxes and clock
pins), at each corner and mode, and sign-off fails where one is over the
limit.

Power
-----

The partitions route signals on Metal1 to Metal5 and have their grid on
TopMetal1, whose vertical straps are the partition's supply pins. Metal5
straps cross the banks and connect to the banks' Metal4 supply pins, so
Metal5 over the banks is shared between the grid, the clock branches and the
data, and its use there is planned with the straps.

The top uses layers up to TopMetal2. Horizontal TopMetal2 straps over the
whole die join the partitions' TopMetal1 pins and the top's own TopMetal1
straps in the spine. The 512x16 and 512x64 have supply pins on Metal4 only,
so each gets a Metal5 macro grid, as the banks do.

Where a TopMetal2 line is wider than 5 um and runs beside another for more
than 50 um, the two must be at least 5 um apart (the kit's rule TM2.bR). This
applies to the power straps too, and it is measured on the final layout.

The static IR-drop limit of 2.5% on each rail is shared between the levels,
because their drops add. The partition may drop 1.5% and the top 1.0%.

Decoupling
~~~~~~~~~~

Decap cells are placed in the free sites of both levels before detailed
routing, the wider ``sg13g2_decap_8`` first and ``sg13g2_decap_4`` in the
narrower gaps. ``insert_decap`` places decaps by the power grid's drop in
the gaps between two cells, and the flow then puts decaps in every other
run of free sites, at the rows' ends and in empty rows. After the antenna
diodes of the routed database take decaps away, and in the ECO stage's
fill, which takes out only the filler first, the runs of free sites are
filled with decaps again. Filler cells take the gaps that no decap fits, so
every free site that takes a decap already holds one. The kit's datasheet
gives the decaps' area and leakage only, so their capacitance comes from an
AC simulation of the kit's SPICE netlist of each cell with its typical MOS
models at 1.2 V and 25 C: 35.47 fF for ``sg13g2_decap_8`` and 17.92 fF for
``sg13g2_decap_4`` (2.84 and 1.42 um2 of gate, about 12.5 fF/um2).

The charge that the logic draws each cycle is measured as its switched
capacitance, the dynamic power of the sign-off power run over V\ :sup:`2`
f, at 1.2 V and 120 MHz. A decap capacitance of ten times that is the usual
first target. The free sites cannot hold it at either level, because the
outlines are set by the die-area goal and the macros.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Decaps
     - Decap capacitance
     - Switched capacitance
     - Ratio
   * - ``blm_channel`` (channel-r9)
     - 29,963
     - 1,004.1 pF
     - 160.9 pF
     - 6.24
   * - ``blm_top`` without the partitions (top-r9)
     - 34,262
     - 1,101.4 pF
     - 287.2 pF
     - 3.83

The project's decap check fails below a ratio of 4.5 in the partition and
3.5 at the top, and on any run of free or filler sites as wide as a
``sg13g2_decap_4``. A ``sg13g2_decap_8`` leaks 0.20 nW at the slow corner
and 0.79 nW at the typical one, so the decaps add about 6 uW to each level
at the slow corner and 22 to 25 uW at the typical corner of the power run. They
draw no switching current, so static IR drop stays within each level's
share.

Antennas
~~~~~~~~

Every gate must meet the kit's antenna ratios, 200 for the cumulative metal
ratio, without credit for the diffusion of the net's driver, because a
driver that only a higher metal joins does not protect the gate while the
lower layers are made. The project's antenna check runs the kit's deck
without driver credit on each level's GDS and fails on any ratio above 200.

The flow protects the gates in four steps:

- A diode beside every SRAM clock pin and, at the top, beside every
  partition input pin and every top gate that a partition drives, placed
  before global routing.
- Repair to 90% of the kit's ratios on the global routes (the router's
  ``repair_antennas`` with a 10% margin).
- In the ECO stage, after the repair against sign-off's extraction, the
  router's check of the routed wires is read pin by pin, and every gate
  above 90% of its ratio gets a diode in place of the nearest decap, which
  the router joins to the net's wires. Up to two such rounds run, each in a
  session of its own, and a round that finds no gate over the margin keeps
  the database. The router reads ratios up to 2.8% below the kit's deck, so
  gates that it left at 196.5 to 199.8 read 200.3 to 202.9 in the deck.
  Clock trunks keep their held route and get no diode here.
- At the top, the flow reads an antenna budget view of the partition, in
  which each input pin's gate area is scaled by (200 - 1.05 r) / 200, where
  r is the largest cumulative ratio without diode that the partition's own
  wires give on that pin's net (at least 1/20 of the area is kept). The
  top's wire into a pin is then repaired against what the partition leaves
  of the ratio. The router does not read ``ANTENNAMAXAREACAR``, which would
  carry the same budget. The abstract LEF and the hand-off keep the true
  gate areas.

Each level's abstract LEF gives every input pin the gate area on its net
(``ANTENNAGATEAREA``) and every output pin the diffusion area of its drivers
and diodes (``ANTENNADIFFAREA``), taken from the layout and the cells' LEFs,
so that the next level and the chip can check the nets that cross the edge.
The partition's own wire to a pin is not given.

Constraints
-----------

Each level has one SDC per mode, built from shared files arranged by clock
and interface. The long-life grade is one constraint file, generated by a
script from the installed kit and sourced by every mode at both levels. It
applies at every corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Late cell derate
     - 1.134, the product of 1.05 (OCV) and 1.08 (aging)
   * - Early cell derate
     - 0.95
   * - Net derates
     - 1.05 late, 0.95 early
   * - Maximum transition
     - 1.0 ns on data nets, 0.5 ns on clock nets
   * - Clock trunk rule
     - See Clock tree
   * - Clock uncertainty
     - 250 ps setup, 50 ps hold, on every clock

Setup and hold are closed at the slow corner (``slow_1p08V_125C``), and hold
is also checked at the fast corner (1.32 V).

Port budgets
~~~~~~~~~~~~

The budgets are given as a share of the clock period outside the block. The
last column is what is left inside for setup after the uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget outside (func)
     - Left inside
   * - Samples and timing
     - ``smp_*``, ``tim_*``
     - West
     - Input 40% of ``clk_core``
     - 4.75 ns
   * - Readout stream
     - ``ro_*``
     - East
     - Input and output 65% of ``clk_core``
     - 2.67 ns
   * - Permits
     - ``prm_permit``
     - East
     - Output 65% of ``clk_core``
     - 2.67 ns
   * - AXI4-Lite
     - ``s_axi_*``
     - South
     - Input and output 45% of ``clk_axi``
     - 8.92 ns
   * - Partition ports
     - All
     - South of the partition
     - 55% of ``clk_core`` (first split)
     - 3.75 ns (45%)

The partition split divides one register-to-register path, which carries the
uncertainty once, so the uncertainty is not taken from the partition's
share.

The east-edge paths are the tightest of these. The readout registers
therefore sit at the east edge, and ``ro_ready`` goes straight into a
register. The permit registers are not held there (see Running sums). The raw ``rst_core_n`` clear of the permit registers is an
asynchronous path. It is bounded by a maximum delay and has no hold check.

SRAM read budget
~~~~~~~~~~~~~~~~

The read path runs from the macro clock to a scan flop placed next to DOUT.
The access times below are from the kit's slow Liberty views, at a clock-pin
slew of about 0.2 ns and a load of 10 fF. The capture setup is about 0.3 ns,
and 8.083 ns of the period remains after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Macro
     - Access (ns)
     - With late derate (ns)
     - With setup (ns)
     - Left for wire and skew (ns)
   * - 512x16
     - 6.33
     - 7.18
     - 7.48
     - 0.61
   * - 512x32
     - 6.46
     - 7.33
     - 7.63
     - 0.46
   * - 512x64
     - 6.50
     - 7.37
     - 7.67
     - 0.42

The access time grows with the clock slew and the load, and at the limit
slew of 0.5 ns the 512x64 has almost nothing left. The read register is
therefore placed within about 20 um of the pins, and the clock-pin slew is
held near 0.2 ns. The placed run records report the read path of every macro
with its slack.

The other tight paths are the bank's add loop, the tail multipliers and the
east-edge outputs.
