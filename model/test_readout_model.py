"""Hand-worked cases for the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from readout_model import Memory, SORT_DEPTH, encode_descriptor, header_lane, run_pass

INDEX_BASE = 0x100
FIRST = 1 << 21
FULL_TS = 1 << 20
PREV_ERROR = 1 << 19


def lane_fill(channel, beat_addr):
    # Each lane holds its own address, with the channel in the top nibble
    tag = channel << 60
    return ((tag | beat_addr).to_bytes(8, "little")
            + (tag | (beat_addr + 8)).to_bytes(8, "little"))


def data_lanes(channel, addr, length):
    return [channel << 60 | (addr + 8 * k) for k in range(length // 8)]


def setup(indexes):
    """indexes: {channel: [(ts, addr, len) or (ts, addr, len, channel field)]}"""
    memories = [Memory(lane_fill, c) for c in range(4)]
    counts = [0] * 4
    for channel, entries in indexes.items():
        for k, entry in enumerate(entries):
            ts, addr, length, owner = entry if len(entry) == 4 else (*entry, channel)
            memories[channel].write(INDEX_BASE + 16 * k, encode_descriptor(ts, addr, length, owner))
        counts[channel] = len(entries)
    return memories, [INDEX_BASE] * 4, counts


def passed(indexes, **options):
    memories, bases, counts = setup(indexes)
    return run_pass(memories, bases, counts, **options)


def test_descriptor_layout():
    raw = encode_descriptor(0x1122334455667788, 0x2000, 64, 3)
    assert raw == bytes.fromhex("8877665544332211" "00200000" "4000" "00" "03")
    raw = encode_descriptor(0, 0, 0x10000, 0)
    assert raw[12:15] == bytes.fromhex("000001")


def test_tie_across_channels():
    result = passed({0: [(100, 0x4000, 64)], 1: [(100, 0x4000, 64)], 2: [(99, 0x6000, 72)]})
    assert [s["channel"] for s in result.segments] == [2, 0, 1]
    assert result.lanes == (
        [0x340048, 99] + data_lanes(2, 0x6000, 72)
        + [0x1_00000040] + data_lanes(0, 0x4000, 64)
        + [0x20040] + data_lanes(1, 0x4000, 64))
    assert len(result.beats) == 8
    assert result.beats[-1] == (1 << 60 | 0x4038, 0xFF, True)
    assert result.pass_segments == 3
    assert result.pass_bytes == 200


def test_equal_timestamps_in_one_channel():
    result = passed({0: [(7, 0x8000, 64), (7, 0x9000, 64), (3, 0xA000, 64)]})
    assert [s["addr"] for s in result.segments] == [0xA000, 0x8000, 0x9000]
    assert result.lanes[10] == 0x4_00000040
    assert result.lanes[19] == 0x40
    assert result.drop == [0, 0, 0, 0]


def test_drop_at_depth_two():
    # 30 pushes 10 out, 5 then pushes 20 out and is older than it, 25 still fits
    entries = [(ts, 0x1000 * (k + 1), 64) for k, ts in enumerate([10, 20, 30, 5, 25])]
    result = passed({1: entries}, sort_depth=2)
    assert [s["ts"] for s in result.segments] == [10, 20, 25, 30]
    assert result.drop == [0, 1, 0, 0]
    assert result.malformed == [0, 0, 0, 0]


def test_drop_at_package_depth():
    # The entry after a full window is older than the first one released
    entries = [(100 + k, 0x1000 * (k + 1), 64) for k in range(SORT_DEPTH)]
    late = passed({0: entries + [(99, 0x40000, 64)]})
    assert late.drop == [1, 0, 0, 0]
    assert late.pass_segments == SORT_DEPTH
    early = passed({0: entries[:-1] + [(99, 0x40000, 64)]})
    assert early.drop == [0, 0, 0, 0]
    assert early.segments[0]["ts"] == 99


def test_malformed_kinds():
    memories, bases, counts = setup({3: [
        (1, 0x1000, 64),
        (2, 0x2000, 56),
        (3, 0x3000, 65544),
        (4, 0x4000, 100),
        (5, 0x5010, 64),
        (6, 0x6000, 64, 2),
        (7, 0x7000, 64),
        (8, 0x10000, 65536),
        (9, 0x8000, 72),
    ]})
    error_beats = frozenset({(3, INDEX_BASE + 16 * 6)})
    result = run_pass(memories, bases, counts, error_beats=error_beats)
    assert [s["ts"] for s in result.segments] == [1, 8, 9]
    assert result.malformed == [0, 0, 0, 6]
    assert result.errors == [0, 0, 0, 1]
    assert result.status_error
    assert not result.last_error
    assert not any(s["error"] for s in result.segments)
    assert result.pass_bytes == 64 + 65536 + 72


def test_delta_overflow():
    ts = [5, 5 + 0xFFFFFFFF, 5 + 0xFFFFFFFF + (1 << 32)]
    result = passed({0: [(t, 0x1000 * (k + 1), 64) for k, t in enumerate(ts)]})
    assert result.lanes[0] == 0x300040
    assert result.lanes[1] == 5
    assert result.lanes[10] == 0xFFFFFFFF_00000040
    assert result.lanes[19] == 0x100040
    assert result.lanes[20] == 0x2_00000004
    assert result.lanes[21] == 0x3000
    assert len(result.lanes) == 29


def test_error_on_second_read():
    # 1024 B from a page start is read as two 512 B bursts; the error is in the second
    memories, bases, counts = setup({0: [(1, 0x10000, 1024), (2, 0x20000, 64)],
                                     1: [(3, 0x30000, 64)]})
    error_beats = frozenset({(0, 0x10210)})
    result = run_pass(memories, bases, counts, error_beats=error_beats)
    assert [s["error"] for s in result.segments] == [True, False, False]
    assert result.lanes[130] == 0x1_00080040
    assert result.lanes[139] == 0x1_00020040
    assert result.errors == [1, 0, 0, 0]
    assert result.status_error
    assert not result.last_error

    # The erroneous segment is last of its pass
    memories, bases, counts = setup({0: [(1, 0x20000, 64), (2, 0x10000, 1024)]})
    result = run_pass(memories, bases, counts, error_beats=error_beats)
    assert result.lanes[10] == 0x1_00000400
    assert result.last_error
    assert result.status_error


def test_error_in_line_tail():
    # 72 B reads three lines, and the sixth beat lies beyond the segment's bytes
    memories, bases, counts = setup({2: [(1, 0x5000, 72), (2, 0x6000, 64)]})
    result = run_pass(memories, bases, counts, error_beats=frozenset({(2, 0x5050)}))
    assert result.segments[0]["error"]
    assert result.lanes[11] & PREV_ERROR
    assert result.errors == [0, 0, 1, 0]


def test_empty_pass():
    result = passed({})
    assert result.lanes == []
    assert result.beats == [(0, 0, True)]
    assert result.pass_segments == 0
    assert result.pass_bytes == 0
    assert not result.status_error and not result.last_error


def test_bytes_end_on_beat_boundary():
    # Header, timestamp and ten data lanes make exactly three beats
    result = passed({0: [(0x77, 0x4000, 80)]})
    assert len(result.lanes) == 12
    assert result.beats[0] == (0x300050 | 0x77 << 64 | 0x4000 << 128 | 0x4008 << 192,
                               (1 << 32) - 1, False)
    assert [b[1:] for b in result.beats] == [((1 << 32) - 1, False)] * 3 + [(0, True)]
    assert result.beats[-1][0] == 0

    # One lane more leaves a single kept lane on the last beat
    result = passed({0: [(0x77, 0x4000, 88)]})
    assert result.beats[-1] == (0x4050, 0xFF, True)


def test_single_channel_pass():
    indexes = {0: [(1, 0x1000, 64), (2, 0x1010, 64)], 2: [(5, 0x2000, 64), (4, 0x3000, 64, 1)]}
    result = passed(indexes, single=True, channel=2)
    assert [(s["channel"], s["ts"]) for s in result.segments] == [(2, 5)]
    assert result.malformed == [0, 0, 1, 0]
    assert result.lanes[0] == 0x340040


if __name__ == "__main__":
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as problem:
            failed += 1
            print(f"FAIL {name}: {problem!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
