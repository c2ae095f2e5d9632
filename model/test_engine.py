#!/usr/bin/env python3
# =============================================================================
# test_engine.py : self-test of the engine reference model
# =============================================================================

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from field import P, to_mont, from_mont, point_add, negate, random_point, on_curve
from engine import Engine, beats, point_beats

SEED = 12


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

class Stream:
    """Sends plain points to an engine and keeps their plain sums."""

    def __init__(self, engine):
        self.engine = engine
        self.expected = {}

    def send(self, bucket, point):
        self.expected[bucket] = point_add(self.expected.get(bucket), point)
        self.engine.point(bucket, to_mont(point[0]), to_mont(point[1]))


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_equal(actual, expected, what):
    check(actual == expected, "%s: got %r, expected %r" % (what, actual, expected))


def record_sums(records):
    sums = {}
    for kind, bucket, x, y in records:
        check(x < P and y < P, "record coordinate not reduced")
        point = (from_mont(x), from_mont(y))
        check(on_curve(point), "record of bucket %d is off the curve" % bucket)
        sums[bucket] = point_add(sums.get(bucket), point)
    return {bucket: total for bucket, total in sums.items() if total is not None}


def check_sums(stream):
    """Every record of a bucket adds up to the plain sum of its points."""
    expected = {bucket: total for bucket, total in stream.expected.items() if total is not None}
    check_equal(record_sums(stream.engine.records), expected, "bucket sums")
    flushed = [record[1] for record in stream.engine.records if record[0] == 0]
    check_equal(flushed, sorted(set(flushed)), "flush order")


def kinds(engine):
    return [(kind, bucket) for kind, bucket, _, _ in engine.records]


def column(engine, key):
    return [batch[key] for batch in engine.batches]


# -----------------------------------------------------------------------------
# Sums against plain affine addition
# -----------------------------------------------------------------------------

def test_random_streams(rng):
    for limit in (1, 8, 64):
        stream = Stream(Engine(limit))
        for _ in range(160):
            bucket = rng.randrange(12)
            total = stream.expected.get(bucket)
            choice = rng.random()
            if total and choice < 0.05:
                point = total
            elif total and choice < 0.10:
                point = negate(total)
            else:
                point = random_point(rng)
            stream.send(bucket, point)
            if rng.random() < 0.03:
                stream.engine.drain()
        stream.engine.flush()
        check_sums(stream)
        for batch in stream.engine.batches:
            check(1 <= batch["pairs"] <= limit, "batch over its limit")
            check(batch["entries"] <= 64, "batch over 64 entries")
        check_equal(stream.engine.counters["batches"], len(stream.engine.batches), "batches")
        check(stream.engine.counters["exceptions"] > 0, "no exception at limit %d" % limit)


def test_limit_changes(rng):
    stream = Stream(Engine())
    for index in range(200):
        if index % 25 == 0:
            stream.engine.set_limit(rng.choice((1, 2, 8, 33, 64)))
        stream.send(rng.randrange(20), random_point(rng))
    stream.engine.flush()
    check_sums(stream)


def test_two_windows(rng):
    stream = Stream(Engine(8))
    for _ in range(40):
        stream.send(rng.randrange(6), random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    first = len(stream.engine.records)
    check_equal(stream.engine.buckets, {}, "buckets after a flush")

    stream.expected = {}
    for _ in range(40):
        stream.send(rng.randrange(6), random_point(rng))
    stream.engine.flush()
    check_equal(record_sums(stream.engine.records[first:]),
                {bucket: total for bucket, total in stream.expected.items() if total},
                "second window")


# -----------------------------------------------------------------------------
# Batch forming and counters
# -----------------------------------------------------------------------------

def test_repeated_deferral(rng):
    stream = Stream(Engine())
    for _ in range(64):
        stream.send(5, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(stream.engine.counters["deferrals"], 62 * 63 // 2, "deferrals")
    check_equal(stream.engine.counters["batches"], 63, "batches")
    check_equal(set(column(stream.engine, "pairs")), {1}, "pairs per batch")
    check_equal(column(stream.engine, "closed_by"), ["flush"] * 63, "closing causes")


def test_full_bank(rng):
    stream = Stream(Engine())
    for _ in range(65):
        stream.send(9, random_point(rng))
    stream.engine.drain()
    first = stream.engine.batches[0]
    check_equal((first["entries"], first["pairs"], first["deferred"]), (64, 1, 63), "first batch")
    check_equal((first["closed_by"], first["closing_point"]), ("full", 64), "first close")
    check_equal(stream.engine.counters["deferrals"], 63 + 62, "deferrals")
    stream.engine.flush()
    check_sums(stream)


def test_limit_one(rng):
    stream = Stream(Engine(1))
    for _ in range(2):
        for bucket in range(4):
            stream.send(bucket, random_point(rng))
    check_equal(stream.engine.counters["batches"], 3, "batches before the flush")
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "closing_point"), [4, 5, 6, 7], "closing points")
    check_equal(column(stream.engine, "closed_by"), ["limit"] * 4, "closing causes")
    check_equal(stream.engine.counters["deferrals"], 0, "deferrals")


def test_limit_eight(rng):
    stream = Stream(Engine(8))
    for _ in range(2):
        for bucket in range(16):
            stream.send(bucket, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "closing_point"), [23, 31], "closing points")
    check_equal(column(stream.engine, "pairs"), [8, 8], "pairs")


def test_limit_latched(rng):
    stream = Stream(Engine())
    for bucket in range(6):
        stream.send(bucket, random_point(rng))
    stream.send(0, random_point(rng))
    check(stream.engine.set_limit(2), "LIMIT 2 refused")
    for bucket in range(1, 6):
        stream.send(bucket, random_point(rng))
    for bucket in range(4):
        stream.send(bucket, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "limit"), [64, 2, 2], "latched limits")
    check_equal(column(stream.engine, "pairs"), [6, 2, 2], "pairs")
    check_equal(column(stream.engine, "closed_by"), ["flush", "limit", "limit"], "closing causes")


def test_limit_range(rng):
    engine = Engine()
    check(not engine.set_limit(0) and not engine.set_limit(65), "out-of-range LIMIT accepted")
    check_equal(engine.limit, 64, "LIMIT")


def test_counters_by_hand(rng):
    stream = Stream(Engine(2))
    stream.send(0, random_point(rng))
    stream.send(1, random_point(rng))
    stream.send(0, random_point(rng))
    stream.send(0, random_point(rng))
    stream.send(1, random_point(rng))
    check_equal(stream.engine.batches, [], "batches before the flush")
    stream.engine.flush()
    check_sums(stream)
    check_equal(stream.engine.counters,
                {"batches": 2, "deferrals": 1, "exceptions": 0, "drops": 0}, "counters")
    check_equal(column(stream.engine, "closing_point"), [4, None], "closing points")


def test_reset(rng):
    stream = Stream(Engine(3))
    for _ in range(30):
        stream.send(rng.randrange(4), random_point(rng))
    stream.engine.reset()
    check_equal(stream.engine.limit, 64, "LIMIT after reset")
    check_equal(stream.engine.counters,
                {"batches": 0, "deferrals": 0, "exceptions": 0, "drops": 0}, "counters")
    check_equal((stream.engine.records, stream.engine.buckets), ([], {}), "state after reset")
    stream.expected = {}
    stream.send(2, random_point(rng))
    stream.send(2, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "closing_point"), [None], "closing points")


# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------

def test_exception_first_and_last(rng):
    stream = Stream(Engine(5))
    stored = [random_point(rng) for _ in range(5)]
    for bucket, point in enumerate(stored):
        stream.send(bucket, point)
    stream.send(0, stored[0])
    stream.send(1, random_point(rng))
    stream.send(2, negate(stored[2]))
    stream.send(3, random_point(rng))
    stream.send(4, negate(stored[4]))
    stream.engine.flush()
    check_sums(stream)
    check_equal(kinds(stream.engine)[:6], [(1, 0), (2, 0), (1, 2), (2, 2), (1, 4), (2, 4)],
                "exception records")
    check_equal(stream.engine.records[0][2:], tuple(map(to_mont, stored[0])), "exception sum")
    check_equal(stream.engine.counters["exceptions"], 3, "exceptions")
    check_equal(sorted(stream.engine.buckets), [], "buckets after the flush")


def test_exception_only_entry(rng):
    for twin in (lambda point: point, negate):
        stream = Stream(Engine(1))
        point = random_point(rng)
        stream.send(7, point)
        stream.send(7, twin(point))
        stream.engine.drain()
        check_equal(kinds(stream.engine), [(1, 7), (2, 7)], "exception records")
        check_equal(stream.engine.buckets, {}, "bucket after the exception")
        stream.engine.flush()
        check_sums(stream)
        check_equal(stream.engine.counters["batches"], 1, "batches")


def test_exception_with_deferred_point(rng):
    stream = Stream(Engine(2))
    first, other = random_point(rng), random_point(rng)
    stream.send(0, first)
    stream.send(1, other)
    stream.send(0, first)
    stream.send(0, random_point(rng))
    stream.send(1, random_point(rng))
    stream.send(0, random_point(rng))
    stream.send(3, random_point(rng))
    stream.send(3, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(kinds(stream.engine), [(1, 0), (2, 0), (0, 0), (0, 1), (0, 3)], "records")
    check_equal(column(stream.engine, "stores"), [0, 1, 0], "stores")
    check_equal(column(stream.engine, "exceptions"), [1, 0, 0], "exceptions")
    check_equal(stream.engine.counters["deferrals"], 2, "deferrals")


def test_arrival_after_exception(rng):
    for drained in (False, True):
        stream = Stream(Engine(2))
        point = random_point(rng)
        for bucket in (4, 5, 6):
            stream.send(bucket, point if bucket == 4 else random_point(rng))
        stream.send(4, negate(point))
        stream.send(5, random_point(rng))
        if drained:
            stream.engine.drain()
        stream.send(4, random_point(rng))
        stream.send(6, random_point(rng))
        stream.engine.flush()
        check_sums(stream)
        check_equal(column(stream.engine, "stores"), [0, 0] if drained else [0, 1],
                    "stores (drained %s)" % drained)
        check_equal(column(stream.engine, "closed_by"), ["limit", "flush" if drained else "limit"],
                    "closing causes (drained %s)" % drained)


def test_exception_mid_chain(rng):
    stream = Stream(Engine())
    stored = [random_point(rng) for _ in range(9)]
    for bucket, point in enumerate(stored):
        stream.send(bucket, point)
    for bucket in range(9):
        twin = bucket in (3, 4, 7)
        stream.send(bucket, negate(stored[bucket]) if twin else random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(stream.engine.counters["exceptions"], 3, "exceptions")


# -----------------------------------------------------------------------------
# Dropped points and port beats
# -----------------------------------------------------------------------------

def test_drops(rng):
    stream = Stream(Engine(4))
    good = [random_point(rng) for _ in range(3)]
    stream.send(1, good[0])
    stream.engine.point(1, P, to_mont(good[1][1]))
    stream.engine.point(1, to_mont(good[1][0]), P)
    stream.engine.point(2, (1 << 384) - 1, 0)
    stream.send(1, good[1])
    stream.send(1, good[2])
    stream.engine.flush()
    check_sums(stream)
    check_equal(stream.engine.counters,
                {"batches": 2, "deferrals": 1, "exceptions": 0, "drops": 3}, "counters")
    check_equal(column(stream.engine, "entries"), [2, 1], "entries")


def test_drop_held(rng):
    stream = Stream(Engine(1))
    point = random_point(rng)
    stream.send(4, point)
    stream.send(5, random_point(rng))
    stream.send(4, negate(point))
    check_equal(stream.engine.batches, [], "batches before the drop")
    stream.engine.point(6, P, P)
    check_equal(kinds(stream.engine), [(1, 4), (2, 4)], "records after the drop")
    stream.engine.set_limit(64)
    stream.send(4, random_point(rng))
    stream.send(5, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "stores"), [0, 0], "stores")
    check_equal(column(stream.engine, "pairs"), [1, 1], "pairs")


# -----------------------------------------------------------------------------
# Records at infinity
# -----------------------------------------------------------------------------

def test_infinity_discarded(rng):
    plain = Stream(Engine(8))
    flagged = Stream(Engine(8))
    for _ in range(300):
        bucket = rng.randrange(16)
        point = random_point(rng)
        plain.send(bucket, point)
        flagged.send(bucket, point)
        if rng.random() < 0.3:
            x = rng.choice([to_mont(point[0]), rng.randrange(P, 1 << 384)])
            y = rng.choice([to_mont(point[1]), rng.randrange(1 << 384)])
            flagged.engine.point(rng.choice([bucket, rng.randrange(128)]), x, y, infinity=True)
    for stream in (plain, flagged):
        stream.engine.flush()
        check_sums(stream)
    check_equal(flagged.engine.records, plain.engine.records, "records")
    check_equal(flagged.engine.counters, plain.engine.counters, "counters")
    check_equal(column(flagged.engine, "entries"), column(plain.engine, "entries"), "entries")


def test_infinity_not_dropped(rng):
    engine = Engine()
    for x, y in ((P, 0), (0, P), (P, P), ((1 << 384) - 1, (1 << 384) - 1)):
        engine.point(7, x, y, infinity=True)
    engine.point(7, P, 0)
    engine.flush()
    check_equal(engine.records, [], "records")
    check_equal(engine.counters, {"batches": 0, "deferrals": 0, "exceptions": 0, "drops": 1}, "counters")


def test_infinity_negated_sum(rng):
    stream = Stream(Engine())
    point = random_point(rng)
    stream.send(4, point)
    stream.engine.point(4, to_mont(point[0]), to_mont(negate(point)[1]), infinity=True)
    stream.engine.point(4, to_mont(point[0]), to_mont(point[1]), infinity=True)
    stream.engine.flush()
    check_sums(stream)
    check_equal(kinds(stream.engine), [(0, 4)], "records")
    check_equal(stream.engine.counters["exceptions"], 0, "exceptions")


def test_infinity_held(rng):
    stream = Stream(Engine(1))
    point = random_point(rng)
    stream.send(4, point)
    stream.send(5, random_point(rng))
    stream.send(4, negate(point))
    check_equal(stream.engine.batches, [], "batches before the record at infinity")
    stream.engine.point(6, 0, 0, infinity=True)
    check_equal(kinds(stream.engine), [(1, 4), (2, 4)], "records after the record at infinity")
    check_equal(len(stream.engine.open.entries), 0, "open entries")
    stream.send(5, random_point(rng))
    stream.engine.flush()
    check_sums(stream)
    check_equal(column(stream.engine, "pairs"), [1, 1], "pairs")


def test_infinity_limit_race(rng):
    points = [random_point(rng) for _ in range(5)]
    streams = []
    for early in (True, False):
        stream = Stream(Engine(2))
        for bucket, point in zip((0, 0, 1, 1), points):
            stream.send(bucket, point)
        check(stream.engine.computing is not None, "no batch computing")
        x, y = to_mont(points[4][0]), to_mont(points[4][1])
        if early:
            stream.engine.set_limit(1)
        stream.engine.point(0, x, y, infinity=True)
        if not early:
            stream.engine.set_limit(1)
        check_equal(len(stream.engine.open.entries), 0, "open entries")
        streams.append(stream)
    check_equal([len(stream.engine.batches) for stream in streams], [1, 0], "batches completed at the record")
    for stream in streams:
        stream.engine.flush()
        check_sums(stream)
    check_equal(streams[0].engine.records, streams[1].engine.records, "records")
    check_equal(streams[0].engine.counters, streams[1].engine.counters, "counters")


def test_beats(rng):
    point = random_point(rng)
    x, y = to_mont(point[0]), to_mont(point[1])
    words = beats((2, 127, x, y))
    check_equal(len(words), 12, "bucket beats")
    joined_x = sum(word << (64 * i) for i, word in enumerate(words[:6]))
    joined_y = sum(word << (64 * i) for i, word in enumerate(words[6:]))
    check_equal((joined_x >> 377, joined_x & ((1 << 377) - 1)), (127, x), "x beats")
    check_equal((joined_y >> 377, joined_y & ((1 << 377) - 1)), (2, y), "y beats")

    words = point_beats(3, P, y)
    check_equal(len(words), 13, "point beats")
    check_equal(words[0], 3, "beat 0")
    check_equal(sum(word << (64 * i) for i, word in enumerate(words[1:7])), P, "x words")
    check(all(0 <= word < 1 << 64 for word in words), "beat wider than 64 bits")
    check_equal(point_beats(3, P, y, infinity=True)[0], 0x83, "beat 0 at infinity")


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for name, function in tests:
        try:
            function(random.Random("%s-%d" % (name, SEED)))
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
