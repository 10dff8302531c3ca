#!/usr/bin/env python3
# Reference model checks

import sys

from blm_model import (BlmModel, Channel, RunningSums, SLOTS, THRESHOLD_RESET, WORDS_PER_TURN,
                       pattern_entries)

QUIET = [0] * 8
POWER_UP = 0x13EC35A6
results = {"passed": 0, "failed": 0}


def check(name, actual, expected):
    if actual == expected:
        results["passed"] += 1
        print(f"  pass  {name}")
    else:
        results["failed"] += 1
        print(f"  FAIL  {name}: got {actual}, expected {expected}")


def channel_zero_model(phase=0, gap_slots=(), window_turns=0):
    model = BlmModel()
    model.write(0x0004, 0x1)
    model.write(0x0010, window_turns)
    model.write(0x0400, phase)
    nibbles = [0x1 if slot in gap_slots else 0x4 for slot in range(SLOTS)]
    for entry, value in enumerate(pattern_entries(nibbles)):
        model.write(0x1000 + 4 * entry, value)
    return model


def regular_marker(cycle):
    return cycle >= 0 and cycle % WORDS_PER_TURN == 0


def run(model, first, last, samples_at, valid_at=lambda cycle: True, marker_at=regular_marker):
    for cycle in range(first, last):
        model.step([samples_at(cycle), QUIET, QUIET, QUIET], [valid_at(cycle), True, True, True], marker_at(cycle))


def turn_sums(model, turn):
    return [model.read(0x2000 + 16 * (turn % 256) + 4 * channel)[0] for channel in range(4)]


def trailers(model):
    return {word >> 40 & 0xFFFF: word for word, last in model.readout.words if last}


def test_slot_integral_across_wrap():
    print("slot integral at phase 23 across the turn wrap")

    # Put 1000 on the last sample of turn 1, 10 on the first 23 samples of
    # turn 2 and 5000 on sample 23, with no baseline so that d equals u
    def samples_at(cycle):
        word = [0] * 8
        if cycle == 2 * WORDS_PER_TURN - 1:
            word[7] = 1000
        elif 2 * WORDS_PER_TURN <= cycle < 2 * WORDS_PER_TURN + 3:
            word = [10] * 8
            if cycle == 2 * WORDS_PER_TURN + 2:
                word[7] = 5000
        return word

    model = channel_zero_model(phase=23)
    model.trace = []
    run(model, -4, 3 * WORDS_PER_TURN + 12, samples_at, lambda cycle: cycle != 3 * WORDS_PER_TURN)
    slots = {(turn, slot): (x, y, bad) for channel, turn, slot, x, y, bad in model.trace}
    check("x of turn 1 slot 2046", slots[(1, 2046)], (0, 0, False))
    check("x of turn 1 slot 2047 (1000 + 23 x 10)", slots[(1, 2047)], (1230, 1230, False))
    check("x of turn 2 slot 0", slots[(2, 0)], (5000, 5000, False))
    check("invalid word 0 of turn 3 makes turn 2 slot 2047 bad", slots[(2, 2047)][2], True)
    check("and leaves turn 3 slot 0 good", slots[(3, 0)][2], False)


def test_saturation():
    print("saturation of bank entries and window sums")
    channel = Channel()
    channel.sums[5] = 2**31 - 100
    channel.update_sums(5, 300, (0, 0, 0), False)
    check("entry saturates at 2147483647", channel.sums[5], 2147483647)
    channel.update_sums(5, -50, (0, 0, 0), False)
    check("next step starts from the saturated value", channel.sums[5], 2147483597)
    channel.update_sums(2, 0, (16, 8, 4), False)
    check("products reach entries 3, 4 and 5", channel.sums[3:6], [-16, -8, 2147483593])
    final = channel.update_sums(2, 7, (0, 0, 40), True)
    check("clear returns the old sum and starts from -p3", (final, channel.sums[5]), (2147483593, -40))

    sums = RunningSums()
    sums.armed = True
    sums.partial = 2**31 - 5
    sums.window_sums[1] = -2**39 + 3
    sums.add_slot(10)
    check("P saturates at 2147483647", sums.partial, 2147483647)
    sums.partial = 0
    sums.window_sums[0] = 2**39 - 10
    check("H + P saturates to the reset threshold and trips", sums.add_slot(100), True)
    sums.window_sums[0] = 2**39 - 200
    sums.partial = 0
    check("H + P one short of saturation does not trip", sums.add_slot(100), False)
    sums.window_sums[0] = 2**39 - 30
    sums.close_turn(100, lambda length: 0)
    check("H saturates at the 40-bit limit", sums.window_sums[0], THRESHOLD_RESET)


def test_fill_count():
    print("fill counts of windows of 1, 2 and 3 turns")

    # Constant 1000 learns a baseline of exactly 1000, and slot 100 carries
    # n per sample in turn n, so T(n) = 24n once the channel is armed
    def samples_at(cycle):
        turn, word = divmod(cycle, WORDS_PER_TURN)
        if cycle >= 0 and 300 <= word < 303:
            return [1000 + turn] * 8
        return [1000] * 8

    model = channel_zero_model(gap_slots=range(2000, SLOTS))
    for window, length in enumerate((1, 2, 3, 2)):
        model.write(0x0100 + 0x10 * window, length - 1)
    sums = model.running[0]
    run(model, -4, 4 * WORDS_PER_TURN + 12, samples_at)
    check("T(2) and T(3) in the history", [model.read(0x2000 + 16 * turn)[0] for turn in (2, 3)], [48, 72])
    check("H after turn 3", sums.window_sums[:4], [72, 120, 120, 120])
    check("C after turn 3", sums.fill[:4], [1, 2, 2, 2])

    # Rewrite LENGTH of window 3 in turn 4, which clears it
    run(model, 4 * WORDS_PER_TURN + 12, 4 * WORDS_PER_TURN + 3000, samples_at)
    model.write(0x0130, 1)
    run(model, 4 * WORDS_PER_TURN + 3000, 5 * WORDS_PER_TURN + 12, samples_at)
    check("H after turn 4", sums.window_sums[:4], [96, 168, 216, 96])
    check("C after turn 4", sums.fill[:4], [1, 2, 3, 1])
    run(model, 5 * WORDS_PER_TURN + 12, 6 * WORDS_PER_TURN + 12, samples_at)
    check("H after turn 5", sums.window_sums[:4], [120, 216, 288, 216])
    check("C after turn 5", sums.fill[:4], [1, 2, 3, 2])


def test_damaged_window():
    print("damaged windows around bad slots in turn 6, N = 2")

    # Invalid words 1500 to 1503 of turn 6 make slots 500 and 501 bad
    def valid_at(cycle):
        return not 6 * WORDS_PER_TURN + 1500 <= cycle <= 6 * WORDS_PER_TURN + 1503

    model = channel_zero_model(gap_slots=range(2000, SLOTS), window_turns=1)
    run(model, -4, 6 * WORDS_PER_TURN, lambda cycle: [1000] * 8, valid_at)
    check("permit high before the bad slots", model.read(0x0008)[0] >> 4 & 0xF, 0x1)
    run(model, 6 * WORDS_PER_TURN, 6 * WORDS_PER_TURN + 1600, lambda cycle: [1000] * 8, valid_at)
    status = model.read(0x0008)[0]
    check("loss of signal trips channel 0", (status >> 4 & 0xF, status >> 8 & 0xF), (0x0, 0x1))
    model.write(0x0018, 0x1)
    check("REARM raises the permit again", model.read(0x0008)[0] >> 4 & 0xF, 0x1)
    run(model, 6 * WORDS_PER_TURN + 1600, 11 * WORDS_PER_TURN + 6140, lambda cycle: [1000] * 8, valid_at)
    flags = {sequence: word >> 36 & 0xF for sequence, word in trailers(model).items()}
    check("valid flags of windows 0 to 4", flags, {0: 0x0, 1: 0x1, 2: 0x0, 3: 0x0, 4: 0x1})
    headers = [word for word, last in model.readout.words if word >> 56 == 0xA5]
    check("headers carry N - 1 = 1", [word & 0xFFF for word in headers], [1] * 5)


def test_realign_at_turn_end():
    print("history of a turn that ends at or just before a realignment")

    # Slot 100 carries n per sample in turn n, so an armed turn has T(n) = 24n
    def samples_at(cycle):
        turn, word = divmod(cycle, WORDS_PER_TURN)
        if cycle >= 0 and 300 <= word < 303:
            return [1000 + turn] * 8
        return [1000] * 8

    # Leave out the marker of turn 8 and delay every marker from turn 9 on
    # by o, so that the second of them realigns the timer o cycles after
    # turn 9 ends
    for offset in (0, 3, 9):
        def marker_at(cycle):
            if cycle < 9 * WORDS_PER_TURN:
                return cycle != 8 * WORDS_PER_TURN and regular_marker(cycle)
            return (cycle - offset) % WORDS_PER_TURN == 0

        model = channel_zero_model(gap_slots=range(2000, SLOTS))
        for entry in range(16, 22):
            model.history[entry] = [POWER_UP, POWER_UP]
        run(model, -4, 10 * WORDS_PER_TURN + offset + 12, samples_at, marker_at=marker_at)
        check(f"o = {offset}: T(6) armed", turn_sums(model, 6), [144, 0, 0, 0])
        check(f"o = {offset}: one timing error, timer realigned", model.read(0x000C)[0], 1)
        check(f"o = {offset}: T(9) written as 0 on every channel", turn_sums(model, 9), [0, 0, 0, 0])
        if offset:
            check(f"o = {offset}: turn 10, cut short, keeps its entries", turn_sums(model, 10), [POWER_UP] * 4)


def test_error_after_turn_end():
    print("turn sum of an armed turn ended just before a timing error")

    # Slots 600 and 2047 of turn 2 carry 200 and 90 on every sample, so
    # T(2) = 24 x 290 = 0x1b30 at phase 0 with no taps. Slot 2047 is kept
    # out of the gap, so that the baseline does not learn the pulse.
    def samples_at(cycle):
        turn, word = divmod(cycle, WORDS_PER_TURN)
        if turn == 2 and word // 3 == 600:
            return [1200] * 8
        if turn == 2 and word // 3 == 2047:
            return [1090] * 8
        return [1000] * 8

    # Leave out the marker of turn 3 (o = 0) or add one o cycles after it
    for offset in (0, 3, 6, 9, 12, 30):
        error = 3 * WORDS_PER_TURN + offset

        def marker_at(cycle):
            if offset == 0:
                return cycle != error and regular_marker(cycle)
            return cycle == error or regular_marker(cycle)

        model = channel_zero_model(gap_slots=range(2000, 2044))
        run(model, -4, error, samples_at, marker_at=marker_at)
        permit_before = model.read(0x0008)[0] >> 4 & 0xF
        run(model, error, error + 1, samples_at, marker_at=marker_at)
        permit_after = model.read(0x0008)[0] >> 4 & 0xF
        check(f"o = {offset}: permit falls in the cycle of the error", (permit_before, permit_after), (0x1, 0x0))
        run(model, error + 1, 3 * WORDS_PER_TURN + 100, samples_at, marker_at=marker_at)
        check(f"o = {offset}: T(2) holds the whole turn", turn_sums(model, 2), [0x1B30, 0, 0, 0])


def test_realign_at_window_end():
    print("read-out cut by a realignment at the end of its window")

    # Windows of N turns: window 2 holds turns 2N + 1 to 3N. A stray marker
    # at slot 600 of its second-to-last turn, with the regular markers
    # going on, realigns the timer exactly where window 2 ends. The window
    # that would start there is dropped and takes number 3.
    for turns in (3, 4):
        last = 3 * turns
        stray = (last - 1) * WORDS_PER_TURN + 3 * 600

        def marker_at(cycle):
            return cycle == stray or regular_marker(cycle)

        model = channel_zero_model(gap_slots=range(2000, SLOTS), window_turns=turns - 1)
        run(model, -4, (last + 2) * WORDS_PER_TURN + 12, lambda cycle: [1000] * 8, marker_at=marker_at)
        found = trailers(model)
        check(f"N = {turns}: window 1 complete with valid flag 1", found[1] >> 32 & 0x1F, 0x10)
        check(f"N = {turns}: window 2 truncated with valid flags 0", found[2] >> 32 & 0x1F, 0x01)
        check(f"N = {turns}: WINDOW_COUNT after the new prologue", model.read(0x0020)[0], 4)

    # Move the markers to slot 2046 of turn 8, so that the realignment
    # falls in window 2's read-out, which began at slot 2045 of turn 9
    shift = 3 * 2046

    def marker_at(cycle):
        if cycle < 9 * WORDS_PER_TURN:
            return cycle == 8 * WORDS_PER_TURN + shift or regular_marker(cycle)
        return (cycle - shift) % WORDS_PER_TURN == 0

    model = channel_zero_model(gap_slots=range(2000, SLOTS), window_turns=2)
    run(model, -4, 9 * WORDS_PER_TURN + shift + 12, lambda cycle: [1000] * 8, marker_at=marker_at)
    found = trailers(model)
    check("realigned at slot 2046 of turn 9: window 2 truncated with valid flags 0",
          found[2] >> 32 & 0x1F if 2 in found else None, 0x01)


def test_realign_at_header():
    print("read-out cut by a realignment in the cycle of its header")

    # Move the markers to slot 2045 of turn 8, so that the realignment falls
    # on the first word of slot 2045 of turn 9, the header of the window
    # that ends with turn 9. That window is 2 for N = 3 and 8 for N = 1,
    # and the timing error in turn 8 clears its valid flags.
    shift = 3 * 2045

    def marker_at(cycle):
        if cycle < 9 * WORDS_PER_TURN:
            return cycle == 8 * WORDS_PER_TURN + shift or regular_marker(cycle)
        return (cycle - shift) % WORDS_PER_TURN == 0

    for turns, cut, previous_flags in ((3, 2, 0x1), (1, 8, 0x0)):
        model = channel_zero_model(gap_slots=range(2000, SLOTS), window_turns=turns - 1)
        run(model, -4, 9 * WORDS_PER_TURN + shift + 12, lambda cycle: [1000] * 8, marker_at=marker_at)
        header = 0xA5 << 56 | cut << 40 | (turns - 1)
        trailer = 0x5A << 56 | cut << 40 | 1 << 32
        complete = 0x5A << 56 | (cut - 1) << 40 | previous_flags << 36
        check(f"N = {turns}: window {cut - 1} complete, then window {cut} as header and truncated trailer",
              [(f"{word:016x}", last) for word, last in model.readout.words[-3:]],
              [(f"{complete:016x}", True), (f"{header:016x}", False), (f"{trailer:016x}", True)])


def test_status_after_enable():
    print("STATUS baseline bit of channel 0 across a disable and an enable")

    # Gap slots 1000 to 1099 give a baseline in every turn
    model = channel_zero_model(gap_slots=range(1000, 1100))
    run(model, -4, 2 * WORDS_PER_TURN + 400, lambda cycle: [1000] * 8)
    check("baseline valid in turn 2", model.read(0x0008)[0] >> 12 & 0xF, 0x1)
    model.write(0x0004, 0x0)
    check("bit 12 reads 0 while disabled", model.read(0x0008)[0] >> 12 & 0xF, 0x0)
    run(model, 2 * WORDS_PER_TURN + 400, 2 * WORDS_PER_TURN + 600, lambda cycle: [1000] * 8)
    model.write(0x0004, 0x1)
    check("bit 12 reads 0 after the enable", model.read(0x0008)[0] >> 12 & 0xF, 0x0)
    run(model, 2 * WORDS_PER_TURN + 600, 2 * WORDS_PER_TURN + 2999, lambda cycle: [1000] * 8)
    check("and until the gap run", model.read(0x0008)[0] >> 12 & 0xF, 0x0)
    run(model, 2 * WORDS_PER_TURN + 2999, 2 * WORDS_PER_TURN + 3100, lambda cycle: [1000] * 8)
    check("bit 12 reads 1 after the gap words", model.read(0x0008)[0] >> 12 & 0xF, 0x1)


def main():
    tests = (test_slot_integral_across_wrap, test_saturation, test_fill_count, test_damaged_window,
             test_realign_at_turn_end, test_error_after_turn_end, test_realign_at_window_end,
             test_realign_at_header, test_status_after_enable)
    for test in tests:
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
