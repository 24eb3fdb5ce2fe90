#!/usr/bin/env python3
"""Giske-CRS reference model

The model leaves out the register ring and its clock crossings (run, flush,
clear and the channel enables are core-domain inputs here), memory BIST, scan
and the stagger, and the reset synchronizers (a reset is one call). The delays
through the load path and the dispatcher are the model's own, so the replica
ports match the RTL cycle for cycle only for hypotheses whose pending windows
are full well before their strobe.
"""

import argparse
import random
import sys
from collections import deque

CHANNELS = 8
SLICES = 4
BANKS = 4
BANK_WORDS = 512
SLOT_WORDS = 128
LONG_CHIPS = 10230
SHORT_CHIPS = 4092
QUEUE_ENTRIES = 256
WINDOW_CHIPS = 64
REFILL_FREE = 32
FULL_CHIPS = 33
# Put a read's word on the return port 3 cycles after its grant, so it is in the window at the 4th edge
READ_RETURN = 3
GENERATIONS = 8
LOAD_BUFFER = 2
READY_AFTER_RESET = 6
COUNTER_MAX = 0xFFFF
TOP_EPOCH_STAGES = 3

ENTRY_FIELDS = (
    ("slice", 62, 2),
    ("channel", 58, 4),
    ("tag", 50, 8),
    ("bank", 48, 2),
    ("slot", 46, 2),
    ("short", 45, 1),
    ("start_chip", 31, 14),
    ("start_fraction", 15, 16),
    ("step", 0, 15),
)


# Code geometry

def code_length(short):
    return SHORT_CHIPS if short else LONG_CHIPS


def code_words(length):
    return (length + 31) // 32


def word_chips(length, word):
    return min(32, length - 32 * word)


# Sample formula

def interpolate(a_bit, b_bit, fraction):
    g = (fraction >> 13) & 7
    a = -1 if a_bit else 1
    b = -1 if b_bit else 1
    return a * (7 - g) + b * g


def reference_sample(chips, phase):
    length = len(chips)
    phase %= length << 16
    index = phase >> 16
    return interpolate(chips[index], chips[(index + 1) % length], phase & 0xFFFF)


def reference_word(chips, phase, step):
    word = 0
    for s in range(4):
        word |= (reference_sample(chips, phase + s * step) & 0xF) << (4 * s)
    return word


def code_to_words(chips):
    words = []
    for w in range(code_words(len(chips))):
        value = 0
        for k, bit in enumerate(chips[32 * w:32 * w + 32]):
            value |= bit << k
        words.append(value)
    return words


# Index the nibble of a*(7-g)+b*g by a, b and g
NIBBLE = [[[interpolate(a, b, g << 13) & 0xF for g in range(8)] for b in range(2)] for a in range(2)]


# Hypothesis entries

class Entry:
    __slots__ = tuple(name for name, _, _ in ENTRY_FIELDS)

    def __init__(self, **fields):
        for name, _, _ in ENTRY_FIELDS:
            setattr(self, name, fields.get(name, 0))

    @property
    def length(self):
        return code_length(self.short)

    @property
    def base(self):
        return SLOT_WORDS * self.slot

    def __repr__(self):
        body = ", ".join("%s=%d" % (name, getattr(self, name)) for name, _, _ in ENTRY_FIELDS)
        return "Entry(%s)" % body


def encode_entry(**fields):
    value = 0
    for name, low, width in ENTRY_FIELDS:
        field = fields.get(name, 0)
        if field >> width:
            raise ValueError("%s does not fit in %d bits" % (name, width))
        value |= field << low
    return value


def decode_entry(value):
    return Entry(**{name: (value >> low) & ((1 << width) - 1) for name, low, width in ENTRY_FIELDS})


def tag_distance(tag, reference):
    return (tag - reference) & 0xFF


# Window statistics

class Stats:
    def __init__(self):
        self.min_margin = None
        self.min_held = None
        self.min_held_at_request = None
        self.max_wait = 0
        self.refills = 0
        self.starvations = []

    def margin(self, cycle, channel, held, needed):
        margin = held - needed
        if self.min_margin is None or margin < self.min_margin:
            self.min_margin = margin
        if self.min_held is None or held < self.min_held:
            self.min_held = held
        if margin < 0:
            self.starvations.append((cycle, channel.name, held, needed))

    def request(self, held):
        if self.min_held_at_request is None or held < self.min_held_at_request:
            self.min_held_at_request = held

    def arrival(self, wait):
        self.refills += 1
        self.max_wait = max(self.max_wait, wait)


# Channel

class Channel:
    def __init__(self, slice_index, index, full_chips, stats):
        self.slice_index = slice_index
        self.index = index
        self.full_chips = full_chips
        self.stats = stats
        self.reset()

    def reset(self):
        self.refill_generation = 0
        self.prefetch_generation = 0
        self.active = False
        self.current = None
        self.length = 0
        self.phase = 0
        self.step = 0
        self.window = 0
        self.held = 0
        self.next_word = 0
        self.next_bit = 0
        self.refill_busy = False
        self.refill_flight = None
        self.refill_since = None
        self.pending = None
        self.pending_window = 0
        self.pending_held = 0
        self.pending_next_word = 0
        self.pending_next_bit = 0
        self.prefetch_busy = False
        self.prefetch_flight = None
        self.pipe = [0, 0, 0]
        self.valid_pipe = [False, False, False]

    @property
    def name(self):
        return "slice %d channel %d" % (self.slice_index, self.index)

    def idle(self):
        return not (self.active or self.pending or self.refill_busy or self.prefetch_busy
                    or any(self.valid_pipe))

    # Requests from registers

    def refill_request(self, cycle):
        if not self.active or self.refill_busy or self.held > WINDOW_CHIPS - REFILL_FREE:
            return None
        if self.refill_since is None:
            self.refill_since = cycle
            self.stats.request(self.held)
        return self.current.bank, self.current.base + self.next_word

    def prefetch_request(self):
        if self.pending is None or self.prefetch_busy or self.pending_held >= self.full_chips:
            return None
        return self.pending.bank, self.pending.base + self.pending_next_word

    # Returned words

    def accepts(self, generation, slot_generation):
        return generation == slot_generation

    def take_refill(self, cycle, generation, value):
        if not (self.active and self.accepts(generation, self.refill_generation)):
            return
        word, first = self.refill_flight
        count = word_chips(self.length, word) - first
        self.window |= ((value >> first) & ((1 << count) - 1)) << self.held
        self.held += count
        self.refill_busy = False
        if self.refill_since is not None:
            self.stats.arrival(cycle + 1 - self.refill_since)
        self.refill_since = None

    def take_prefetch(self, generation, value):
        if self.pending is None or not self.accepts(generation, self.prefetch_generation):
            return
        word, first = self.prefetch_flight
        count = word_chips(self.pending.length, word) - first
        self.pending_window |= ((value >> first) & ((1 << count) - 1)) << self.pending_held
        self.pending_held += count
        self.prefetch_busy = False

    # Grants

    def grant_refill(self):
        self.refill_busy = True
        self.refill_flight = (self.next_word, self.next_bit)
        self.next_word = (self.next_word + 1) % code_words(self.length)
        self.next_bit = 0
        return self.refill_generation

    def grant_prefetch(self):
        self.prefetch_busy = True
        self.prefetch_flight = (self.pending_next_word, self.pending_next_bit)
        self.pending_next_word = (self.pending_next_word + 1) % code_words(self.pending.length)
        self.pending_next_bit = 0
        return self.prefetch_generation

    # Samples of this cycle

    def samples(self, cycle):
        phase = self.phase
        step = self.step
        fraction = phase & 0xFFFF
        window = self.window
        held = self.held
        self.stats.margin(cycle, self, held, ((fraction + 3 * step) >> 16) + 2)
        word = 0
        for s in range(4):
            x = fraction + s * step
            k = x >> 16
            word |= NIBBLE[(window >> k) & 1][(window >> (k + 1)) & 1][(x >> 13) & 7] << (4 * s)
        total = fraction + 4 * step
        advance = total >> 16
        self.phase = ((((phase >> 16) + advance) % self.length) << 16) | (total & 0xFFFF)
        self.window = window >> advance
        self.held = max(held - advance, 0)
        return word

    # Pending and current changes

    def free_pending(self):
        self.pending = None
        self.pending_window = 0
        self.pending_held = 0
        self.prefetch_busy = False
        self.prefetch_generation = (self.prefetch_generation + 1) % GENERATIONS

    def end_current(self):
        self.active = False
        self.current = None
        self.window = 0
        self.held = 0
        self.refill_busy = False
        self.refill_since = None

    def swap(self):
        entry = self.pending
        self.active = True
        self.current = entry
        self.length = entry.length
        self.phase = (entry.start_chip << 16) | entry.start_fraction
        self.step = entry.step
        self.window = self.pending_window
        self.held = self.pending_held
        self.next_word = self.pending_next_word
        self.next_bit = self.pending_next_bit
        self.refill_busy = False
        self.refill_since = None
        self.refill_generation = (self.refill_generation + 1) % GENERATIONS
        self.free_pending()

    def take_arrival(self, entry):
        self.pending = entry
        self.pending_window = 0
        self.pending_held = 0
        self.pending_next_word = entry.start_chip // 32
        self.pending_next_bit = entry.start_chip % 32

    def behind_last_strobe(self, tag, last_tag_valid, last_tag):
        if not last_tag_valid:
            return False
        distance = tag_distance(tag, last_tag)
        return distance == 0 or distance >= 128

    def clock(self, cycle, commit, commit_tag, last_tag_valid, last_tag, arrival, flush, enable,
              refill_grant, prefetch_grant, refill_return, prefetch_return):
        """Advance one edge. Returns (release, drop_not_full, drop_late, drop_disabled)."""
        release = not_full = late = disabled = False
        if arrival is not None and self.pending is not None:
            raise RuntimeError("%s: arrival while the pending register is taken" % self.name)

        # Form this cycle's samples
        if self.active:
            data = self.samples(cycle)
            valid = True
        else:
            data = 0
            valid = False

        # Take returns and grants
        was_full = self.pending_held >= self.full_chips
        if refill_return is not None:
            self.take_refill(cycle, *refill_return)
        if prefetch_return is not None:
            self.take_prefetch(*prefetch_return)
        if refill_grant:
            refill_grant(self.grant_refill())
        if prefetch_grant:
            prefetch_grant(self.grant_prefetch())

        # Disable and flush
        if not enable:
            if self.active:
                self.end_current()
            if self.pending is not None:
                disabled = True
            if arrival is not None:
                disabled = True
                arrival = None
            release = disabled
            self.free_pending()
        elif flush:
            release = self.pending is not None or arrival is not None
            arrival = None
            self.free_pending()

        # Decide at the commit
        if commit:
            candidate = self.pending
            if candidate is None and arrival is not None:
                candidate = arrival
                was_full = False
                self.take_arrival(arrival)
                arrival = None
            swapped = False
            if candidate is not None:
                distance = tag_distance(candidate.tag, commit_tag)
                if distance == 0 and was_full:
                    self.swap()
                    swapped = True
                    release = True
                elif distance == 0:
                    not_full = True
                elif distance >= 128:
                    late = True
                if not_full or late:
                    release = True
                    self.free_pending()
            if not swapped and self.active:
                self.end_current()

        # Check an arrival against the last strobe
        if arrival is not None:
            if self.behind_last_strobe(arrival.tag, last_tag_valid, last_tag):
                late = True
                release = True
            else:
                self.take_arrival(arrival)

        # Shift the sample pipeline
        self.pipe = [data, self.pipe[0], self.pipe[1]]
        self.valid_pipe = [valid, self.valid_pipe[0], self.valid_pipe[1]]
        return release, not_full, late, disabled

    @property
    def output(self):
        return self.pipe[2], self.valid_pipe[2]

    def slot_busy(self):
        bits = 0
        for entry in (self.current, self.pending):
            if entry is None:
                continue
            slots = (entry.slot,) if entry.short else (0, 1, 2)
            for slot in slots:
                bits |= 1 << (4 * entry.bank + slot)
        return bits


# Slice

class Slice:
    channel_class = Channel

    def __init__(self, index, channels, full_chips, stats):
        self.index = index
        self.channel_count = channels
        self.full_chips = full_chips
        self.stats = stats
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.channels = [self.channel_class(index, c, full_chips, stats) for c in range(channels)]
        self.reset()

    def reset(self):
        self.cycle = 0
        for channel in self.channels:
            channel.reset()
        self.write_buffer = [None] * BANKS
        self.refill_pointer = [0] * BANKS
        self.prefetch_pointer = [0] * BANKS
        self.flight = {}
        self.done_schedule = {}
        self.disp_in = None
        self.flush_in = False
        self.clear_in = False
        self.commit_in = False
        self.commit_tag = 0
        self.enable_in = (1 << self.channel_count) - 1
        self.last_tag_valid = False
        self.last_tag = 0
        self.drop_not_full = 0
        self.drop_late = 0
        self.drop_disabled = 0
        self.release = 0
        self.wr_done = 0
        self.quiet = False

    def busy(self):
        return (any(not channel.idle() for channel in self.channels)
                or any(self.write_buffer) or bool(self.flight))

    def active_bits(self):
        bits = 0
        for c, channel in enumerate(self.channels):
            if channel.active:
                bits |= 1 << c
            if channel.pending is not None:
                bits |= 1 << (16 + c)
        return bits

    def slot_busy(self):
        bits = 0
        for channel in self.channels:
            bits |= channel.slot_busy()
        return bits

    @staticmethod
    def round_robin(requesters, pointer):
        for channel in requesters:
            if channel >= pointer:
                return channel
        return requesters[0]

    def arbitrate(self, cycle, refills, prefetches, grants):
        for bank in range(BANKS):
            if refills[bank]:
                chosen = self.round_robin(sorted(refills[bank]), self.refill_pointer[bank])
                self.refill_pointer[bank] = (chosen + 1) % self.channel_count
                grants[chosen][0] = self.read_grant(cycle, bank, refills[bank][chosen], chosen, "refill")
            elif prefetches[bank]:
                chosen = self.round_robin(sorted(prefetches[bank]), self.prefetch_pointer[bank])
                self.prefetch_pointer[bank] = (chosen + 1) % self.channel_count
                grants[chosen][1] = self.read_grant(cycle, bank, prefetches[bank][chosen], chosen, "prefetch")
            elif self.write_buffer[bank] is not None:
                address, data = self.write_buffer[bank]
                self.banks[bank][address] = data
                self.write_buffer[bank] = None
                done = cycle + 2
                self.done_schedule[done] = self.done_schedule.get(done, 0) | (1 << bank)

    def read_grant(self, cycle, bank, address, channel, slot):
        # Read the array at the grant. The SRAM sees accesses in grant order, so this gives the
        # word before or after a code write exactly as the arbiter ordered them.
        value = self.banks[bank][address]
        landing = cycle + READ_RETURN

        def tag(generation):
            self.flight.setdefault(landing, []).append((channel, slot, generation, value))
        return tag

    def step(self, disp=None, flush=False, clear=False, strobe=False, tag=0, write=None, enable=None):
        """One clock edge. The arguments are the slice's port values in the cycle before it."""
        cycle = self.cycle
        channels = self.channels

        # Skip a quiet slice
        if (self.quiet and disp is None and not flush and not clear and not strobe and write is None
                and (enable is None or enable == self.enable_in)):
            self.release = 0
            self.wr_done = 0
            self.cycle = cycle + 1
            return

        # Present returned words
        refill_returns = {}
        prefetch_returns = {}
        for channel, slot, generation, value in self.flight.pop(cycle, ()):
            if slot == "refill":
                refill_returns[channel] = (generation, value)
            else:
                prefetch_returns[channel] = (generation, value)

        # Collect requests
        refills = [{} for _ in range(BANKS)]
        prefetches = [{} for _ in range(BANKS)]
        for c, channel in enumerate(channels):
            request = channel.refill_request(cycle)
            if request is not None:
                refills[request[0]][c] = request[1]
            request = channel.prefetch_request()
            if request is not None:
                prefetches[request[0]][c] = request[1]

        # Grant one access per bank
        grants = [[None, None] for _ in channels]
        self.arbitrate(cycle, refills, prefetches, grants)

        # Clock the channels
        arrival_channel, arrival_entry = self.disp_in if self.disp_in is not None else (None, None)
        release = 0
        for c, channel in enumerate(channels):
            arrival = arrival_entry if arrival_channel == c else None
            enabled = (self.enable_in >> c) & 1
            if (channel.idle() and arrival is None and enabled and not self.commit_in
                    and c not in refill_returns and c not in prefetch_returns):
                continue
            freed, not_full, late, disabled = channel.clock(
                cycle, self.commit_in, self.commit_tag, self.last_tag_valid, self.last_tag,
                arrival, self.flush_in, enabled, grants[c][0], grants[c][1],
                refill_returns.get(c), prefetch_returns.get(c))
            if freed:
                release |= 1 << c
            self.drop_not_full = min(self.drop_not_full + not_full, COUNTER_MAX)
            self.drop_late = min(self.drop_late + late, COUNTER_MAX)
            self.drop_disabled = min(self.drop_disabled + disabled, COUNTER_MAX)
        if arrival_channel is not None and arrival_channel >= len(channels):
            raise ValueError("dispatch to channel %d of %d" % (arrival_channel, len(channels)))

        # Clear counters
        if self.clear_in:
            self.drop_not_full = self.drop_late = self.drop_disabled = 0

        # Keep the last strobe's tag
        if self.commit_in:
            self.last_tag_valid = True
            self.last_tag = self.commit_tag

        # Load output registers
        self.release = release
        self.wr_done = self.done_schedule.pop(cycle + 1, 0)

        # Sample the input ports
        if write is not None:
            bank, address, data = write
            if self.write_buffer[bank] is not None:
                raise RuntimeError("slice %d bank %d write buffer overrun" % (self.index, bank))
            self.write_buffer[bank] = (address, data)
        self.disp_in = disp
        self.flush_in = flush
        self.clear_in = clear
        self.commit_in = strobe
        self.commit_tag = tag
        if enable is not None:
            self.enable_in = enable
        self.cycle = cycle + 1
        self.quiet = (not self.flight and not self.done_schedule and not any(self.write_buffer)
                      and disp is None and not flush and not clear and not strobe
                      and all(channel.idle() for channel in channels))

    def outputs(self):
        if self.quiet:
            return 0, 0
        data = 0
        valid = 0
        for c, channel in enumerate(self.channels):
            word, flag = channel.output
            data |= word << (16 * c)
            valid |= flag << c
        return data, valid


# Server

class Server:
    slice_class = Slice

    def __init__(self, channels=CHANNELS, full_chips=FULL_CHIPS):
        if not 1 <= channels <= 16:
            raise ValueError("CHANNELS must be 1 to 16")
        self.channel_count = channels
        self.full_chips = full_chips
        self.stats = Stats()
        self.slices = [self.slice_class(s, channels, full_chips, self.stats) for s in range(SLICES)]
        self.run = False
        self.enable = [(1 << channels) - 1] * SLICES
        self.reset()

    def reset(self):
        """Core reset. The banks keep their words, and run and the enables stay as the ring holds them."""
        self.cycle = 0
        for part in self.slices:
            part.reset()
        self.queue = deque()
        self.head = None
        self.credit = [[True] * self.channel_count for _ in range(SLICES)]
        self.bank_credit = [[True] * BANKS for _ in range(SLICES)]
        self.writes_outstanding = 0
        self.load_fifo = deque()
        self.low_half = 0
        self.ready_hold = READY_AFTER_RESET
        self.load_ready = False
        self.epoch = [(False, 0)] * TOP_EPOCH_STAGES
        self.disp_port = [None] * SLICES
        self.write_port = [None] * SLICES
        self.flush_port = False
        self.clear_port = False
        self.invalid_count = 0
        self.replica_data = 0
        self.replica_valid = 0
        self.accepted = 0
        self.pushes = []

    # Load path

    def push_allowed(self, popping):
        return self.writes_outstanding == 0 and len(self.queue) < QUEUE_ENTRIES and not popping

    def load_head(self, popping, flush):
        if not self.load_fifo:
            return None, None
        address, data, index = self.load_fifo[0]
        if not (address >> 13) & 1:
            part = (address >> 11) & 3
            bank = (address >> 9) & 3
            if not self.bank_credit[part][bank]:
                return None, None
            self.bank_credit[part][bank] = False
            self.writes_outstanding += 1
            self.load_fifo.popleft()
            return (part, (bank, address & 0x1FF, data)), None
        if not address & 1:
            self.low_half = data
            self.load_fifo.popleft()
            return None, None
        if flush or not self.push_allowed(popping):
            return None, None
        self.load_fifo.popleft()
        return None, ((data << 32) | self.low_half, index)

    def step(self, strobe=False, tag=0, load_valid=False, load_addr=0, load_data=0, flush=False, clear=False):
        """One clock edge. The arguments are the port values in the cycle before it."""
        cycle = self.cycle
        count = self.channel_count

        # Take credits back
        for s, part in enumerate(self.slices):
            for c in range(count):
                if (part.release >> c) & 1:
                    self.credit[s][c] = True
            for bank in range(BANKS):
                if (part.wr_done >> bank) & 1:
                    self.bank_credit[s][bank] = True
                    self.writes_outstanding -= 1

        # Dispatch the head
        send = None
        head_leaves = False
        if self.run and not flush and self.head is not None:
            entry = self.head
            if entry.channel >= count:
                self.invalid_count = min(self.invalid_count + 1, COUNTER_MAX)
                head_leaves = True
            elif self.credit[entry.slice][entry.channel]:
                self.credit[entry.slice][entry.channel] = False
                send = entry
                head_leaves = True
        popping = (self.run and not flush and bool(self.queue)
                   and (self.head is None or head_leaves))

        # Serve the load path
        write, push = self.load_head(popping, flush)
        accept = load_valid and self.load_ready
        if push is not None:
            self.pushes.append((cycle, push[1]))

        # Capture the alignment register
        data = 0
        valid = 0
        for s, part in enumerate(self.slices):
            part_data, part_valid = part.outputs()
            data |= part_data << (16 * count * s)
            valid |= part_valid << (count * s)
        self.replica_data = data
        self.replica_valid = valid

        # Clock the slices
        last_strobe, last_tag = self.epoch[-1]
        for s, part in enumerate(self.slices):
            part.step(disp=self.disp_port[s], flush=self.flush_port, clear=self.clear_port,
                      strobe=last_strobe, tag=last_tag, write=self.write_port[s],
                      enable=self.enable[s])

        # Load top registers
        self.epoch = [(bool(strobe), tag & 0xFF)] + self.epoch[:-1]
        self.disp_port = [None] * SLICES
        if send is not None:
            self.disp_port[send.slice] = (send.channel, send)
        self.write_port = [None] * SLICES
        if write is not None:
            self.write_port[write[0]] = write[1]
        self.flush_port = bool(flush)
        self.clear_port = bool(clear)
        if clear:
            self.invalid_count = 0
        if flush:
            self.queue.clear()
            self.head = None
        else:
            if head_leaves:
                self.head = None
            if popping:
                self.head = decode_entry(self.queue.popleft())
            if push is not None:
                self.queue.append(push[0])
        if accept:
            self.load_fifo.append((load_addr & 0x3FFF, load_data & 0xFFFFFFFF, self.accepted))
            self.accepted += 1
        if self.ready_hold:
            self.ready_hold -= 1
            self.load_ready = False
        else:
            self.load_ready = len(self.load_fifo) < LOAD_BUFFER
        self.cycle = cycle + 1
        return self.replica_data, self.replica_valid

    # Registers and views

    def channel_output(self, channel):
        return (self.replica_data >> (16 * channel)) & 0xFFFF, (self.replica_valid >> channel) & 1

    def status(self):
        queue_full = len(self.queue) >= QUEUE_ENTRIES
        idle = (not self.run and not self.queue and self.head is None
                and self.writes_outstanding == 0 and not any(part.busy() for part in self.slices))
        return (int(self.run) | (int(not self.queue) << 1) | (int(queue_full) << 2)
                | (int(self.writes_outstanding > 0) << 3) | (int(idle) << 8)
                | (len(self.queue) << 16))

    def last_tag_register(self):
        part = self.slices[0]
        return part.last_tag | (int(part.last_tag_valid) << 8)

    def starvations(self):
        return self.stats.starvations


# Transfers

def code_write(slice_index, bank, word, data):
    return (slice_index << 11) | (bank << 9) | word, data


def hypothesis_writes(**fields):
    value = encode_entry(**fields)
    return [((1 << 13), value & 0xFFFFFFFF), ((1 << 13) | 1, value >> 32)]


class Driver:
    """Offers load transfers in order and steps the server."""

    def __init__(self, server):
        self.server = server
        self.transfers = deque()

    def load(self, transfers):
        self.transfers.extend(transfers)

    def step(self, **inputs):
        server = self.server
        offered = bool(self.transfers)
        if offered:
            address, data = self.transfers[0]
            taken = server.load_ready
            server.step(load_valid=True, load_addr=address, load_data=data, **inputs)
            if taken:
                self.transfers.popleft()
        else:
            server.step(**inputs)

    def drain(self, limit=100000):
        for _ in range(limit):
            if not self.transfers:
                return
            self.step()
        raise RuntimeError("load transfers not taken in %d cycles" % limit)

    def wait(self, cycles, **inputs):
        for _ in range(cycles):
            self.step(**inputs)


def random_code(length, generator):
    return [generator.getrandbits(1) for _ in range(length)]


# Demonstration run

def demonstration(channels, seed, cycles, verbose):
    generator = random.Random(seed)
    server = Server(channels=channels)
    driver = Driver(server)
    long_code = random_code(LONG_CHIPS, generator)
    short_code = random_code(SHORT_CHIPS, generator)

    # Load one long and one short code per slice
    print("loading a long code into bank 0 and a short one into bank 1 of every slice")
    for s in range(SLICES):
        driver.load(code_write(s, 0, w, value) for w, value in enumerate(code_to_words(long_code)))
        driver.load(code_write(s, 1, SLOT_WORDS * 3 + w, value)
                    for w, value in enumerate(code_to_words(short_code)))
    driver.drain()

    # Queue one hypothesis per channel
    hypotheses = []
    for s in range(SLICES):
        for c in range(channels):
            short = generator.getrandbits(1)
            length = code_length(short)
            fields = dict(slice=s, channel=c, tag=1, bank=short, slot=3 if short else 0,
                          short=short, start_chip=generator.randrange(length),
                          start_fraction=generator.getrandbits(16),
                          step=generator.randrange(0x8000))
            hypotheses.append(fields)
            driver.load(hypothesis_writes(**fields))
    server.run = True
    driver.drain()
    driver.wait(64)
    print("pending registers filled, strobing tag 1")

    # Strobe and compare every channel with the sample formula
    driver.step(strobe=True, tag=1)
    driver.wait(7)
    mismatches = 0
    for k in range(cycles):
        driver.step()
        for fields in hypotheses:
            c = fields["slice"] * channels + fields["channel"]
            code = short_code if fields["short"] else long_code
            phase = (fields["start_chip"] << 16) + fields["start_fraction"] + 4 * k * fields["step"]
            expected = reference_word(code, phase, fields["step"])
            word, valid = server.channel_output(c)
            if not valid or word != expected:
                mismatches += 1
                if verbose and mismatches <= 5:
                    print("  cycle %d channel %d: got %04x valid %d, expected %04x"
                          % (k, c, word, valid, expected))
    print("compared %d cycles of %d channels: %d mismatches, %d starvations, min margin %s"
          % (cycles, len(hypotheses), mismatches, len(server.starvations()), server.stats.min_margin))
    return mismatches == 0 and not server.starvations()


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Giske-CRS reference model. Without options it loads random codes, "
                    "runs one hypothesis on every channel and checks the replica port "
                    "against the sample formula.")
    parser.add_argument("--channels", type=int, default=CHANNELS, help="CHANNELS per slice (default 8)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--cycles", type=int, default=2000, help="cycles compared after the strobe")
    parser.add_argument("--verbose", action="store_true", help="print the first mismatches")
    arguments = parser.parse_args(argv)
    passed = demonstration(arguments.channels, arguments.seed, arguments.cycles, arguments.verbose)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
