# Coaldale-BLM reference model

SLOTS = 2048
WORDS_PER_SLOT = 3
WORDS_PER_TURN = SLOTS * WORDS_PER_SLOT
SAMPLES_PER_WORD = 8
SAMPLES_PER_SLOT = 24
CHANNELS = 4
WINDOWS = 6
TAPS = 3
ALL_CHANNELS = (1 << CHANNELS) - 1

SUM_BITS = 32
WINDOW_SUM_BITS = 40
THRESHOLD_RESET = (1 << (WINDOW_SUM_BITS - 1)) - 1

PATTERN_ENTRIES = 512
HISTORY_ENTRIES = 512
HISTORY_TURNS = 256

GAP = 0x1
INJECT = 0x2

DESIGN_ID = 0x424C4D31
HEADER_MARK = 0xA5
TRAILER_MARK = 0x5A

OKAY = "OKAY"
SLVERR = "SLVERR"


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


class Window:

    def __init__(self, sequence, turns, first_turn, damage):
        self.sequence = sequence
        self.turns = turns
        self.first_turn = first_turn
        self.last_turn = first_turn + turns - 1
        self.valid = ALL_CHANNELS & ~damage
        self.closed = False

    def holds(self, turn):
        return self.first_turn <= turn <= self.last_turn


class SlotContext:

    def __init__(self, turn, slot, prologue, sure, ended, clear, source, inject_masked):
        self.turn = turn
        self.slot = slot
        self.prologue = prologue
        self.sure = sure
        self.ended = ended
        self.clear = clear
        self.source = source
        self.inject_masked = inject_masked


class SlotTimer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.unsure = False
        self.count = 0
        self.turn = -1
        self.prologue_turn = -1
        self.whole_turn_ended = False
        self.next_start = 0
        self.cut_header = None
        self.cycle = 0
        self.last_marker = None
        self.error_flag = False
        self.error_count = 0
        self.next_sequence = 0
        self.window = None
        self.previous = None
        self.pending_damage = 0
        self.inject_request = False
        self.inject_left = 0

    @property
    def sure(self):
        return self.aligned and not self.unsure and self.turn != self.prologue_turn

    @property
    def slot(self):
        return self.count // WORDS_PER_SLOT

    def clock(self, marker, inject, window_turns, inject_turns):
        self.cycle += 1
        error = False
        realigned = False
        self.cut_header = None

        # Align on the first marker
        if not self.aligned:
            if not marker:
                return False, False, False
            self.aligned = True
            self.turn += 1
            self.count = 0
            self.prologue_turn = self.turn
            self.whole_turn_ended = False
        else:
            self.count += 1
            if self.count == WORDS_PER_TURN:
                self.count = 0
                self.turn += 1
                self.whole_turn_ended = True

            # Check the marker, or wait for a pair when unsure
            if self.unsure:
                spacing = None if self.last_marker is None else self.cycle - self.last_marker
                if marker and spacing == WORDS_PER_TURN:
                    realigned = True
                    self._realign()
            elif marker != (self.count == 0):
                error = True
                self.unsure = True
                self.error_flag = True
                self.error_count = min(self.error_count + 1, 0xFFFF)

        if marker:
            self.last_marker = self.cycle
        turn_start = self.count == 0
        if turn_start:
            self._start_turn(window_turns, inject_turns)
        if inject:
            self.inject_request = True
        return turn_start, error, realigned

    # A realignment starts a new prologue turn at once, so a cut turn keeps
    # its number and the accumulating window is dropped with its number. On
    # a turn end the turn is whole, and the window that would start there
    # is dropped and takes a number as well. A realigning marker on the
    # first word of slot 2,045 of a window's last turn still sends the
    # window's header, which then ends with a truncated trailer.
    def _realign(self):
        header_cycle = self.count == WORDS_PER_SLOT * (SLOTS - 3) and self.turn + 1 == self.next_start
        if header_cycle and self.turn != self.prologue_turn:
            self.cut_header = self.window
        if self.count:
            self.turn += 1
            self.count = 0
            self.whole_turn_ended = False
        elif self.turn == self.next_start:
            self.next_sequence = (self.next_sequence + 1) & 0xFFFF
        self.unsure = False
        self.prologue_turn = self.turn
        self.window = None
        self.previous = None
        self.pending_damage = 0

    def _start_turn(self, window_turns, inject_turns):
        if self.turn == self.prologue_turn:
            self.next_start = self.turn + 1
        elif self.turn == self.next_start:
            self.previous = self.window
            self.window = Window(self.next_sequence, window_turns + 1, self.turn, self.pending_damage)
            self.next_sequence = (self.next_sequence + 1) & 0xFFFF
            self.pending_damage = 0
            self.next_start = self.turn + self.window.turns

        # Open or count down the injection window
        if self.inject_request:
            self.inject_request = False
            self.inject_left = inject_turns
        elif self.inject_left:
            self.inject_left -= 1

    def slot_context(self, pattern_bits):
        slot = self.slot
        prologue = self.turn == self.prologue_turn
        if slot + 3 >= SLOTS:
            clear = self.turn + 1 == self.next_start
            source = None if prologue else self.window
        else:
            clear = self.window is not None and self.turn == self.window.first_turn
            source = self.previous
        ended = self.turn - 1 if self.count == 0 and self.whole_turn_ended else None
        inject_masked = bool(pattern_bits & INJECT) and self.inject_left > 0
        return SlotContext(self.turn, slot, prologue, self.sure, ended, clear, source, inject_masked)

    # An event in turn n damages the windows holding turn n or n + 1, and the
    # window read out in turn n when n starts a window. Events before the
    # timer is aligned count as events of the prologue.
    def damage(self, mask, turn=None):
        if not self.aligned:
            self.pending_damage |= mask
            return
        if turn is None:
            turn = self.turn
        for window in (self.previous, self.window):
            if window is not None and (window.holds(turn) or window.holds(turn + 1)):
                window.valid &= ~mask
        if self.window is not None and self.previous is not None and self.window.first_turn == turn:
            self.previous.valid &= ~mask
        if turn + 1 >= self.next_start:
            self.pending_damage |= mask


class Channel:

    def __init__(self, taps=TAPS):
        self.tap_count = taps
        self.sums = [0] * SLOTS
        self.reset()

    def reset(self):
        self.phase = 0
        self.taps = [0, 0, 0]
        self.baseline_shift = 4
        self.baseline = 0
        self.baseline_valid = False
        self.lagged = [(0, False), (0, False)]
        self.recent = [(0, 0, 0)] * 3
        self.flush()

    def flush(self):
        self.partial = {}
        self.finished = {}

    def enable(self):
        self.baseline_valid = False
        self.lagged = [(self.baseline, False), (self.baseline, False)]
        self.flush()

    def take_word(self, first_sample, samples, valid, gap, learn):
        level, level_valid = self.lagged[0]

        # Subtract the baseline of word w - 2
        if valid:
            offset = level >> 6
            values = [sample - offset for sample in samples]
        else:
            values = [0] * SAMPLES_PER_WORD

        # Split the word between the slots of this phase
        start = first_sample - self.phase
        slot = start // SAMPLES_PER_SLOT
        split = SAMPLES_PER_SLOT - start % SAMPLES_PER_SLOT
        bad = not valid
        unbaselined = not level_valid
        if split >= SAMPLES_PER_WORD:
            self._accumulate(slot, sum(values), bad, unbaselined)
        else:
            self._accumulate(slot, sum(values[:split]), bad, unbaselined)
            self._accumulate(slot + 1, sum(values[split:]), bad, unbaselined)
        if split <= SAMPLES_PER_WORD:
            self.finished[slot] = self.partial.pop(slot)

        # Learn from gap words
        if valid and gap and learn:
            target = 8 * sum(samples)
            if self.baseline_valid:
                self.baseline += (target - self.baseline) >> self.baseline_shift
            else:
                self.baseline = target
                self.baseline_valid = True
        self.lagged = [self.lagged[1], (self.baseline, self.baseline_valid)]

    def _accumulate(self, slot, value, bad, unbaselined):
        entry = self.partial.get(slot)
        if entry is None:
            self.partial[slot] = [value, bad, unbaselined]
        else:
            entry[0] += value
            entry[1] |= bad
            entry[2] |= unbaselined

    def finish_slot(self, index, slot, clear):
        integral = self.finished.pop(index, None) or self.partial.pop(index, None) or [0, False, False]
        x, bad, unbaselined = integral

        # Drop pieces left behind by a phase change
        for stale in [key for key in self.partial if key < index]:
            del self.partial[stale]
        for stale in [key for key in self.finished if key < index]:
            del self.finished[stale]

        products = tuple((tap * x) >> 16 for tap in self.taps)
        y = x - self.recent[0][0] - self.recent[1][1] - self.recent[2][2]
        self.recent = [products, self.recent[0], self.recent[1]]
        final = self.update_sums(slot, x, products, clear)
        return x, y, bad, unbaselined, final

    # The update from slot t - 3 is the first one of entry t in a turn, so it
    # carries the window clear and returns the finished sum.
    def update_sums(self, slot, x, products, clear):
        final = None
        updates = ((3, -products[2]), (2, -products[1]), (1, -products[0]), (0, x))
        for distance, value in updates:
            entry = (slot + distance) % SLOTS
            if distance == 3 and clear:
                final = self.sums[entry]
                self.sums[entry] = saturate(value, SUM_BITS)
            else:
                self.sums[entry] = saturate(self.sums[entry] + value, SUM_BITS)
        return final

    def write_tap(self, number, value):
        if number <= self.tap_count:
            self.taps[number - 1] = value & 0xFFFF
            return True
        return False


class RunningSums:

    def __init__(self):
        self.reset()

    def reset(self):
        self.lengths = [1] * WINDOWS
        self.thresholds = [THRESHOLD_RESET] * WINDOWS
        self.tripped = False
        self.last_bad = False
        self.disarm()

    def disarm(self):
        self.armed = False
        self.summing = False
        self.partial = 0
        self.window_sums = [0] * WINDOWS
        self.fill = [0] * WINDOWS

    def set_length(self, window, length):
        self.lengths[window] = length
        self.window_sums[window] = 0
        self.fill[window] = 0

    def add_slot(self, value):
        self.partial = saturate(self.partial + value, SUM_BITS)
        for held, threshold in zip(self.window_sums, self.thresholds):
            if saturate(held + self.partial, WINDOW_SUM_BITS) >= threshold:
                return True
        return False

    def close_turn(self, turn_sum, older):
        for window in range(WINDOWS):
            length = self.lengths[window]
            total = self.window_sums[window] + turn_sum
            if self.fill[window] < length:
                self.fill[window] += 1
            else:
                total -= older(length)
            self.window_sums[window] = saturate(total, WINDOW_SUM_BITS)


class Readout:

    def __init__(self):
        self.words = []
        self.reset()

    def reset(self):
        self.active = None
        self.dropped = 0

    def begin(self, window):
        self.active = window
        header = HEADER_MARK << 56 | window.sequence << 40 | (window.turns - 1)
        self.words.append((header, False))

    def entry(self, window, entry, sums):
        if entry == 0:
            self.begin(window)
        if window is not self.active:
            return
        for low, high in ((0, 1), (2, 3)):
            word = to_unsigned(sums[high], SUM_BITS) << 32 | to_unsigned(sums[low], SUM_BITS)
            self.words.append((word, False))
        if entry == SLOTS - 1:
            self._close(False)

    def truncate(self):
        if self.active is not None:
            self._close(True)

    def _close(self, truncated):
        window = self.active
        trailer = TRAILER_MARK << 56 | window.sequence << 40 | window.valid << 36 | int(truncated) << 32
        self.words.append((trailer, True))
        window.closed = True
        self.active = None


# The model is exact per word and per slot, not per cycle. A slot is
# finished five words after it starts, and register writes act between
# words. The exact cycle of a permit, a REARM in the cycle of a trip and
# readout FIFO stalls are not modelled, so drop counts stay zero.
class BlmModel:

    def __init__(self, taps=TAPS):
        self.pattern = [0] * PATTERN_ENTRIES
        self.history = [[None, None] for _ in range(HISTORY_ENTRIES)]
        self.channels = [Channel(taps) for _ in range(CHANNELS)]
        self.running = [RunningSums() for _ in range(CHANNELS)]
        self.timer = SlotTimer()
        self.readout = Readout()
        self.trace = None
        self.reset()

    def reset(self):
        self.control = 0
        self.window_turns = 0
        self.inject_turns = 0
        self.held_permits = 0
        self.pending = {}
        for channel in self.channels:
            channel.reset()
        for sums in self.running:
            sums.reset()
        self.timer.reset()
        self.readout.reset()

    def enabled(self, channel):
        return bool(self.control >> channel & 1)

    @property
    def permits(self):
        value = 0
        for index, sums in enumerate(self.running):
            if self.enabled(index):
                bit = sums.armed and not sums.tripped
            else:
                bit = self.held_permits >> index & 1
            value |= int(bit) << index
        return value

    def pattern_bits(self, slot):
        return self.pattern[slot // 4] >> (4 * (slot % 4)) & 0xF

    def step(self, samples, valid, turn_marker=False, inject=False):
        timer = self.timer
        turn_start, error, realigned = timer.clock(turn_marker, inject, self.window_turns, self.inject_turns)
        if not timer.aligned:
            return

        # Apply the timer's events
        if realigned:
            self._realign_slots()
            if timer.cut_header is not None:
                self.readout.begin(timer.cut_header)
            self.readout.truncate()
            self.pending.clear()
            for channel in self.channels:
                channel.flush()
            for sums in self.running:
                sums.disarm()
        if error:
            timer.damage(ALL_CHANNELS)
            for sums in self.running:
                sums.armed = False
        if turn_start and self.control != ALL_CHANNELS:
            timer.damage(ALL_CHANNELS & ~self.control)

        # Capture the slot at its first word
        slot = timer.slot
        pattern_bits = self.pattern_bits(slot)
        global_slot = timer.turn * SLOTS + slot
        if timer.count % WORDS_PER_SLOT == 0:
            self.pending[global_slot] = timer.slot_context(pattern_bits)

        # Process the word on every running channel
        first_sample = (timer.turn * WORDS_PER_TURN + timer.count) * SAMPLES_PER_WORD
        gap = bool(pattern_bits & GAP)
        learn = timer.sure
        for index, channel in enumerate(self.channels):
            if self.enabled(index):
                channel.take_word(first_sample, samples[index], valid[index], gap, learn)

        # Finish the slot before this one, whose last sample has now arrived
        if timer.count % WORDS_PER_SLOT == WORDS_PER_SLOT - 1:
            self._finish_slot(global_slot - 1)

    # The slots begun before a realignment are never finished. A whole turn
    # that one of them ends is still written, and the read-out still takes
    # their entries, whose final sums do not depend on the cut slot.
    def _realign_slots(self):
        for global_slot in sorted(self.pending):
            context = self.pending[global_slot]
            if context.ended is not None:
                for index in range(CHANNELS):
                    self._close_turn(index, context.ended)
            if context.clear and context.source is not None:
                entry = (context.slot + 3) % SLOTS
                finals = [channel.sums[entry] if self.enabled(index) else 0
                          for index, channel in enumerate(self.channels)]
                self.readout.entry(context.source, entry, finals)

    def _finish_slot(self, global_slot):
        context = self.pending.pop(global_slot, None)
        if context is None:
            return
        finals = [0] * CHANNELS
        for index, channel in enumerate(self.channels):
            y = 0
            bad = False
            if self.enabled(index):
                x, y, bad, unbaselined, final = channel.finish_slot(global_slot, context.slot, context.clear)
                if bad or unbaselined:
                    self.timer.damage(1 << index, context.turn)
                if final is not None:
                    finals[index] = final
                if self.trace is not None:
                    self.trace.append((index, context.turn, context.slot, x, y, bad))
            self._update_running(index, context, y, bad)
        if context.clear and context.source is not None:
            self.readout.entry(context.source, (context.slot + 3) % SLOTS, finals)

    def _update_running(self, index, context, y, bad):
        sums = self.running[index]

        # Close the turn that this slot 0 ends
        if context.ended is not None:
            self._close_turn(index, context.ended)

        # Sum by the timer state at the slot's first word, so that a slot
        # begun before a timing error still reaches T(n). The error itself
        # has disarmed the channel at once, which stops trips and the permit.
        channel = self.channels[index]
        ready = self.enabled(index) and channel.baseline_valid and context.sure
        if not ready:
            sums.disarm()
        elif context.slot == 0:
            sums.summing = True
            sums.armed = self.timer.sure

        # Add the slot, and compare while armed
        if sums.summing:
            tripped = sums.add_slot(0 if context.inject_masked else y)
            if bad and sums.last_bad:
                tripped = True
            if tripped and sums.armed:
                sums.tripped = True
        sums.last_bad = bad

    # Read before writing, because T(n - 256) and T(n) share an entry
    def _close_turn(self, index, turn):
        sums = self.running[index]
        if sums.summing:
            sums.close_turn(sums.partial, lambda length: self.turn_sum(turn - length, index))
        self._write_history(turn, index, sums.partial)
        sums.partial = 0

    def _write_history(self, turn, channel, value):
        entry = 2 * (turn % HISTORY_TURNS) + channel // 2
        self.history[entry][channel % 2] = to_unsigned(value, SUM_BITS)

    def turn_sum(self, turn, channel):
        entry = 2 * (turn % HISTORY_TURNS) + channel // 2
        value = self.history[entry][channel % 2]
        if value is None:
            raise RuntimeError(f"history entry {entry} read before it was written")
        return to_signed(value, SUM_BITS)

    # Register writes

    def _set_control(self, value):
        value &= ALL_CHANNELS
        changed = value ^ self.control
        for index in range(CHANNELS):
            if not changed >> index & 1:
                continue
            if value >> index & 1:
                self.channels[index].enable()
            else:
                self.held_permits &= ~(1 << index)
                self.held_permits |= (self.permits >> index & 1) << index
                self.running[index].disarm()
        if changed:
            self.timer.damage(changed)
        self.control = value

    def write(self, address, value, strobe=0xF):
        address &= 0xFFFC
        mask = sum(0xFF << (8 * byte) for byte in range(4) if strobe >> byte & 1)

        def merge(old):
            return (old & ~mask) | (value & mask)

        if address in (0x0000, 0x000C, 0x001C, 0x0020):
            return OKAY
        if address == 0x0004:
            self._set_control(merge(self.control))
            return OKAY
        if address == 0x0008:
            if merge(0) & 0x2:
                self.timer.error_flag = False
            return OKAY
        if address == 0x0010:
            self.window_turns = merge(self.window_turns) & 0xFFF
            return OKAY
        if address == 0x0014:
            self.inject_turns = merge(self.inject_turns) & 0xFF
            return OKAY
        if address == 0x0018:
            for index in range(CHANNELS):
                if merge(0) >> index & 1:
                    self.running[index].tripped = False
            return OKAY
        if 0x0100 <= address < 0x0300:
            return self._write_window(address - 0x0100, merge)
        if 0x0400 <= address < 0x0480:
            return self._write_channel(address - 0x0400, merge)
        if 0x1000 <= address < 0x1000 + 4 * PATTERN_ENTRIES:
            entry = (address - 0x1000) // 4
            self.pattern[entry] = merge(self.pattern[entry]) & 0xFFFF
            return OKAY
        return SLVERR

    def _write_window(self, offset, merge):
        channel, rest = divmod(offset, 0x80)
        window, register = divmod(rest, 0x10)
        if window >= WINDOWS or register == 0xC:
            return SLVERR
        sums = self.running[channel]
        if register == 0x0:
            sums.set_length(window, (merge(sums.lengths[window] - 1) & 0xFF) + 1)
        else:
            threshold = to_unsigned(sums.thresholds[window], WINDOW_SUM_BITS)
            if register == 0x4:
                low = merge(threshold & 0xFFFFFFFF)
                threshold = (threshold & ~0xFFFFFFFF) | low
            else:
                high = merge(threshold >> 32) & 0xFF
                threshold = high << 32 | (threshold & 0xFFFFFFFF)
            sums.thresholds[window] = to_signed(threshold, WINDOW_SUM_BITS)
        return OKAY

    def _write_channel(self, offset, merge):
        index, register = divmod(offset, 0x20)
        register //= 4
        channel = self.channels[index]
        if register == 0:
            phase = merge(channel.phase) & 0x1F
            if phase < SAMPLES_PER_SLOT:
                channel.phase = phase
                self.timer.damage(1 << index)
        elif register <= 3:
            if channel.write_tap(register, merge(channel.taps[register - 1])):
                self.timer.damage(1 << index)
        elif register == 4:
            channel.baseline_shift = merge(channel.baseline_shift) & 0xF
        return OKAY

    # Register reads

    def read(self, address):
        address &= 0xFFFC
        timer = self.timer
        if address == 0x0000:
            return DESIGN_ID, OKAY
        if address == 0x0004:
            return self.control, OKAY
        if address == 0x0008:
            status = int(timer.sure) | int(timer.error_flag) << 1 | self.permits << 4
            for index in range(CHANNELS):
                status |= int(self.running[index].tripped) << (8 + index)
                status |= int(self.enabled(index) and self.channels[index].baseline_valid) << (12 + index)
            return status, OKAY
        if address == 0x000C:
            return timer.error_count, OKAY
        if address == 0x0010:
            return self.window_turns, OKAY
        if address == 0x0014:
            return self.inject_turns, OKAY
        if address == 0x0018:
            return 0, OKAY
        if address == 0x001C:
            return self.readout.dropped, OKAY
        if address == 0x0020:
            window = timer.window
            return (timer.next_sequence if window is None else window.sequence), OKAY
        if 0x0100 <= address < 0x0300:
            channel, rest = divmod(address - 0x0100, 0x80)
            window, register = divmod(rest, 0x10)
            if window >= WINDOWS or register == 0xC:
                return 0, SLVERR
            sums = self.running[channel]
            threshold = to_unsigned(sums.thresholds[window], WINDOW_SUM_BITS)
            fields = {0x0: sums.lengths[window] - 1, 0x4: threshold & 0xFFFFFFFF, 0x8: threshold >> 32}
            return fields[register], OKAY
        if 0x0400 <= address < 0x0480:
            index, register = divmod(address - 0x0400, 0x20)
            channel = self.channels[index]
            fields = [channel.phase, *channel.taps, channel.baseline_shift,
                      channel.baseline, int(channel.baseline_valid), 0]
            return fields[register // 4], OKAY
        if 0x1000 <= address < 0x1000 + 4 * PATTERN_ENTRIES:
            return self.pattern[(address - 0x1000) // 4], OKAY
        if 0x2000 <= address < 0x2000 + 8 * HISTORY_ENTRIES:
            entry, half = divmod(address - 0x2000, 8)
            value = self.history[entry][half // 4]
            return (0 if value is None else value), OKAY
        return 0, SLVERR


def pattern_entries(nibbles):
    entries = [0] * PATTERN_ENTRIES
    for slot, nibble in enumerate(nibbles):
        entries[slot // 4] |= (nibble & 0xF) << (4 * (slot % 4))
    return entries
