"""Reference model of the readout engine: index and memory contents in, stream and counters out."""

import bisect
import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "readout_pkg.sv"


def package_constant(name, path=PACKAGE):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ValueError(f"{name} is not defined in {path}")
    return int(match.group(1))


SORT_DEPTH = package_constant("SORT_DEPTH")

CHANNELS = 4
BEAT_BYTES = 16
LINE_BYTES = 32
LANE_BYTES = 8
LANES = 4
SEG_LEN_MIN = 64
SEG_LEN_MAX = 65536
DELTA_LIMIT = 1 << 32
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
KEEP_ALL = (1 << (LANES * LANE_BYTES)) - 1


class Memory:
    def __init__(self, fill, channel):
        self.fill = fill
        self.channel = channel
        self.beats = {}

    def beat(self, beat_addr):
        stored = self.beats.get(beat_addr)
        if stored is not None:
            return bytes(stored)
        data = bytes(self.fill(self.channel, beat_addr))
        if len(data) != BEAT_BYTES:
            raise ValueError(f"fill gave {len(data)} bytes for beat {beat_addr:#x}")
        return data

    def read(self, addr, nbytes):
        start = addr & ~(BEAT_BYTES - 1)
        data = b"".join(self.beat(a & MASK32) for a in range(start, addr + nbytes, BEAT_BYTES))
        return data[addr - start:addr - start + nbytes]

    def write(self, addr, data):
        for offset, value in enumerate(data):
            byte_addr = (addr + offset) & MASK32
            beat_addr = byte_addr & ~(BEAT_BYTES - 1)
            if beat_addr not in self.beats:
                self.beats[beat_addr] = bytearray(self.beat(beat_addr))
            self.beats[beat_addr][byte_addr - beat_addr] = value


@dataclass
class Segment:
    channel: int
    ts: int
    addr: int
    length: int
    error: bool = False


@dataclass
class PassResult:
    lanes: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    drop: list = field(default_factory=lambda: [0] * CHANNELS)
    malformed: list = field(default_factory=lambda: [0] * CHANNELS)
    errors: list = field(default_factory=lambda: [0] * CHANNELS)
    pass_segments: int = 0
    pass_bytes: int = 0
    status_error: bool = False
    last_error: bool = False


def encode_descriptor(ts, addr, length, channel):
    word = (ts & MASK64) | (addr & MASK32) << 64 | (length & 0x1FFFF) << 96 | (channel & 3) << 120
    return word.to_bytes(16, "little")


def decode_descriptor(raw):
    word = int.from_bytes(raw, "little")
    return word & MASK64, (word >> 64) & MASK32, (word >> 96) & 0x1FFFF, (word >> 120) & 3


def header_lane(length, channel, prev_error=False, full_ts=False, first=False, delta=0):
    return (length | channel << 17 | int(prev_error) << 19 | int(full_ts) << 20
            | int(first) << 21 | (delta & MASK32) << 32)


def well_formed(addr, length, owner, channel):
    return (SEG_LEN_MIN <= length <= SEG_LEN_MAX and length % LANE_BYTES == 0
            and addr % LINE_BYTES == 0 and owner == channel)


def fetch(channel, memory, base, count, error_beats, result):
    segments = []
    start = base & MASK32 & ~0xFF
    for index in range(count):
        beat_addr = (start + index * BEAT_BYTES) & MASK32
        if (channel, beat_addr) in error_beats:
            result.errors[channel] += 1
            result.malformed[channel] += 1
            result.status_error = True
            continue
        ts, addr, length, owner = decode_descriptor(memory.read(beat_addr, BEAT_BYTES))
        if well_formed(addr, length, owner, channel):
            segments.append(Segment(channel, ts, addr, length))
        else:
            result.malformed[channel] += 1
    return segments


def sort_window(segments, depth, result):
    window = []
    keys = []
    released = []
    for segment in segments:
        if len(window) == depth:
            keys.pop(0)
            released.append(window.pop(0))
        if released and segment.ts < released[-1].ts:
            result.drop[segment.channel] += 1
            continue
        position = bisect.bisect_right(keys, segment.ts)
        keys.insert(position, segment.ts)
        window.insert(position, segment)
    return released + window


def merge(streams):
    heads = dict.fromkeys(streams, 0)
    order = []
    while True:
        ready = [c for c in streams if heads[c] < len(streams[c])]
        if not ready:
            return order
        channel = min(ready, key=lambda c: (streams[c][heads[c]].ts, c))
        order.append(streams[channel][heads[channel]])
        heads[channel] += 1


def read_segment(memory, segment, error_beats, result):
    # Every whole 32-byte line is read, so an error in the tail beyond len still marks the segment
    lines = -(-segment.length // LINE_BYTES)
    for beat in range(2 * lines):
        if (segment.channel, (segment.addr + beat * BEAT_BYTES) & MASK32) in error_beats:
            result.errors[segment.channel] += 1
            segment.error = True
    if segment.error:
        result.status_error = True
    data = memory.read(segment.addr, segment.length)
    return [int.from_bytes(data[i:i + LANE_BYTES], "little") for i in range(0, len(data), LANE_BYTES)]


def pack_beats(lanes):
    beats = []
    full = len(lanes) // LANES * LANES
    for start in range(0, full, LANES):
        tdata = sum(lane << (64 * k) for k, lane in enumerate(lanes[start:start + LANES]))
        beats.append((tdata, KEEP_ALL, False))
    rest = lanes[full:]
    tdata = sum(lane << (64 * k) for k, lane in enumerate(rest))
    beats.append((tdata, (1 << (len(rest) * LANE_BYTES)) - 1, True))
    return beats


def run_pass(memories, index_base, index_count, single=False, channel=0,
             sort_depth=SORT_DEPTH, error_beats=frozenset()):
    result = PassResult()

    # Fetch and sort per slice
    streams = {}
    for c in ([channel] if single else range(CHANNELS)):
        fetched = fetch(c, memories[c], index_base[c], index_count[c], error_beats, result)
        streams[c] = sort_window(fetched, sort_depth, result)

    # Merge, header and lanes
    previous = None
    for segment in merge(streams):
        data = read_segment(memories[segment.channel], segment, error_beats, result)
        if previous is None:
            result.lanes.append(header_lane(segment.length, segment.channel, False, True, True))
            result.lanes.append(segment.ts)
        else:
            delta = segment.ts - previous.ts
            full_ts = delta >= DELTA_LIMIT
            result.lanes.append(header_lane(segment.length, segment.channel, previous.error,
                                            full_ts, False, 0 if full_ts else delta))
            if full_ts:
                result.lanes.append(segment.ts)
        result.lanes.extend(data)
        result.segments.append(dict(channel=segment.channel, ts=segment.ts, addr=segment.addr,
                                    len=segment.length, error=segment.error))
        result.pass_segments = (result.pass_segments + 1) & MASK32
        result.pass_bytes = (result.pass_bytes + segment.length) & MASK48
        previous = segment

    result.last_error = previous is not None and previous.error
    result.beats = pack_beats(result.lanes)
    return result
