#!/usr/bin/env python3
"""Writes the readout testbench's case files from the reference model."""

import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
ROOT = CASES.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import readout_model as model  # noqa: E402

MAGIC = 0x52444342
VERSION = 1
CASE_WORDS = 1 << 16
PASS_BLOCK_WORDS = 9
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
GOLDEN = 0x9E3779B97F4A7C15
INDEX_AREA = 0xF000_0000
CARRY_INDEX = 0xC000_0000
DATA_LIMIT = 0x8000_0000
FULL_TS = 1 << 20


# Memory contents, the same hash as the testbench's fill_lane
def fill_lane(channel, addr):
    value = (((channel & 3) << 32) | (addr & 0xFFFF_FFF8)) * GOLDEN & MASK64
    return value ^ (value >> 29)


def fill(channel, beat_addr):
    return (fill_lane(channel, beat_addr).to_bytes(8, "little")
            + fill_lane(channel, beat_addr + 8).to_bytes(8, "little"))


def descriptor(ts, addr, length, channel, ignored=0):
    """One index entry; ignored sets the bits that the engine must not look at."""
    word = int.from_bytes(model.encode_descriptor(ts, addr, length, channel), "little")
    word |= (ignored & 0x7F) << 113 | ((ignored >> 7) & 0x3F) << 122
    return word


class Layout:
    """Places segments in each channel's memory, line-aligned, in writing order."""

    def __init__(self, start=0x0010_0000):
        self.cursor = [start] * model.CHANNELS

    def place(self, channel, length, gap=0):
        addr = self.cursor[channel] + gap
        self.cursor[channel] = (addr + length + 31) & ~31
        assert self.cursor[channel] < DATA_LIMIT
        return addr

    def skip_to_page(self, channel):
        self.cursor[channel] = (self.cursor[channel] + 2047) & ~2047


class Case:
    def __init__(self, name):
        self.name = name
        self.memories = [model.Memory(fill, c) for c in range(model.CHANNELS)]
        self.passes = []
        self.index_slot = 0

    def add_pass(self, indexes, single=False, channel=0, strict_age=False, error_beats=(),
                 base_low_bits=0, index_bases=None, repeat_to=None):
        """indexes maps a channel to its list of descriptor words, and index_bases
        may place each channel's index elsewhere. repeat_to maps a channel to a
        longer index, whose entries past the listed ones repeat the last, error
        response included; the case file holds only the listed ones. Returns
        the pass number."""
        bases = [0] * model.CHANNELS
        counts = [0] * model.CHANNELS
        stored = [0] * model.CHANNELS
        words = [[] for _ in range(model.CHANNELS)]
        errors = set(error_beats)
        model_errors = set(errors)
        for c in range(model.CHANNELS):
            entries = indexes.get(c, [])
            base = INDEX_AREA + self.index_slot * 0x10000
            if index_bases is not None:
                base = index_bases[c]
            self.index_slot += 1
            assert len(entries) <= 0x1000
            for k, word in enumerate(entries):
                self.memories[c].write(base + 16 * k, word.to_bytes(16, "little"))
            bases[c] = base | base_low_bits
            counts[c] = len(entries)
            words[c] = list(entries)
            if repeat_to and c in repeat_to:
                last = base + 16 * (len(entries) - 1)
                for k in range(len(entries), repeat_to[c]):
                    self.memories[c].beats[base + 16 * k] = bytearray(entries[-1].to_bytes(16, "little"))
                    if (c, last) in errors:
                        model_errors.add((c, base + 16 * k))
                stored[c] = len(entries)
                counts[c] = repeat_to[c]
        result = model.run_pass(self.memories, bases, counts, single=single, channel=channel,
                                error_beats=frozenset(model_errors))
        self.passes.append(dict(bases=bases, counts=counts, stored=stored, words=words, single=single,
                                channel=channel, strict_age=strict_age, errors=sorted(errors),
                                result=result, records=records_of(result)))
        return len(self.passes) - 1

    def next_index_base(self, channel):
        """Where add_pass will put this channel's index in the next pass."""
        return INDEX_AREA + (self.index_slot + channel) * 0x10000

    def order(self, indexes, single=False, channel=0):
        """The model's stream order for these indexes, without error beats."""
        probe = Case("probe")
        probe.index_slot = self.index_slot
        number = probe.add_pass(indexes, single, channel)
        return probe.passes[number]["result"].segments

    def words(self):
        words = [0] * (1 + len(self.passes))
        words[0] = MAGIC << 96 | VERSION << 64 | len(self.passes) << 32
        for number, entry in enumerate(self.passes):
            words[1 + number] = len(words)
            words.extend(pass_block(entry, len(words)))
        words[0] |= len(words)
        assert len(words) <= CASE_WORDS, f"{self.name}: {len(words)} words"
        return words

    def text(self):
        lines = [f"// Generated by tests/cases/make_cases.py from model/readout_model.py; "
                 f"case {self.name}, do not edit"]
        lines += [f"{word:032x}" for word in self.words()]
        return "\n".join(lines) + "\n"

    def summary(self):
        beats = sum(len(entry["result"].beats) for entry in self.passes)
        return f"{len(self.passes)} passes, {beats} beats"


def records_of(result):
    """Header and timestamp lanes and the place of each segment, checked to
    rebuild the model's lanes and beats exactly from the fill function."""
    records = []
    lanes = []
    position = 0
    for segment in result.segments:
        header = result.lanes[position]
        assert header & 0x1FFFF == segment["len"]
        assert (header >> 17) & 3 == segment["channel"]
        full_ts = bool(header & FULL_TS)
        ts_lane = result.lanes[position + 1] if full_ts else 0
        lanes.append(header)
        if full_ts:
            lanes.append(ts_lane)
        lanes.extend(fill_lane(segment["channel"], segment["addr"] + 8 * k)
                     for k in range(segment["len"] // 8))
        position += 1 + int(full_ts) + segment["len"] // 8
        records.append((header | ts_lane << 64,
                        segment["addr"] | segment["len"] << 32 | segment["channel"] << 64
                        | int(segment["error"]) << 66))
    assert lanes == result.lanes, "segment data must come from the fill function"
    assert model.pack_beats(lanes) == result.beats
    return records


def pass_block(entry, offset):
    """One pass in 128-bit words, 32-bit fields per channel where four are given:
    0 CONTROL fields, segments, beats and error beats; 1 index bases; 2 index
    counts; 3 word offsets of the index contents, with the number of entries
    held in bits 31:16 where the last one repeats; 4 drops; 5 malformed; 6 read
    errors; 7 pass segments, pass bytes (48 bits from bit 32), status error
    (bit 96) and last error (bit 97); 8 offsets of the records and of the
    error beats. Then two words for each segment in stream order (header and
    timestamp lanes; address, length, channel and error), the error beats
    (address, channel) and the index contents of channels 0 to 3."""
    result = entry["result"]
    control = int(entry["single"]) << 2 | entry["channel"] << 4 | int(entry["strict_age"]) << 8

    def per_channel(values):
        return sum((value & MASK32) << (32 * c) for c, value in enumerate(values))

    record_offset = offset + PASS_BLOCK_WORDS
    error_offset = record_offset + 2 * len(entry["records"])
    index_offsets = []
    cursor = error_offset + len(entry["errors"])
    for c in range(model.CHANNELS):
        index_offsets.append(cursor | entry["stored"][c] << 16)
        cursor += len(entry["words"][c])
    block = [
        control | len(entry["records"]) << 32 | len(result.beats) << 64 | len(entry["errors"]) << 96,
        per_channel(entry["bases"]),
        per_channel(entry["counts"]),
        per_channel(index_offsets),
        per_channel(result.drop),
        per_channel(result.malformed),
        per_channel(result.errors),
        result.pass_segments | result.pass_bytes << 32 | int(result.status_error) << 96
        | int(result.last_error) << 97,
        record_offset | error_offset << 32,
    ]
    assert len(block) == PASS_BLOCK_WORDS
    for header_word, place_word in entry["records"]:
        block += [header_word, place_word]
    block += [addr | channel << 32 for channel, addr in entry["errors"]]
    for c in range(model.CHANNELS):
        block += entry["words"][c]
    return block


# Index builders
def round_robin(rng, layout, count, lengths, spacing=1000, shuffle=False, gap=lambda rng: 0,
                first_ts=1000):
    """Segments written round-robin over the channels with rising timestamps.
    With shuffle, neighbours in each index trade places a quarter as many
    times as there are entries, which stays well inside the sort window."""
    indexes = {c: [] for c in range(model.CHANNELS)}
    for k in range(count):
        channel = k % model.CHANNELS
        length = lengths(rng)
        addr = layout.place(channel, length, gap(rng))
        ts = first_ts + k * spacing + rng.randrange(spacing // 2)
        indexes[channel].append((ts, addr, length))
    for entries in indexes.values():
        for _ in range(len(entries) // 4 if shuffle and len(entries) > 1 else 0):
            k = rng.randrange(len(entries) - 1)
            entries[k], entries[k + 1] = entries[k + 1], entries[k]
    return {c: [descriptor(ts, addr, length, c) for ts, addr, length in entries]
            for c, entries in indexes.items()}


def single_channel(rng, layout, channel, count, lengths, gap=lambda rng: 0, first_ts=5000):
    entries = []
    ts = first_ts
    for _ in range(count):
        length = lengths(rng)
        addr = layout.place(channel, length, gap(rng))
        ts += rng.randrange(1, 3000)
        entries.append(descriptor(ts, addr, length, channel))
    return entries


def uniform(low, high, step=8):
    return lambda rng: rng.randrange(low, high + 1, step)


def rounds(low, high, step=8):
    """One size for each round of four segments, one per channel."""
    state = {"count": 0, "length": 0}

    def draw(rng):
        if state["count"] % model.CHANNELS == 0:
            state["length"] = rng.randrange(low, high + 1, step)
        state["count"] += 1
        return state["length"]
    return draw


def adjacent_or_apart(rng):
    return 0 if rng.random() < 0.5 else 32 * rng.randrange(1, 200)


def assert_quiet(case, number):
    result = case.passes[number]["result"]
    assert result.drop == [0] * 4 and result.malformed == [0] * 4, case.name


# Cases
def workload(rng):
    """Rounds of one size keep every slice within its refill window, which
    sizes drawn for each segment would not. The pass carries more than 1 MB,
    so the byte count carries out of its low 20 bits."""
    case = Case("workload")
    layout = Layout()
    number = case.add_pass(round_robin(rng, layout, 256, rounds(512, 8192)))
    assert_quiet(case, number)
    assert case.passes[number]["result"].pass_bytes > 1 << 20
    number = case.add_pass(round_robin(rng, layout, 64, lambda rng: 64))
    assert_quiet(case, number)

    # Blocks of one channel each, in channel order. Channel 0's block streams
    # at its channel's rate, which leaves the other slices time to read
    # their blocks of at most 8 KB whole, so from channel 1 on every line is
    # written before its credit and segments of one slice follow each other.
    indexes = {}
    ts = 1000
    for channel in range(model.CHANNELS):
        entries = []
        for _ in range(16 if channel == 0 else 8):
            length = rng.randrange(512, 1025, 8)
            ts += rng.randrange(1, 1000)
            entries.append(descriptor(ts, layout.place(channel, length), length, channel))
        indexes[channel] = entries
    number = case.add_pass(indexes)
    assert_quiet(case, number)
    assert [s["channel"] for s in case.passes[number]["result"].segments] == sorted(
        s["channel"] for s in case.passes[number]["result"].segments)
    return case


def large(rng):
    case = Case("large")
    layout = Layout()
    number = case.add_pass(round_robin(rng, layout, 8, lambda rng: model.SEG_LEN_MAX))
    assert_quiet(case, number)

    # Segments of 16 KB and a little more among short ones. A slice releases
    # segments while the merge waits on another channel, so these long
    # lengths pass through the entries of its announcement queue.
    def lengths(rng):
        return 16384 + rng.randrange(0, 1024, 8) if rng.randrange(3) == 0 else rng.randrange(64, 257, 8)
    number = case.add_pass(round_robin(rng, layout, 64, lengths))
    assert_quiet(case, number)
    return case


def single(rng):
    case = Case("single")
    layout = Layout()
    others = round_robin(rng, layout, 16, uniform(64, 1024))
    indexes = dict(others)
    indexes[2] = single_channel(rng, layout, 2, 40, uniform(64, 4096), adjacent_or_apart)
    case.add_pass(indexes, single=True, channel=2)
    indexes = dict(others)
    indexes[0] = single_channel(rng, layout, 0, 30, uniform(64, 2048), adjacent_or_apart)
    case.add_pass(indexes, single=True, channel=0, strict_age=True)
    indexes = dict(others)
    indexes[3] = single_channel(rng, layout, 3, 24, uniform(512, 1024))
    case.add_pass(indexes, single=True, channel=3)
    indexes = dict(others)
    indexes[1] = single_channel(rng, layout, 1, 16, uniform(64, 8192), adjacent_or_apart)
    case.add_pass(indexes, single=True, channel=1)

    # One 112 B segment: 16 lanes, so the tlast beat is empty
    number = case.add_pass({0: [descriptor(7, layout.place(0, 112), 112, 0)]}, single=True)
    beats = case.passes[number]["result"].beats
    assert len(beats) == 5 and beats[-1][1] == 0

    return case


def drops(rng):
    """Runs of descriptors older than the last one the window released."""
    case = Case("drops")
    layout = Layout()
    depth = model.SORT_DEPTH
    indexes = {}
    runs = {0: [(depth + 2, 1), (depth + 6, 2), (depth + 12, 5), (depth + 24, 12)],
            1: [(depth + 4, 3), (3 * depth, 6)],
            2: [],
            3: [(depth + 1, 1), (depth + 3, 1), (depth + 5, 2)]}
    for channel in range(model.CHANNELS):
        entries = []
        ts = 10_000 + channel
        stale = dict(runs[channel])
        total = 3 * depth + (6 if channel == 1 else 0)
        for k in range(total):
            if k in stale:
                for _ in range(stale[k]):
                    addr = layout.place(channel, 64)
                    entries.append(descriptor(rng.randrange(1, 5000), addr, 64, channel))
            length = rng.randrange(64, 1025, 8)
            addr = layout.place(channel, length, adjacent_or_apart(rng))
            ts += 4 * rng.randrange(1, 100)
            entries.append(descriptor(ts, addr, length, channel))
        if channel == 2:
            # Each arrival releases the oldest entry first, so these three meet
            # a last released timestamp equal to their own and are kept
            equal = model.decode_descriptor(entries[1].to_bytes(16, "little"))[0]
            for _ in range(3):
                entries.insert(depth + 1, descriptor(equal, layout.place(2, 64), 64, 2))
        indexes[channel] = entries
    number = case.add_pass(indexes)
    result = case.passes[number]["result"]
    assert result.drop[0] == 20 and result.drop[1] > 0 and result.drop[3] > 0 and result.drop[2] == 0, result.drop
    case.add_pass(round_robin(rng, layout, 24, uniform(64, 1024)))

    # Counters at and past 2^16. Every descriptor of the pass is discarded:
    # channels 0 and 2 repeat a beat in error, channel 1 one that names
    # another channel and channel 3 one whose length is not a multiple of 8.
    # Channel 0 stops exactly at the carry and channel 1 one short of it, so
    # a carry one event late or early shows in their counts. A slice takes a
    # dropped descriptor in about four cycles, against one and a half for a
    # discarded one, so no drop counter is carried here.
    counts = {0: 1 << 16, 1: (1 << 16) - 1, 2: (1 << 16) + 64, 3: (1 << 16) + 1}
    indexes = {0: [descriptor(30_000, layout.place(0, 64), 64, 0)],
               1: [descriptor(30_000, layout.place(1, 64), 64, 2)],
               2: [descriptor(30_000, layout.place(2, 64), 64, 2)],
               3: [descriptor(30_000, layout.place(3, 64), 68, 3)]}
    bases = [CARRY_INDEX + 0x0200_0000 * c for c in range(model.CHANNELS)]
    number = case.add_pass(indexes, error_beats=[(0, bases[0]), (2, bases[2])], index_bases=bases,
                           repeat_to=counts)
    result = case.passes[number]["result"]
    assert result.malformed == [counts[c] for c in range(model.CHANNELS)], result.malformed
    assert result.errors == [counts[0], 0, counts[2], 0], result.errors
    assert result.pass_segments == 0 and result.drop == [0] * 4, result
    return case


def malformed(rng):
    case = Case("malformed")
    layout = Layout()
    bad = [
        lambda c, a: descriptor(0, a, 0, c),
        lambda c, a: descriptor(0, a, 56, c),
        lambda c, a: descriptor(0, a, 65544, c),
        lambda c, a: descriptor(0, a, 0x1FFF8, c),
        lambda c, a: descriptor(0, a, 100, c),
        lambda c, a: descriptor(0, a, 1028, c),
        lambda c, a: descriptor(0, a + 16, 256, c),
        lambda c, a: descriptor(0, a + 8, 256, c),
        lambda c, a: descriptor(0, a, 256, (c + 1) % 4),
        lambda c, a: descriptor(0, a, 256, (c + 2) % 4),
        lambda c, a: descriptor(0, a, 256, (c + 3) % 4),
    ]
    indexes = {c: [] for c in range(model.CHANNELS)}
    ts = 1000
    for k in range(48):
        channel = k % 4
        length = 64 if k < 4 else rng.randrange(64, 2049, 8)
        addr = layout.place(channel, length)
        ts += rng.randrange(1, 500)
        indexes[channel].append(descriptor(ts, addr, length, channel, ignored=rng.randrange(1 << 13)))
        if k % 2 == 1:
            kind = bad[(k // 2) % len(bad)]
            word = kind(channel, layout.place(channel, 256, 64))
            # Give the bad entry a timestamp that the window would accept
            word = word & ~MASK64 | ts
            indexes[channel].append(word)
    number = case.add_pass(indexes)
    result = case.passes[number]["result"]
    assert sum(result.malformed) == 24 and result.drop == [0] * 4, result.malformed
    indexes = {1: single_channel(rng, layout, 1, 12, uniform(64, 512))}
    indexes[1].insert(3, descriptor(9_000_000, layout.place(1, 64), 64, 2))
    indexes[1].insert(7, descriptor(9_000_001, layout.place(1, 64) + 8, 64, 1))
    indexes[0] = [descriptor(1, layout.place(0, 64), 64, 0)]
    number = case.add_pass(indexes, single=True, channel=1)
    assert case.passes[number]["result"].malformed == [0, 2, 0, 0]

    # Nothing but malformed descriptors: one empty tlast beat
    indexes = {c: [kind(c, layout.place(c, 256)) for kind in bad] for c in range(model.CHANNELS)}
    number = case.add_pass(indexes)
    assert case.passes[number]["result"].malformed == [len(bad)] * 4
    assert len(case.passes[number]["result"].beats) == 1
    return case


def errors(rng):
    case = Case("errors")
    layout = Layout()
    indexes = round_robin(rng, layout, 28, uniform(512, 2048), gap=adjacent_or_apart)

    # A 2 KB segment on its own page in channel 1, with the error in its second read
    layout.skip_to_page(1)
    long_addr = layout.place(1, 2048, 2048)
    layout.skip_to_page(1)
    long_ts = model.decode_descriptor(indexes[1][3].to_bytes(16, "little"))[0] + 1
    indexes[1].insert(4, descriptor(long_ts, long_addr, 2048, 1))

    # A segment whose length ends inside its last line, with the error past the end
    tail_addr = layout.place(2, 200, 2048)
    tail_ts = model.decode_descriptor(indexes[2][2].to_bytes(16, "little"))[0] + 1
    indexes[2].insert(3, descriptor(tail_ts, tail_addr, 200, 2))

    order = case.order(indexes)
    first = order[0]
    last = order[-1]
    error_beats = {
        (1, long_addr + 512 + 16),
        (first["channel"], first["addr"] + 32),
        (last["channel"], last["addr"] + 16 * ((last["len"] - 1) // 16)),
        (2, tail_addr + 208),
        (order[5]["channel"], order[5]["addr"]),
        (order[9]["channel"], order[9]["addr"] + 48),
        (order[9]["channel"], order[9]["addr"] + 64),
    }
    # A descriptor beat in error is also malformed
    error_beats.add((3, case.next_index_base(3) + 16 * 5))
    number = case.add_pass(indexes, error_beats=error_beats)
    result = case.passes[number]["result"]
    assert result.last_error and result.status_error and result.malformed[3] == 1, result
    assert sum(result.errors) == len(error_beats)
    case.add_pass(round_robin(rng, layout, 16, uniform(64, 1024)))

    # Errors on one beat in about thirty, so lines in error and lines
    # without stand side by side in every return buffer
    indexes = round_robin(rng, layout, 40, uniform(256, 4096), gap=adjacent_or_apart)
    error_beats = set()
    for channel, entries in indexes.items():
        for word in entries:
            _, addr, length, _ = model.decode_descriptor(word.to_bytes(16, "little"))
            for beat in range(2 * (-(-length // 32))):
                if rng.randrange(30) == 0:
                    error_beats.add((channel, addr + 16 * beat))
    number = case.add_pass(indexes, error_beats=error_beats)
    segments = case.passes[number]["result"].segments
    assert 0 < sum(s["error"] for s in segments) < len(segments)

    # 64 B segments, twice round every return buffer, with about half of
    # them in error, so the flag of each line decides its segment's
    indexes = round_robin(rng, layout, 1024, lambda rng: 64, gap=lambda rng: 32)
    error_beats = set()
    for channel, entries in indexes.items():
        for word in entries:
            _, addr, _, _ = model.decode_descriptor(word.to_bytes(16, "little"))
            for beat in range(4):
                if rng.randrange(6) == 0:
                    error_beats.add((channel, addr + 16 * beat))
    number = case.add_pass(indexes, error_beats=error_beats)
    segments = case.passes[number]["result"].segments
    assert 0.3 < sum(s["error"] for s in segments) / len(segments) < 0.7

    # 256 B segments, eight times round every return buffer, each with an
    # error on one of its eight lines. Over the eight rounds the error
    # takes every line of the ring once, a different line in neighbouring
    # segments, so the flag of each line is tested with clean lines around
    # it. The second pass moves the error by another stride.
    for stride in (3, 5):
        indexes = round_robin(rng, layout, 4 * 8 * 32, lambda rng: 256)
        error_beats = set()
        for channel, entries in indexes.items():
            for n, word in enumerate(entries):
                _, addr, _, _ = model.decode_descriptor(word.to_bytes(16, "little"))
                line = (n // 32 + stride * n) % 8
                error_beats.add((channel, addr + 32 * line))
        number = case.add_pass(indexes, error_beats=error_beats)
        assert all(s["error"] for s in case.passes[number]["result"].segments)
    return case


def conflicts(rng, count, first_row, length):
    """Segments that take turns between three rows of one bank and a row of
    another, so a queue of reads holds row hits behind a row miss. Each has
    a slot of twice its length in the page, so none is coalesced."""
    indexes = {c: [] for c in range(model.CHANNELS)}
    slots = 2048 // (2 * length)
    ts = 1000
    for k in range(count):
        channel = k % model.CHANNELS
        turn = k // model.CHANNELS
        row = first_row + turn % 3 if turn % 4 != 3 else first_row + 7
        bank = 3 if turn % 4 != 3 else 9
        column = 2 * length * ((turn // 4) % slots)
        addr = row << 15 | bank << 11 | column
        ts += rng.randrange(1, 400)
        indexes[channel].append(descriptor(ts, addr, length, channel))
    return indexes


# The eight segments that fill the scheduler's queue in each fill pass,
# as (bank, row) of the page that each one ends; it starts in that page and
# ends in the next, so its reads go to that bank and the one above. They
# were chosen with a model of the scheduler so that, for as many pairs of
# slots as it found, the pair's bits keep a row open or close it at a pick
# that shows in the order of issue. The stream is held
# until nine small segments of each channel wait to be taken, so the fill
# begins with the tenth. The other segments use banks 10 to 12, which the
# fills leave alone.
FILL_SEGMENTS = [
    [(3, 2), (5, 2), (3, 3), (3, 1), (6, 3), (2, 0), (5, 1), (4, 0)],
    [(6, 0), (5, 3), (6, 3), (6, 3), (6, 0), (6, 0), (6, 3), (5, 3)],
    [(6, 1), (6, 1), (5, 0), (3, 0), (6, 1), (5, 0), (4, 0), (3, 0)],
    [(4, 3), (4, 0), (4, 0), (5, 3), (3, 0), (4, 0), (4, 3), (5, 3)],
    [(5, 1), (2, 2), (2, 3), (2, 2), (6, 0), (6, 1), (6, 0), (2, 3)],
    [(4, 0), (3, 2), (4, 0), (2, 3), (2, 2), (2, 3), (4, 2), (2, 2)],
    [(2, 3), (6, 1), (5, 1), (2, 0), (3, 3), (4, 1), (2, 0), (6, 1)],
    [(4, 3), (2, 3), (5, 0), (3, 3), (6, 3), (2, 3), (5, 0), (5, 3)],
    [(3, 2), (4, 0), (6, 3), (5, 3), (6, 0), (5, 0), (4, 2), (6, 0)],
    [(5, 2), (6, 2), (2, 1), (5, 2), (4, 1), (6, 2), (3, 1), (3, 1)],
    [(2, 0), (4, 3), (3, 0), (5, 1), (3, 1), (3, 3), (4, 3), (4, 1)],
    [(5, 2), (3, 2), (5, 1), (6, 1), (5, 1), (5, 2), (2, 2), (4, 2)],
]
FILL_FIRST = 9

# Released segments that a slice holds for the formatter: the announcement
# register and the eight entries of the queue behind it
ANNOUNCED_UNTAKEN = 9


def queue_fill(rng, number, count=50, row=None, spread=False, tail=(), fill=None):
    """A 2 KB segment in each channel, first in the stream, then small
    segments that each end one or two lines into the next page, so that
    each gives two reads of one or two lines. Segments may share lines.
    The fill takes its pages from fill, else from FILL_SEGMENTS[number].
    The segments after the fill take their pages from tail, then, with
    spread, from the pages of the fill, so that new reads meet the waiting
    ones in their banks."""
    if row is None:
        row = 0x2400 + 0x10 * number
    if fill is None:
        fill = FILL_SEGMENTS[number]
    indexes = {}
    for channel in range(model.CHANNELS):
        entries = [descriptor(1000 + channel, (row + 8) << 15 | 8 << 11, 2048, channel)]
        for k in range(count - 1):
            if FILL_FIRST <= k < FILL_FIRST + 8:
                bank, offset = fill[k - FILL_FIRST]
            elif FILL_FIRST + 8 <= k < FILL_FIRST + 8 + len(tail):
                bank, offset = tail[k - FILL_FIRST - 8]
            elif spread and k >= FILL_FIRST + 8:
                bank, offset = rng.choice(fill)
            else:
                bank, offset = 10 + k % 2, 4 + k % 3
            before = rng.randrange(1, 3)
            after = rng.randrange(1, 3)
            page = (row + offset) << 15 | bank << 11
            entries.append(descriptor(2000 + 8 * k + channel, page + 2048 - 32 * before,
                                      32 * (before + after), channel))
        indexes[channel] = entries
    return indexes


# Index bases just below a carry into a high address bit, so that the
# second descriptor burst of each channel carries into bit 30, 28, 31 and 24.
# The row mix passes use them, with 90 descriptors each, so every index also
# ends in a short burst.
CARRY_BASES = [0x3FFF_FF00, 0x0FFF_FF00, 0x7FFF_FF00, 0x00FF_FF00]


# Fills for the paced drains. Every port takes one read at a time and the
# next only once the slices have planned all they can. A port stage holds
# three reads, so the scheduler picks in bursts of three, at every third
# issue. Reads are numbered from the first of the fill, which takes slot
# 0, and read n + 16 takes the lowest slot free once read n has returned.
# The pages were chosen with a small model of the scheduler.
#
# In AGE_PAIR_SEGMENTS, reads 30 and 32 are planned between bursts into
# slots 0 and 14, both with the open row of their bank (the rows of reads
# 17 and 16), and they are the only row hits at the next burst. Its pick
# must take read 30 alone.
AGE_PAIR_SEGMENTS = [
    (2, 3), (2, 4), (2, 1), (4, 5), (2, 6), (2, 7), (5, 0), (2, 8),
    (0, 1), (3, 0), (4, 9), (4, 1), (2, 10), (4, 11), (6, 12), (1, 1),
    (0, 1), (6, 13), (2, 14), (4, 15), (4, 16), (0, 17), (4, 18), (6, 19),
    (2, 20), (6, 21), (5, 1), (2, 22), (4, 1), (1, 0), (0, 1), (2, 1),
    (5, 1), (0, 23), (4, 24), (2, 0), (0, 0), (0, 25), (4, 26), (0, 27),
]

# In PICK_INSERT_SEGMENTS, the burst of the tenth issue picks reads 10
# and 11 (segment 5) in consecutive cycles, both row misses, in banks 3
# and 4. Read 23 is planned once read 7 returns, with the row that read 3
# (first fill) or read 6 (second fill) left open in the bank of read 10
# or read 11. When its insertion meets that pick, the pick closes the row,
# so read 23 must wait as a miss. The testbench lets the tenth issue
# through a set delay after read 7 returns, one delay a pass.
PICK_INSERT_SEGMENTS = [
    [(6, 2), (2, 0), (1, 3), (4, 4), (5, 5), (3, 1), (0, 6), (6, 7),
     (0, 8), (6, 9), (0, 10), (2, 0), (0, 11), (6, 12), (0, 13), (6, 14),
     (0, 15), (6, 16), (0, 17), (6, 18), (0, 19), (6, 20), (0, 21), (6, 22),
     (0, 23), (6, 24), (0, 25), (6, 26), (0, 27), (6, 28), (0, 29), (6, 30)],
    [(6, 2), (2, 0), (1, 3), (4, 4), (5, 5), (3, 1), (0, 6), (6, 7),
     (0, 8), (6, 9), (0, 10), (3, 4), (0, 11), (6, 12), (0, 13), (6, 14),
     (0, 15), (6, 16), (0, 17), (6, 18), (0, 19), (6, 20), (0, 21), (6, 22),
     (0, 23), (6, 24), (0, 25), (6, 26), (0, 27), (6, 28), (0, 29), (6, 30)],
]
PICK_INSERT_DELAYS = 6


def row_mix(rng, first_row, count=90):
    """Segments that start one or two lines before the end of a page and
    end one or two lines into the next, so that each gives two reads, in
    banks b and b + 1 of one row. The pages are drawn from two rows of
    three bank pairs. With a slow address port many reads wait in the
    scheduler, row hits beside misses, and leave it out of order. No
    segment starts where another ends, so none is coalesced."""
    indexes = {}
    for channel in range(model.CHANNELS):
        entries = []
        ts = 3000 + channel
        for _ in range(count):
            bank = rng.choice((2, 7, 12))
            row = first_row + rng.randrange(2)
            before = rng.randrange(1, 3)
            after = rng.randrange(1, 3)
            page = row << 15 | bank << 11
            ts += 4 * rng.randrange(1, 50)
            entries.append(descriptor(ts, page + 2048 - 32 * before, 32 * (before + after), channel))
        indexes[channel] = entries
    return indexes


def backpressure(rng):
    case = Case("backpressure")
    layout = Layout()
    case.add_pass(round_robin(rng, layout, 48, uniform(64, 4096), shuffle=True, gap=adjacent_or_apart))
    case.add_pass({1: single_channel(rng, layout, 1, 16, uniform(64, 1024), adjacent_or_apart)},
                  single=True, channel=1)
    case.add_pass(conflicts(rng, 64, 0x2000, 512))
    case.add_pass(conflicts(rng, 64, 0x2100, 512), strict_age=True)

    # Queue fill and drain, from the testbench's pass 4 on
    for number in range(len(FILL_SEGMENTS)):
        index = case.add_pass(queue_fill(rng, number))
        assert_quiet(case, index)

    # Row mix under a slow address port, after the fills
    for number in range(2):
        index = case.add_pass(row_mix(rng, 0x2800 + 4 * number), index_bases=CARRY_BASES)
        assert_quiet(case, index)

    # Fills that are let go with a slow address port and fast returns, so
    # that new reads join a full queue in the slots of those issued
    for number in range(4):
        index = case.add_pass(queue_fill(rng, number, 90, 0x2A00 + 0x10 * number, spread=True))
        assert_quiet(case, index)

    # The first two segments after the fill begin on the page of the last
    # read of the fill, which stays closed until that read is issued as
    # the oldest. Their first reads then wait beside it, and its issue
    # must turn both into row hits.
    bank, offset = FILL_SEGMENTS[0][-1]
    index = case.add_pass(queue_fill(rng, 0, 60, 0x2C00, tail=[(bank + 1, offset)] * 2))
    assert_quiet(case, index)

    # The testbench keeps channel 0's address port closed, so no segment is
    # taken and the other slices stop releasing with their announcement
    # queues full. Their segments lie back to back in one page, and the
    # ninth of each ends inside a read of up to sixteen lines, so a read is
    # still open when the releases stop.
    indexes = {0: single_channel(rng, layout, 0, 4, uniform(64, 256))}
    for channel in range(1, model.CHANNELS):
        layout.skip_to_page(channel)
        indexes[channel] = single_channel(rng, layout, channel, 16, uniform(64, 128))
        lengths = [model.decode_descriptor(word.to_bytes(16, "little"))[2] for word in indexes[channel]]
        assert sum(-(-length // 32) for length in lengths[:ANNOUNCED_UNTAKEN]) % 16 != 0
    index = case.add_pass(indexes)
    assert_quiet(case, index)

    # Paced drains, from the testbench's pass 24 on
    index = case.add_pass(queue_fill(rng, 0, row=0x2E00, fill=AGE_PAIR_SEGMENTS[:8],
                                     tail=AGE_PAIR_SEGMENTS[8:]))
    assert_quiet(case, index)
    for segments in PICK_INSERT_SEGMENTS:
        for _ in range(PICK_INSERT_DELAYS):
            index = case.add_pass(queue_fill(rng, 0, row=0x2F00, fill=segments[:8],
                                             tail=segments[8:]))
            assert_quiet(case, index)
    return case


def abort(rng):
    case = Case("abort")
    layout = Layout()
    case.add_pass(round_robin(rng, layout, 12, uniform(8192, 16384)))
    case.add_pass(round_robin(rng, layout, 24, uniform(256, 2048), shuffle=True))

    # Each segment of pass 2 starts a page of its own, so it is one read and
    # the stream can only wait for data between segments
    indexes = {c: [] for c in range(model.CHANNELS)}
    for k in range(32):
        channel = k % model.CHANNELS
        layout.skip_to_page(channel)
        length = rng.randrange(64, 481, 8)
        indexes[channel].append(descriptor(1000 + 1000 * k + rng.randrange(500),
                                           layout.place(channel, length, 2048), length, channel))
    case.add_pass(indexes)
    case.add_pass(round_robin(rng, layout, 16, uniform(64, 4096), gap=adjacent_or_apart))
    case.add_pass(round_robin(rng, layout, 12, uniform(64, 512)))

    # A 64 KB segment at the end of every index, so each slice plans it and
    # fills its return buffer while the earlier segments stream
    indexes = round_robin(rng, layout, 24, uniform(512, 2048))
    for channel, entries in indexes.items():
        addr = layout.place(channel, model.SEG_LEN_MAX)
        entries.append(descriptor((1 << 40) + channel, addr, model.SEG_LEN_MAX, channel))
    case.add_pass(indexes)

    # Two segments of each channel one after the other in the stream, the
    # first of 12 KB, so the second is taken while the planner still cuts
    # the first
    indexes = {}
    for channel in range(model.CHANNELS):
        first = layout.place(channel, 12288)
        second = layout.place(channel, 512, 64)
        indexes[channel] = [descriptor(20_000 + 100 * channel, first, 12288, channel),
                            descriptor(20_050 + 100 * channel, second, 512, channel)]
    case.add_pass(indexes)
    return case


def core_reset(rng):
    case = Case("core_reset")
    layout = Layout()
    case.add_pass(round_robin(rng, layout, 40, uniform(512, 4096), shuffle=True))
    case.add_pass(round_robin(rng, layout, 12, uniform(64, 1024)))
    return case


def cfg_reset(rng):
    case = Case("cfg_reset")
    layout = Layout()
    case.add_pass(round_robin(rng, layout, 40, uniform(512, 4096), shuffle=True), strict_age=True,
                  base_low_bits=0x5A)
    case.add_pass(round_robin(rng, layout, 12, uniform(64, 1024)))
    return case


def both_resets(rng):
    case = Case("both_resets")
    layout = Layout()
    case.add_pass(round_robin(rng, layout, 4, lambda rng: 64))
    case.add_pass(round_robin(rng, layout, 40, uniform(256, 4096), shuffle=True, gap=adjacent_or_apart))
    return case


def timestamps(rng):
    case = Case("timestamps")
    layout = Layout()

    # Ties within and across channels, deltas around 2^32, unsigned order near 2^64
    plan = [
        (0, 100), (0, 100), (1, 100), (2, 100), (0, 100), (3, 150), (1, 150),
        (2, (1 << 32) + 149), (3, (1 << 32) + 150), (0, (2 << 32) + 150), (1, (2 << 32) + 151),
        (2, (2 << 32) + 151), (3, 1 << 40), (0, (1 << 63) - 1), (1, 1 << 63),
        (2, MASK64 - 1), (3, MASK64), (0, MASK64), (1, MASK64),
    ]
    indexes = {c: [] for c in range(model.CHANNELS)}
    for channel, ts in plan:
        indexes[channel].append(descriptor(ts, layout.place(channel, 64), 64, channel))
    number = case.add_pass(indexes)
    lanes = case.passes[number]["result"].lanes
    assert sum(1 for lane in lanes if lane & FULL_TS and lane & 0x1FFFF == 64) == 5

    # Heads that differ only in their high halves, one pair of channels at a
    # time. The lower channel holds bit 60 and the higher one bit 59, so the
    # higher channel goes first. Bits 61 to 63 number the pairs, so every
    # other channel waits with a later head.
    indexes = {c: [] for c in range(model.CHANNELS)}
    pairs = [(i, j) for i in range(model.CHANNELS) for j in range(i + 1, model.CHANNELS)]
    for number, (low, high) in enumerate(pairs):
        base = (number + 1) << 61
        for channel, ts in ((low, base | 1 << 60), (high, base | 1 << 59)):
            indexes[channel].append(descriptor(ts, layout.place(channel, 64), 64, channel))
    number = case.add_pass(indexes)
    order = [s["channel"] for s in case.passes[number]["result"].segments]
    assert order == [high if k % 2 == 0 else low for low, high in pairs for k in range(2)], order

    # Empty pass
    case.add_pass({})

    # A pass whose lanes fill the last beat exactly: 10 + 9 + 9 + 10 + 10 = 48 lanes
    indexes = {c: [] for c in range(model.CHANNELS)}
    for k, length in enumerate([64, 64, 64, 72, 72]):
        channel = k % 4
        indexes[channel].append(descriptor(500 + k, layout.place(channel, length), length, channel))
    number = case.add_pass(indexes)
    beats = case.passes[number]["result"].beats
    assert len(beats) > 1 and beats[-1][1] == 0 and beats[-2][1] == model.KEEP_ALL

    # Empty single-channel pass while the other indexes hold entries
    others = round_robin(rng, layout, 8, uniform(64, 256))
    others[3] = []
    case.add_pass(others, single=True, channel=3)

    # Two channels empty in a merged pass, leaving one, two and three lanes over
    for leftover in (1, 2, 3):
        length = 64 + 8 * ((leftover - 1) % 4)
        indexes = {0: single_channel(rng, layout, 0, 3, lambda rng: 64),
                   3: single_channel(rng, layout, 3, 1, lambda rng: length)}
        number = case.add_pass(indexes)
        assert len(case.passes[number]["result"].lanes) % 4 == leftover
    return case


class PickFaults:
    """Orders of read issues that break the scheduler's pick rule, which the
    testbench feeds to its order checks to see each of them fire. A
    scenario expects either a reported fault or a pick left unjudged."""

    MAGIC = 0x5049434B
    FAULT = 0
    UNJUDGED = 1

    def __init__(self):
        self.name = "pick_faults"
        self.scenarios = []

    def add(self, kind, issues, full_queue=False):
        self.scenarios.append((kind, full_queue, issues))

    def text(self):
        words = [self.MAGIC << 96 | VERSION << 64 | len(self.scenarios) << 32]
        for kind, full_queue, issues in self.scenarios:
            words.append(kind | int(full_queue) << 8 | len(issues) << 16)
            words += [page | read_id << 32 for read_id, page in issues]
        lines = [f"// Generated by tests/cases/make_cases.py; case {self.name}, do not edit"]
        lines += [f"{word:032x}" for word in words]
        return "\n".join(lines) + "\n"

    def summary(self):
        return f"{len(self.scenarios)} scenarios"


def page_of(bank, row):
    return row << 15 | bank << 11


def pick_faults(rng):
    faults = PickFaults()

    # ID 3 passes ID 2 on the same open row
    faults.add(PickFaults.FAULT, [(0, page_of(1, 1)), (3, page_of(1, 1)), (2, page_of(1, 1)),
                                  (1, page_of(2, 2))])

    # With all sixteen IDs queued, the oldest read, a row miss, goes while
    # ID 5 waits with its row open
    issues = [(0, page_of(15, 1))]
    issues += [(k, page_of(15, 1) if k == 5 else page_of(k, 0x100 + k)) for k in range(1, 16)]
    faults.add(PickFaults.FAULT, issues, full_queue=True)

    # ID 2 passes ID 1, which is never issued
    faults.add(PickFaults.UNJUDGED, [(0, page_of(1, 1)), (2, page_of(1, 1))])
    return faults


CASE_BUILDERS = [workload, large, single, drops, malformed, errors, backpressure, abort,
                 core_reset, cfg_reset, both_resets, timestamps, pick_faults]


def main():
    """With --check, writes nothing and fails when a case file differs from
    what the model gives now."""
    check = "--check" in sys.argv[1:]
    names = [name for name in sys.argv[1:] if name != "--check"]
    stale = []
    for builder in CASE_BUILDERS:
        if names and builder.__name__ not in names:
            continue
        case = builder(random.Random(builder.__name__))
        path = CASES / f"{case.name}.hex"
        text = case.text()
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
            continue
        path.write_text(text)
        print(f"{case.name}: {case.summary()}")
    if stale:
        print("out of date: " + ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
