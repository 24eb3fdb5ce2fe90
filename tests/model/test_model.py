"""Reference model tests"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import crs_model as model

MAX_STEP = 0x7FFF


def short_code(seed, fixed=None):
    chips = model.random_code(model.SHORT_CHIPS, random.Random(seed))
    for index, bit in (fixed or {}).items():
        chips[index] = bit
    return chips


def preload(server, slice_index, bank, slot, chips):
    words = server.slices[slice_index].banks[bank]
    for w, value in enumerate(model.code_to_words(chips)):
        words[model.SLOT_WORDS * slot + w] = value


def fill_pending(driver, lanes, limit=200):
    for _ in range(limit):
        if all(lane.pending is not None and lane.pending_held >= model.FULL_CHIPS for lane in lanes):
            return
        driver.step()
    raise AssertionError("pending windows not full after %d cycles" % limit)


def compare_port(server, driver, channel, chips, start, step, cycles, label):
    for k in range(cycles):
        expected = model.reference_word(chips, start + 4 * k * step, step)
        word, valid = server.channel_output(channel)
        assert valid and word == expected, "%s: cycle %d channel %d got %04x valid %d, expected %04x" % (
            label, k, channel, word, valid, expected)
        driver.step()


# Sample formula

def test_interpolate_spot_values():
    print("interpolate: spot values of a*(7-g)+b*g")
    spots = [
        ((0, 0, 0x0000), 7),
        ((1, 1, 0xFFFF), -7),
        ((0, 1, 0x1FFF), 7),
        ((0, 1, 0x2000), 5),
        ((0, 1, 0x8000), -1),
        ((1, 0, 0x8000), 1),
        ((1, 0, 0xC000), 5),
        ((0, 1, 0xE000), -7),
    ]
    for (a, b, fraction), value in spots:
        got = model.interpolate(a, b, fraction)
        assert got == value, "a=%d b=%d f=%04x: %d, expected %d" % (a, b, fraction, got, value)


def test_port_spot_values_and_latency():
    print("ports: first samples, the short code's wrap and the strobe latency")
    chips = short_code(3, {0: 0, 1: 1, 2: 1, 3: 0, model.SHORT_CHIPS - 1: 1})
    server = model.Server()
    driver = model.Driver(server)
    preload(server, 0, 0, 0, chips)
    first = dict(slice=0, bank=0, slot=0, short=1)
    driver.load(model.hypothesis_writes(channel=0, tag=1, start_chip=0, start_fraction=0x6000, step=0x2000, **first))
    driver.load(model.hypothesis_writes(channel=1, tag=1, start_chip=model.SHORT_CHIPS - 1,
                                        start_fraction=0x8000, step=0x4000, **first))
    server.run = True
    driver.drain()
    fill_pending(driver, server.slices[0].channels[:2])

    # Strobe tag 1 and wait for edge 9
    driver.step(strobe=True, tag=1)
    for edge in range(2, 9):
        driver.step()
        assert server.replica_valid == 0, "valid before edge 9 (edge %d)" % edge
    driver.step()
    assert server.channel_output(0) == (0xBDF1, 1), "channel 0: %04x valid %d" % server.channel_output(0)
    assert server.channel_output(1) == (0x3751, 1), "channel 1: %04x valid %d" % server.channel_output(1)
    assert server.replica_data >> 32 == 0, "idle channels drive data"
    driver.step()
    assert server.channel_output(0) == (0x9999, 1), "channel 0 second cycle: %04x valid %d" % server.channel_output(0)

    # Swap channel 0 to a second hypothesis: edge 8 is the last old sample
    second = dict(channel=0, tag=2, start_chip=100, start_fraction=0, step=MAX_STEP, **first)
    driver.load(model.hypothesis_writes(**second))
    driver.drain()
    fill_pending(driver, server.slices[0].channels[:1])
    driver.step(strobe=True, tag=2)
    for _ in range(7):
        driver.step()
    assert server.channel_output(0)[1] == 1, "old hypothesis ended before edge 8"
    assert server.channel_output(1)[1] == 1, "channel 1 ended before edge 8"
    driver.step()
    assert server.channel_output(1) == (0, 0), "channel 1 still valid at edge 9"
    compare_port(server, driver, 0, chips, 100 << 16, MAX_STEP, 64, "second hypothesis")


def test_random_hypotheses_match_formula():
    print("ports: random hypotheses on every channel against the sample formula")
    assert model.demonstration(model.CHANNELS, seed=2, cycles=300, verbose=True), "model differs from the formula"


# Late hypothesis

class NoArrivalCheck(model.Channel):
    def behind_last_strobe(self, tag, last_tag_valid, last_tag):
        return False


class NoArrivalCheckSlice(model.Slice):
    channel_class = NoArrivalCheck


class NoArrivalCheckServer(model.Server):
    slice_class = NoArrivalCheckSlice


def check_late_hypothesis(server_class):
    chips = short_code(5)
    server = server_class()
    driver = model.Driver(server)
    preload(server, 0, 0, 0, chips)
    lane = server.slices[0].channels[0]
    common = dict(slice=0, channel=0, bank=0, slot=0, short=1, start_chip=7, start_fraction=0, step=0x1234)

    # Strobe tag 0x12 with nothing pending
    server.run = True
    driver.step(strobe=True, tag=0x12)
    driver.wait(8)
    assert server.last_tag_register() == 0x112, "LAST_TAG %03x" % server.last_tag_register()

    # Queue the late hypothesis and one for the next block behind it
    driver.load(model.hypothesis_writes(tag=0x12, **common))
    driver.load(model.hypothesis_writes(tag=0x13, **common))
    driver.drain()
    fill_pending(driver, [lane])
    assert server.slices[0].drop_late == 1, "DROP_LATE %d after a late arrival" % server.slices[0].drop_late
    assert lane.pending.tag == 0x13, "pending tag %02x" % lane.pending.tag

    # The next block runs
    driver.step(strobe=True, tag=0x13)
    driver.wait(8)
    compare_port(server, driver, 0, chips, 7 << 16, 0x1234, 32, "hypothesis behind the late one")


def test_late_hypothesis_dropped_at_arrival():
    print("late: a hypothesis tagged as the last strobe is dropped at arrival")
    check_late_hypothesis(model.Server)


def test_late_check_catches_missing_arrival_check():
    print("late: the check fails on a channel without the arrival check")
    try:
        check_late_hypothesis(NoArrivalCheckServer)
    except AssertionError as error:
        print("  caught as expected: %s" % error)
        return
    raise AssertionError("late hypothesis check passed a channel without the arrival check")


# Generations

class NoGeneration(model.Channel):
    def accepts(self, generation, slot_generation):
        return True


class NoGenerationSlice(model.Slice):
    channel_class = NoGeneration


class NoGenerationServer(model.Server):
    slice_class = NoGenerationSlice


def check_flush_with_prefetch_in_flight(slice_class):
    stats = model.Stats()
    part = slice_class(0, model.CHANNELS, model.FULL_CHIPS, stats)
    old = short_code(11)
    new = short_code(12)
    for w, value in enumerate(model.code_to_words(old)):
        part.banks[0][w] = value
    for w, value in enumerate(model.code_to_words(new)):
        part.banks[1][w] = value
    lane = part.channels[0]
    old_entry = model.Entry(channel=0, tag=4, bank=0, slot=0, short=1, start_chip=40, step=0x3000)
    new_entry = model.Entry(channel=0, tag=4, bank=1, slot=0, short=1, start_chip=1000, step=0x3000)

    # Dispatch the old hypothesis and flush in the cycle its prefetch is granted
    part.step(disp=(0, old_entry))
    part.step(flush=True)
    assert lane.prefetch_request() is not None, "no prefetch request in the flush cycle"
    part.step()
    assert lane.pending is None, "flush did not free the pending register"
    stale = [r for rs in part.flight.values() for r in rs if r[0] == 0 and r[1] == "prefetch"]
    assert stale, "no prefetch in flight after the flush"

    # Dispatch the new hypothesis before the stale word lands
    part.step(disp=(0, new_entry))
    part.step()
    assert lane.pending is new_entry and part.flight, "new hypothesis not pending while the stale word flies"
    for _ in range(40):
        part.step()
    expected = 0
    for k in range(lane.pending_held):
        expected |= new[(1000 + k) % model.SHORT_CHIPS] << k
    assert lane.pending_held >= model.FULL_CHIPS, "pending window holds %d chips" % lane.pending_held
    assert lane.pending_window == expected, "a stale word entered the new pending window"


def check_swap_with_refill_in_flight(server_class):
    old = short_code(21)
    new = short_code(22)
    hits = 0
    for delay in range(16):
        server = server_class()
        driver = model.Driver(server)
        preload(server, 0, 0, 0, old)
        preload(server, 0, 1, 0, new)
        lane = server.slices[0].channels[0]
        driver.load(model.hypothesis_writes(slice=0, channel=0, tag=1, bank=0, slot=0, short=1,
                                            start_chip=5, step=MAX_STEP))
        server.run = True
        driver.drain()
        fill_pending(driver, [lane])
        driver.step(strobe=True, tag=1)
        driver.wait(30)
        driver.load(model.hypothesis_writes(slice=0, channel=0, tag=2, bank=1, slot=0, short=1,
                                            start_chip=2000, step=MAX_STEP))
        driver.drain()
        fill_pending(driver, [lane])

        # Move the commit across one refill's flight
        while not lane.refill_busy:
            driver.step()
        driver.wait(delay)
        driver.step(strobe=True, tag=2)
        driver.wait(3)
        assert server.slices[0].commit_in, "commit cycle not where expected"
        hits += lane.refill_busy
        driver.wait(5)
        compare_port(server, driver, 0, new, 2000 << 16, MAX_STEP, 64, "swap delay %d" % delay)
    assert hits, "no commit met a refill in flight"
    return hits


def test_flush_with_prefetch_in_flight():
    print("generation: flush with a prefetch in flight, then a new hypothesis")
    check_flush_with_prefetch_in_flight(model.Slice)


def test_flush_check_catches_missing_generation():
    print("generation: the flush check fails on a channel that ignores generations")
    try:
        check_flush_with_prefetch_in_flight(NoGenerationSlice)
    except AssertionError as error:
        print("  caught as expected: %s" % error)
        return
    raise AssertionError("flush check passed a channel that ignores generations")


def test_swap_with_refill_in_flight():
    print("generation: swap with a refill in flight")
    check_swap_with_refill_in_flight(model.Server)


def test_swap_check_catches_missing_generation():
    print("generation: the swap check fails on a channel that ignores generations")
    try:
        check_swap_with_refill_in_flight(NoGenerationServer)
    except AssertionError as error:
        print("  caught as expected: %s" % error)
        return
    raise AssertionError("swap check passed a channel that ignores generations")


# Ordering of code writes and pushes

class NoOrdering(model.Server):
    def push_allowed(self, popping):
        return len(self.queue) < model.QUEUE_ENTRIES and not popping


def check_ordering(server_class):
    channels = model.CHANNELS
    running = short_code(31)
    old = short_code(32)
    new_word = 0x5A5A_C3C3
    new = list(old)
    for k in range(32):
        new[32 * 5 + k] = (new_word >> k) & 1
    for delay in range(24):
        server = server_class()
        driver = model.Driver(server)
        preload(server, 0, 0, 0, running)
        preload(server, 0, 0, 1, old)
        lanes = server.slices[0].channels

        # Run every channel on slot 0 of bank 0 at the maximum step
        for c in range(channels):
            driver.load(model.hypothesis_writes(slice=0, channel=c, tag=1, bank=0, slot=0, short=1,
                                                start_chip=300, step=MAX_STEP))
        server.run = True
        driver.drain()
        fill_pending(driver, lanes)
        driver.step(strobe=True, tag=1)
        driver.wait(40 + delay)

        # Overwrite word 5 of slot 1 and push a hypothesis that starts in it at once
        address, data = model.code_write(0, 0, model.SLOT_WORDS + 5, new_word)
        first_index = server.accepted
        driver.load([(address, data)])
        driver.load(model.hypothesis_writes(slice=0, channel=0, tag=2, bank=0, slot=1, short=1,
                                            start_chip=32 * 5, step=MAX_STEP))
        pushes = len(server.pushes)
        while len(server.pushes) == pushes:
            driver.step()
        assert server.pushes[-1][1] > first_index, "push taken before the code write"
        assert server.slices[0].banks[0][model.SLOT_WORDS + 5] == new_word, (
            "delay %d: push made before the earlier code write was written" % delay)
        fill_pending(driver, lanes[:1])
        driver.step(strobe=True, tag=2)
        driver.wait(8)
        compare_port(server, driver, 0, new, (32 * 5) << 16, MAX_STEP, 40, "ordering delay %d" % delay)


def test_ordering_rule():
    print("ordering: a push waits until earlier code writes are written")
    check_ordering(model.Server)


def test_ordering_check_catches_early_push():
    print("ordering: the check fails on a load path that pushes at once")
    try:
        check_ordering(NoOrdering)
    except AssertionError as error:
        print("  caught as expected: %s" % error)
        return
    raise AssertionError("ordering check passed a load path that pushes at once")


# Runner without pytest

def main():
    tests = [(name, value) for name, value in list(globals().items()) if name.startswith("test_") and callable(value)]
    if not tests:
        print("FAIL: no tests found")
        return 1
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            print("pass %s" % name)
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
