#!/usr/bin/env python3
# =============================================================================
# make_cases.py : scripts and expected records of the top-level testbench
# =============================================================================

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import field
from engine import Engine, beats, BUCKETS, KIND_SUM, INFINITY_FLAG

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/make_cases.py"

# -----------------------------------------------------------------------------
# Script operations, numbered as in tb/bucket_engine_tb_defs.svh
# -----------------------------------------------------------------------------

OP_END            = 0
OP_POINT          = 1
OP_REST           = 2
OP_LIMIT          = 3
OP_FLUSH          = 4
OP_WAIT_FLUSH     = 5
OP_WAIT_BATCHES   = 6
OP_COUNTERS       = 7
OP_RING           = 8
OP_READY          = 9
OP_SOURCE         = 10
OP_IDLE           = 11
OP_POLL           = 12
OP_RESET          = 13
OP_RESET_JOIN     = 14
OP_RESET_POINT    = 15
OP_RESET_CROSSING = 16
OP_RING_PAIR      = 17
OP_LIMIT_RACE     = 18
OP_RACE_SUMMARY   = 19
OP_HELD           = 20
OP_FLUSH_REPEAT   = 21
OP_RESET_PHASE    = 22
OP_RING_STRETCH   = 23

# Point flag: beat 0 sent with bits 63:8 set
POINT_RESERVED_ONES = 0x8000

# Reset kinds
RESET_COMPUTE       = 1
RESET_RING          = 2
RESET_BOTH          = 3
RESET_COMPUTE_FIRST = 4
RESET_RING_FIRST    = 5
RESET_BACKGROUND    = 0x80
RESET_LONG          = 0x40
NO_RESUME           = 0xFFFFFFFF

# Output ready modes
READY_HIGH   = 0
READY_RANDOM = 1
READY_LOW    = 2
READY_ROTATE = 3

# Ring registers
LIMIT         = 0x00
FLUSH         = 0x01
STATUS        = 0x02
DIGITS        = 0x03
BATCHES_LO    = 0x08
BATCHES_HI    = 0x09
DEFERRALS_LO  = 0x0A
DEFERRALS_HI  = 0x0B
EXCEPTIONS_LO = 0x0C
EXCEPTIONS_HI = 0x0D
DROPS_LO      = 0x0E
DROPS_HI      = 0x0F

# Ring outcomes and access flags
DONE            = 0
REFUSED_BUSY    = 2
REFUSED_INVALID = 3
RETRY_BUSY      = 0x10
CHECK_DATA      = 0x20
WAIT_CROSSING   = 0x40

# FLUSH flag: the next operation starts while the command still crosses
FLUSH_NO_WAIT = 0x01

# LIMIT race flags, in bits 31:24 of the third operand
RACE_HOLD     = 0x01
RACE_INFINITY = 0x02

# COUNTERS flags: the y field holds a second legal set of counters, and
# DROPS is read first, at the snapshot age after the last point's last beat
COUNTERS_EITHER = 0x01
COUNTERS_TIMED  = 0x02

# Ring command pairs in successive ring cycles
PAIR_LIMIT_FLUSH = 1
PAIR_FLUSH_LIMIT = 2
PAIR_LIMIT_LIMIT = 3
PAIR_FLUSH_FLUSH = 4

# Commands crossed under a reset
COMMAND_LIMIT = 1
COMMAND_FLUSH = 2

P = field.P
MASK_384 = (1 << 384) - 1


def record_word(record):
    word = 0
    for i, beat in enumerate(beats(record)):
        word |= beat << (64 * i)
    return word


# -----------------------------------------------------------------------------
# Script with its model
# -----------------------------------------------------------------------------

class Script:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.ops = []
        self.records = []
        self.model_records = 0
        self.early = None
        self.bank_reads = []
        self.last_dropped = False

    def _sync(self):
        self.records.extend(self.engine.records[self.model_records:])
        self.model_records = len(self.engine.records)

    def _op(self, code, p1=0, p2=0, p3=0, x=0, y=0):
        self.ops.append((code, p1, p2, p3, x, y))

    def new_point(self):
        x, y = field.random_point(self.rng)
        return (field.to_mont(x), field.to_mont(y))

    def sum_of(self, bucket):
        """Stored sum of a bucket in Montgomery form, after a drain."""
        return self.engine.buckets[bucket]

    # Points
    def point(self, bucket, point, split=0, early=False, reserved_ones=False, infinity=False):
        if self.early is not None:
            raise ValueError("%s: flush and check the counters after a LIMIT race first" % self.name)
        engine = self.engine
        x, y = point
        if not early and not infinity and self._emptied_by_computing(bucket):
            raise ValueError("%s: point for bucket %d may arrive before or after the exception "
                             "that empties it" % (self.name, bucket))
        index = engine.point_count
        open_batch = engine.open
        completed = engine.counters["batches"]
        computing = engine.computing is not None
        drops = engine.counters["drops"]
        engine.point(bucket, x, y, infinity)
        self.last_dropped = engine.counters["drops"] != drops
        ordinal = 0
        if open_batch.closing_point == index:
            ordinal = completed + (1 if computing else 0) + 1
        self._sync()
        flags = POINT_RESERVED_ONES if reserved_ones else 0
        self._op(OP_POINT, bucket | (INFINITY_FLAG if infinity else 0), split | flags, ordinal, x, y)

    def infinity(self, bucket, point, split=0, reserved_ones=False):
        self.point(bucket, point, split, reserved_ones=reserved_ones, infinity=True)

    def _emptied_by_computing(self, bucket):
        """True when the computing batch will empty the bucket by an exception."""
        computing = self.engine.computing
        if computing is None or bucket not in computing.pair_buckets:
            return False
        trial = copy.deepcopy(self.engine)
        trial.drain()
        return bucket in self.engine.buckets and bucket not in trial.buckets

    def rest(self):
        self._op(OP_REST)

    # Ring commands
    def limit(self, value):
        if self.engine.set_limit(value):
            self._op(OP_LIMIT, 0, value)
        else:
            self.ring(LIMIT, value, write=True, status=REFUSED_INVALID, data=0)

    def ring(self, address, value=0, write=False, status=DONE, data=None, mask=0xFFFF, flags=0):
        if data is not None:
            flags |= CHECK_DATA
        else:
            data, mask = 0, 0
        self._op(OP_RING, (0x80 if write else 0) | address, value, flags | status,
                 (mask << 16) | data)

    def flush(self, wait=True):
        before = len(self.records)
        if self.early is not None:
            start = len(self.early.records)
            self.early.flush()
            stream = self.early.records[start:]
        self.engine.flush()
        self._sync()
        if self.early is not None:
            if stream != self.records[before:]:
                raise ValueError("%s: the two arrivals of a LIMIT write give different records" % self.name)
            if self._packed(self.early) == self._packed(self.engine) and self.early.limit == self.engine.limit:
                self.early = None
        stream = [r for r in self.records[before:] if r[0] == KIND_SUM]
        self._op(OP_FLUSH, 0 if wait else FLUSH_NO_WAIT, 0, len(self.records) if stream else 0)

    def wait_flush(self):
        self._op(OP_WAIT_FLUSH, 0, 0, len(self.records))

    def wait_batches(self):
        self.engine.drain()
        self._sync()
        self._op(OP_WAIT_BATCHES, 0, 0, self.engine.counters["batches"])

    @staticmethod
    def _packed(engine):
        counters = engine.counters
        return (counters["batches"] | counters["deferrals"] << 32
                | counters["exceptions"] << 64 | counters["drops"] << 96)

    def counters(self, timed=False):
        if timed:
            if not (self.ops and self.ops[-1][0] == OP_POINT and self.last_dropped and self.early is None):
                raise ValueError("%s: a timed DROPS read must follow a dropped record" % self.name)
            self._op(OP_COUNTERS, COUNTERS_TIMED, self.engine.limit, 0, self._packed(self.engine))
        elif self.early is None:
            self._op(OP_COUNTERS, 0, self.engine.limit, 0, self._packed(self.engine))
        else:
            self._op(OP_COUNTERS, COUNTERS_EITHER, self.engine.limit, 0,
                     self._packed(self.engine), self._packed(self.early))

    def settle(self):
        """Waits for every closed batch and checks the counters."""
        self.wait_batches()
        self.counters()

    # Port behaviour
    def ready(self, mode, param=0):
        self._op(OP_READY, mode, param)

    def source_gaps(self, per_256):
        self._op(OP_SOURCE, 0, per_256)

    def idle(self, cycles, ring=False):
        self._op(OP_IDLE, 1 if ring else 0, 0, cycles)

    def poll(self, on):
        self._op(OP_POLL, 1 if on else 0)

    # Resets
    def _pending_exceptions(self):
        trial = copy.deepcopy(self.engine)
        start = len(trial.records)
        trial.flush()
        return any(kind != KIND_SUM for kind, _, _, _ in trial.records[start:])

    def _compute_reset(self):
        if self._pending_exceptions():
            raise ValueError("%s: compute reset with exception records pending" % self.name)
        self.bank_reads.extend(batch["bank_reads"] for batch in self.engine.batches)
        self.engine.reset()
        self.model_records = 0
        self.early = None

    def reset(self, kind, delay=0, background=False, long=False):
        if background and kind != RESET_RING:
            raise ValueError("only ring resets run in the background")
        resume = NO_RESUME
        if kind != RESET_RING:
            self._compute_reset()
            resume = len(self.records)
        flags = (RESET_BACKGROUND if background else 0) | (RESET_LONG if long else 0)
        self._op(OP_RESET, kind | flags, delay, resume)

    def reset_join(self):
        self._op(OP_RESET_JOIN)

    def reset_point(self, kind, cycle, bucket, point, infinity=False):
        self._compute_reset()
        resume = len(self.records)
        x, y = point
        self.engine.point(bucket, x, y, infinity)
        self._sync()
        self._op(OP_RESET_POINT, bucket | (INFINITY_FLAG if infinity else 0), (kind << 12) | cycle, resume, x, y)

    def reset_crossing(self, kind, command, cycle, value=0):
        end = 0
        if kind == RESET_COMPUTE:
            if command == COMMAND_FLUSH:
                # The flush may stream before the reset cuts it off.
                trial = copy.deepcopy(self.engine)
                start = len(trial.records)
                trial.flush()
                self.records.extend(trial.records[start:])
            self._compute_reset()
            end = len(self.records)
        elif command == COMMAND_FLUSH:
            self.engine.flush()
            self._sync()
            end = len(self.records)
        restore = self.engine.limit
        self._op(OP_RESET_CROSSING, kind, (command << 12) | cycle, end, (restore << 16) | value)

    # Ring command pairs
    def ring_pair(self, kind, value=0):
        end = 0
        if kind in (PAIR_LIMIT_FLUSH, PAIR_FLUSH_LIMIT, PAIR_FLUSH_FLUSH):
            if kind == PAIR_LIMIT_FLUSH:
                self.engine.set_limit(value)
            if self._deferred_pending() and kind == PAIR_FLUSH_LIMIT:
                raise ValueError("%s: LIMIT would cross during a deferral copy" % self.name)
            before = len(self.records)
            self.engine.flush()
            self._sync()
            if kind == PAIR_FLUSH_LIMIT:
                self.engine.set_limit(value)
            if any(r[0] == KIND_SUM for r in self.records[before:]):
                end = len(self.records)
        else:
            self.engine.set_limit(value)
        self._op(OP_RING_PAIR, kind, value, end)

    # Timed cases
    def limit_race(self, bucket, point, value, delay, lead=4, hold=False, infinity=False):
        """LIMIT write racing the last beat of a point; either order is legal."""
        if not 0 <= lead < 256:
            raise ValueError("%s: LIMIT race lead %d does not fit in its field" % (self.name, lead))
        x, y = point
        early = copy.deepcopy(self.engine)
        early.set_limit(value)
        early.point(bucket, x, y, infinity)
        ordinal = self.engine.counters["batches"] + 1
        self.engine.point(bucket, x, y, infinity)
        self.engine.set_limit(value)
        self._sync()
        if early.records != self.engine.records:
            raise ValueError("%s: the two arrivals of a LIMIT write give different records" % self.name)
        if self._packed(early) != self._packed(self.engine) or early.buckets != self.engine.buckets:
            self.early = early
        flags = (RACE_HOLD if hold else 0) | (RACE_INFINITY if infinity else 0)
        self._op(OP_LIMIT_RACE, bucket, value | delay << 8, ordinal | lead << 16 | flags << 24, x, y)

    def race_summary(self):
        self._op(OP_RACE_SUMMARY)

    def held(self, ordinal):
        """The last point's last beat waited until batch ordinal completed."""
        self._op(OP_HELD, 0, 0, ordinal)

    def flush_repeat(self, ready_after):
        self.engine.flush()
        self._sync()
        self._op(OP_FLUSH_REPEAT, 0, ready_after, len(self.records))
        self.engine.flush()

    def reset_phase(self, kind, percent):
        resume = NO_RESUME
        if kind != RESET_RING:
            self._compute_reset()
            resume = len(self.records)
        self._op(OP_RESET_PHASE, kind, percent, resume)

    def ring_stretch(self, picoseconds):
        """Stretches the next low phase of ring_clk."""
        self._op(OP_RING_STRETCH, 0, 0, picoseconds)

    def _deferred_pending(self):
        batches = [self.engine.open] + ([self.engine.computing] if self.engine.computing else [])
        return any(deferred for batch in batches for _, _, _, deferred in batch.entries)

    # Output
    def end(self):
        self._op(OP_END, 0, 0, len(self.records))
        os.makedirs(CASES_DIR, exist_ok=True)
        script_path = os.path.join(CASES_DIR, "bench_%s.hex" % self.name)
        with open(script_path, "w") as out:
            out.write("// generated by %s: op p1 p2 p3 x y\n" % GENERATOR)
            for code, p1, p2, p3, x, y in self.ops:
                header = code << 56 | p1 << 48 | p2 << 32 | p3
                out.write("%016x%096x%096x\n" % (header, x & MASK_384, y & MASK_384))
        record_path = os.path.join(CASES_DIR, "bench_%s_records.hex" % self.name)
        with open(record_path, "w") as out:
            out.write("// generated by %s: bucket records, beat 0 in the low word\n" % GENERATOR)
            for record in self.records:
                out.write("%0192x\n" % record_word(record))

        # Every batch closed by the end of the script completes before the
        # testbench stops, so the open batches are drained here as well.
        final = copy.deepcopy(self.engine)
        final.drain()
        reads = self.bank_reads + [batch["bank_reads"] for batch in final.batches]
        reads_path = os.path.join(CASES_DIR, "bench_%s_reads.hex" % self.name)
        with open(reads_path, "w") as out:
            out.write("// generated by %s: batch count, then compute bank reads of each batch\n" % GENERATOR)
            out.write("%08x\n" % len(reads))
            for count in reads:
                out.write("%08x\n" % count)
        return len(self.ops), len(self.records)


# -----------------------------------------------------------------------------
# Helpers for scripts
# -----------------------------------------------------------------------------

def store_buckets(script, buckets):
    for bucket in buckets:
        script.point(bucket, script.new_point())


def full_batch(script, buckets):
    order = list(buckets)
    script.rng.shuffle(order)
    for bucket in order:
        script.point(bucket, script.new_point())


def random_points(script, count, buckets=BUCKETS):
    for _ in range(count):
        script.point(script.rng.randrange(buckets), script.new_point())


def negate(point):
    return (point[0], field.sub(0, point[1]))


def any_words(script):
    """Coordinates of a record at infinity: a point, field elements or any words."""
    rng = script.rng
    choice = rng.randrange(3)
    if choice == 0:
        return script.new_point()
    if choice == 1:
        return (rng.randrange(P), rng.randrange(P))
    return (rng.getrandbits(384), rng.getrandbits(384))


def random_infinity(script, count, buckets=BUCKETS):
    for _ in range(count):
        script.infinity(script.rng.randrange(buckets), any_words(script),
                        reserved_ones=script.rng.random() < 0.25)


def mixed_records(script, count, buckets=BUCKETS, share=0.3):
    for _ in range(count):
        if script.rng.random() < share:
            random_infinity(script, 1, buckets)
        else:
            script.point(script.rng.randrange(buckets), script.new_point())


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A timed LIMIT write is queued a lead of ring cycles after a ring edge, and
# the point that it races starts a delay of clk cycles after the same edge.
# With a lead of 4 the write meets the last beat of a point started 49 to 50
# cycles after the edge and its first beat at about 62. A new limit applies
# only at a record boundary, so the sweep runs from 44 to 70 in steps of two
# to reach both sides of the record. The copy
# of 32 deferred entries keeps pt_ready low for about 260 cycles after the
# closing beat, and leads of 10 and 20 land the write about 110 and 210
# cycles into it. These figures were measured at the ports and move if the
# crossing or the copy changes, which the race summary then reports.
RACE_DELAYS = list(range(44, 72, 2))

# A flush with nothing stored takes about 140 cycles, so a ring cycle
# stretched by 400 ns keeps its FLUSH request up well past its end.
FLUSH_STRETCH_PS = 400000
COPY_RACES = [(0, 10), (0, 20)]

# A record at infinity right behind the closing point waits out the copy of
# 32 deferred entries, which takes its first entry about 66 cycles in and
# ends at about 257. Leads of 10 and 18 land the write about 124 and 204
# cycles in, after the copied batch's limit is fixed, so both arrivals give
# the same batches. A write before that entry sets the copied batch's limit,
# which the race model does not cover.
INFINITY_COPY_LEADS = [10, 18]

def run_workload():
    script = Script("workload", 101)
    script.poll(True)
    store_buckets(script, range(64))
    for _ in range(4):
        full_batch(script, range(64))
    random_points(script, 448)
    script.flush()
    script.wait_flush()
    script.poll(False)
    script.counters()
    return script


def run_batches():
    script = Script("batches", 202)

    # Isolated full batch
    store_buckets(script, range(64))
    full_batch(script, range(64))
    script.settle()

    # Natural collisions over few buckets
    random_points(script, 160, buckets=12)
    script.flush()
    script.wait_flush()
    script.counters()

    # A full bank of one bucket, then repeated deferral under a flush
    for _ in range(66):
        script.point(9, script.new_point())
    script.wait_batches()
    for _ in range(6):
        script.point(10, script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # CE-4: the closing point is deferred into the last entry of the bank
    script.ready(READY_RANDOM, 128)
    store_buckets(script, range(63))
    store_buckets(script, range(63))
    script.point(0, script.new_point())
    script.flush()
    script.wait_flush()
    script.ready(READY_HIGH)
    script.counters()
    return script


def run_exceptions():
    script = Script("exceptions", 303)

    # First, middle and last entries: P + P, P + (-P), P + (-P)
    store_buckets(script, range(64))
    script.wait_batches()
    sums = {bucket: script.sum_of(bucket) for bucket in range(64)}
    script.point(0, sums[0])
    for bucket in range(1, 63):
        if bucket == 31:
            script.point(31, negate(sums[31]))
        else:
            script.point(bucket, script.new_point())
    script.point(63, negate(sums[63]))
    script.settle()

    # First entry P + (-P), last entry P + P, with a smaller limit
    script.limit(61)
    script.point(1, negate(script.sum_of(1)))
    for bucket in range(2, 62):
        if bucket != 31:
            script.point(bucket, script.new_point())
    script.point(62, script.sum_of(62))
    script.settle()

    # Only entry, closed by the limit and then by a flush
    script.limit(1)
    script.point(5, script.sum_of(5))
    script.point(6, negate(script.sum_of(6)))
    script.settle()
    script.limit(64)
    script.point(7, script.sum_of(7))
    script.flush()
    script.wait_flush()
    script.counters()

    # Bucket 5 holds S, (S, -S) fills a bank with a deferred D behind it,
    # and Q arrives once that batch has completed.
    store_buckets(script, range(64, 127))
    store_buckets(script, [5])
    script.wait_batches()
    s5 = script.sum_of(5)
    script.point(5, negate(s5))
    script.point(5, script.new_point())
    for bucket in range(64, 126):
        script.point(bucket, script.new_point())
    script.wait_batches()
    script.point(5, script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # The same with D already a pair entry of the open batch. The exception
    # shares its batch with an ordinary pair, so that the batch runs a full
    # inversion and D arrives long before it completes.
    store_buckets(script, [5, 8])
    script.limit(2)
    script.wait_batches()
    script.point(5, negate(script.sum_of(5)))
    script.point(8, script.new_point())
    script.limit(64)
    script.point(5, script.new_point(), early=True)
    script.wait_batches()
    script.point(5, script.new_point())
    script.point(8, script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # A bucket emptied by an exception: a new point before and after completion
    store_buckets(script, [20, 22])
    script.limit(2)
    script.point(20, negate(script.sum_of(20)))
    script.point(22, script.new_point())
    script.limit(64)
    script.point(20, script.new_point(), early=True)
    script.flush()
    script.wait_flush()
    script.counters()
    store_buckets(script, [21])
    script.limit(1)
    script.point(21, script.sum_of(21))
    script.wait_batches()
    script.limit(64)
    script.point(21, script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # Exception records under back-pressure while stores fill the bucket memory
    store_buckets(script, range(32))
    script.wait_batches()
    sums = {bucket: script.sum_of(bucket) for bucket in range(32)}
    script.ready(READY_RANDOM, 128)
    script.limit(32)
    for bucket in range(32):
        script.point(bucket, negate(sums[bucket]) if bucket % 2 else script.new_point())
    store_buckets(script, range(64, 128))
    script.wait_batches()
    script.limit(64)
    script.flush()
    script.wait_flush()
    script.ready(READY_HIGH)
    script.counters()
    return script


def run_flush():
    script = Script("flush", 404)

    # Mid-record flush, with points of the next window waiting
    random_points(script, 40, buckets=24)
    script.point(3, script.new_point(), split=6)
    script.flush()
    script.rest()
    random_points(script, 30, buckets=24)
    script.wait_flush()
    script.counters()

    # Deferred points pending at the flush
    for _ in range(8):
        script.point(2, script.new_point())
    random_points(script, 20, buckets=6)
    script.flush()
    store_buckets(script, [40, 41])
    script.wait_flush()
    script.counters()

    # Output held off during the stream, then a second FLUSH refused as busy
    random_points(script, 50)
    script.ready(READY_LOW)
    script.flush()
    script.idle(3000)
    script.ring(STATUS, data=0x0002, mask=0x0003)
    script.ring(FLUSH, 1, write=True, status=REFUSED_BUSY, data=0)
    script.idle(200)
    script.ready(READY_RANDOM, 96)
    random_points(script, 10)
    script.wait_flush()
    script.ready(READY_HIGH)

    # A flush with nothing stored, and a flush of one stored bucket
    script.flush()
    script.wait_flush()
    script.flush()
    script.wait_flush()
    script.point(100, script.new_point())
    script.flush()
    script.wait_flush()

    # Points right behind a flush with nothing to send
    script.flush(wait=False)
    script.point(101, script.new_point())
    script.point(101, script.new_point())
    script.flush()
    script.wait_flush()

    # The same with the acknowledge held up by a long ring cycle, so that
    # the flush has ended and the points are entered while the FLUSH request
    # is still up. A second delivery of it would flush the first point alone.
    script.flush(wait=False)
    script.ring_stretch(FLUSH_STRETCH_PS)
    script.point(102, script.new_point())
    script.point(102, script.new_point())
    script.flush()
    script.wait_flush()

    # Two commands in successive ring cycles
    random_points(script, 30, buckets=16)
    script.ring_pair(PAIR_LIMIT_FLUSH, 8)
    random_points(script, 30, buckets=16)
    script.wait_flush()
    script.flush()
    script.wait_flush()
    store_buckets(script, range(10))
    script.ring_pair(PAIR_FLUSH_LIMIT, 64)
    random_points(script, 20, buckets=16)
    script.ring_pair(PAIR_FLUSH_FLUSH)
    script.wait_flush()
    script.counters()

    # CE-1: a FLUSH after the last entry, and during a record stored directly
    for mode in (READY_HIGH, READY_RANDOM):
        script.ready(mode, 128)
        store_buckets(script, [0, 0])
        script.flush()
        script.wait_flush()
        script.counters()
        store_buckets(script, [0, 0])
        script.point(1, script.new_point(), split=6)
        script.flush()
        script.rest()
        script.wait_flush()
        script.counters()

    # CE-5: FLUSH repeated while the first one streams under a held bk_ready
    store_buckets(script, [0, 1])
    script.ready(READY_LOW)
    script.flush_repeat(200)
    script.wait_flush()
    script.counters()

    # The next window's first point, at once behind the answer to a FLUSH,
    # for a bucket that holds a sum, with the source kept busy
    random_points(script, 24, buckets=8)
    script.flush(wait=False)
    script.point(3, script.new_point())
    random_points(script, 11, buckets=8)
    script.wait_flush()
    script.flush()
    script.wait_flush()
    script.counters()
    return script


def run_ring():
    script = Script("ring", 505)

    # Reset values
    for address, value in ((LIMIT, 64), (STATUS, 0), (BATCHES_LO, 0), (BATCHES_HI, 0),
                           (DEFERRALS_LO, 0), (DEFERRALS_HI, 0), (EXCEPTIONS_LO, 0),
                           (EXCEPTIONS_HI, 0), (DROPS_LO, 0), (DROPS_HI, 0)):
        script.ring(address, data=value)

    # Refused accesses
    for address in (0x04, 0x05, 0x06, 0x07, 0x10, 0x1F, 0x20, 0x3F):
        script.ring(address, status=REFUSED_INVALID, data=0)
        script.ring(address, 0x1234, write=True, status=REFUSED_INVALID, data=0)
    for address in (STATUS, DIGITS, BATCHES_LO, BATCHES_HI, DEFERRALS_LO, DEFERRALS_HI,
                    EXCEPTIONS_LO, EXCEPTIONS_HI, DROPS_LO, DROPS_HI):
        script.ring(address, 0x0005, write=True, status=REFUSED_INVALID, data=0)
    for value in (0, 65, 100, 127):
        script.limit(value)
    script.ring(LIMIT, data=64)

    # Every legal limit value written and read back
    for value in (1, 2, 33, 63, 64, 17):
        script.ring(LIMIT, value, write=True, data=value, flags=RETRY_BUSY | WAIT_CROSSING)
        script.engine.set_limit(value)
        script.idle(7, ring=True)
        script.ring(LIMIT, data=value)

    # Counters with traffic behind them
    random_points(script, 60, buckets=20)
    script.point(3, (P, 1))
    script.settle()
    counters = script.engine.counters
    script.ring(DEFERRALS_LO, data=counters["deferrals"] & 0xFFFF)
    script.ring(DEFERRALS_HI, data=counters["deferrals"] >> 16)
    script.ring(BATCHES_HI, data=counters["batches"] >> 16)
    script.ring(DROPS_LO, data=counters["drops"])
    script.ring(STATUS, data=0)

    # Back-to-back commands
    script.ring_pair(PAIR_LIMIT_LIMIT, 40)
    script.idle(7, ring=True)
    script.ring(LIMIT, data=40)
    script.ring_pair(PAIR_LIMIT_FLUSH, 64)
    script.wait_flush()
    script.counters()
    return script


def run_backpressure():
    script = Script("backpressure", 606)

    # One dropped cycle at each beat position of 128 records
    store_buckets(script, range(128))
    script.ready(READY_ROTATE)
    script.flush()
    script.wait_flush()

    # Random back-pressure on a stream and on exception records
    random_points(script, 200)
    script.ready(READY_RANDOM, 160)
    script.flush()
    script.wait_flush()
    store_buckets(script, range(48))
    script.wait_batches()
    sums = {bucket: script.sum_of(bucket) for bucket in range(48)}
    script.ready(READY_RANDOM, 200)
    script.limit(48)
    for bucket in range(48):
        script.point(bucket, sums[bucket] if bucket % 3 == 0 else script.new_point())
    store_buckets(script, range(64, 128))
    script.limit(64)
    script.wait_batches()
    script.ready(READY_LOW)
    script.flush()
    script.idle(400)
    script.ready(READY_ROTATE)
    script.idle(400)
    script.ready(READY_RANDOM, 40)
    script.wait_flush()
    script.ready(READY_HIGH)

    # Gaps in the source with back-pressure
    script.source_gaps(64)
    script.ready(READY_RANDOM, 100)
    random_points(script, 120, buckets=40)
    script.flush()
    script.wait_flush()
    script.source_gaps(0)
    script.ready(READY_HIGH)
    script.counters()
    return script


def run_limits():
    script = Script("limits", 707)

    # Small limits
    script.limit(1)
    random_points(script, 24, buckets=8)
    script.settle()
    script.limit(3)
    random_points(script, 40, buckets=10)
    script.flush()
    script.wait_flush()
    script.counters()

    # LIMIT written mid-batch applies from the next batch
    store_buckets(script, range(40))
    script.limit(64)
    for bucket in range(10):
        script.point(bucket, script.new_point())
    script.limit(4)
    for bucket in range(10, 40):
        script.point(bucket, script.new_point())
    random_points(script, 30, buckets=40)
    script.settle()
    script.limit(64)
    script.flush()
    script.wait_flush()

    # Lowering LIMIT with deferred entries pending
    store_buckets(script, range(32))
    for bucket in range(32):
        script.point(bucket, script.new_point())
    script.limit(8)
    for bucket in range(32):
        script.point(bucket, script.new_point())
    random_points(script, 20, buckets=32)
    script.settle()
    script.flush()
    script.wait_flush()
    script.counters()

    # Raising it again between windows
    script.limit(33)
    random_points(script, 120, buckets=64)
    script.flush()
    script.wait_flush()
    script.counters()

    # CE-2: LIMIT lowered before a deferred entry is copied
    script.poll(True)
    for mode in (READY_HIGH, READY_RANDOM):
        script.ready(mode, 128)
        script.limit(2)
        store_buckets(script, [0, 0, 0, 1])
        script.limit(1)
        script.point(1, script.new_point())
        first = script.engine.counters["batches"] + 1
        script.point(1, script.new_point())
        script.held(first)
        script.flush()
        script.wait_flush()
        script.counters()

    # CE-3: LIMIT 1 arriving around the last beat of a batch's first point,
    # while the other batch computes
    for index, delay in enumerate(RACE_DELAYS):
        script.ready(READY_RANDOM if index % 2 else READY_HIGH, 128)
        script.limit(2)
        store_buckets(script, [0, 0, 1, 1])
        script.limit_race(0, script.new_point(), 1, delay, hold=True)
        script.flush()
        script.wait_flush()
    script.race_summary()
    script.poll(False)
    script.ready(READY_HIGH)
    script.counters()

    # LIMIT 8 arriving while 32 deferred entries are copied
    for delay, lead in COPY_RACES:
        script.limit(64)
        store_buckets(script, range(32))
        store_buckets(script, range(32))
        store_buckets(script, range(31))
        script.limit_race(31, script.new_point(), 8, delay, lead)
        script.flush()
        script.wait_flush()
        script.counters()
        script.reset(RESET_COMPUTE)
    return script


def run_drops():
    script = Script("drops", 808)
    top = (1 << 384) - 1
    bad = [(P, 1), (1, P), (top, 0), (0, top), (P + 1, P + 1), (1 << 377, 5), (5, 1 << 383)]

    # Dropped records alone, between stores, and in a pair position
    for index, (x, y) in enumerate(bad):
        script.point(index, (x, y))
    store_buckets(script, range(8))
    for index, (x, y) in enumerate(bad):
        script.point(index, (x, y))
    script.settle()

    # Boundary coordinates that are accepted, and reserved bits that are ignored
    script.point(20, (P - 1, P - 1))
    script.point(21, (0, 0))
    script.point(22, (P - 1, 0))
    for bucket in (23, 24, 23, 127):
        script.point(bucket, script.new_point(), reserved_ones=True)
    script.flush()
    script.wait_flush()

    # A dropped record in the place of the point that would close a batch
    script.limit(4)
    store_buckets(script, range(4))
    for bucket in range(3):
        script.point(bucket, script.new_point())
    script.point(3, (P, P))
    script.point(3, script.new_point())
    for bucket in range(3):
        script.point(bucket, script.new_point())
        script.point(bucket, (top, 1))
    script.point(3, script.new_point())
    script.settle()
    script.limit(64)

    # Mixed with traffic at full rate
    for _ in range(120):
        if script.rng.random() < 0.2:
            x, y = script.new_point()
            if script.rng.getrandbits(1):
                x = P + script.rng.randrange(top - P)
            else:
                y = P + script.rng.randrange(top - P)
            script.point(script.rng.randrange(30), (x, y))
        else:
            script.point(script.rng.randrange(30), script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # DROPS read at the snapshot age after the last beat of a dropped record
    for x, y in bad[:4]:
        script.point(script.rng.randrange(30), (x, y))
        script.counters(timed=True)
    return script


def run_reset_compute():
    script = Script("reset_compute", 909)

    # At each cycle of a record, with stored buckets and a batch behind it
    for cycle in range(19):
        random_points(script, 6, buckets=5)
        script.reset_point(RESET_COMPUTE, cycle, 3, script.new_point())
        script.counters()
    script.flush()
    script.wait_flush()

    # Mid-batch, and with deferred entries waiting, held longer than needed
    store_buckets(script, range(64))
    full_batch(script, range(64))
    script.point(0, script.new_point())
    script.idle(2000)
    script.reset(RESET_COMPUTE, long=True)
    script.counters()
    random_points(script, 20, buckets=10)
    script.flush()
    script.wait_flush()

    # Mid-stream, under back-pressure
    store_buckets(script, range(100))
    script.ready(READY_RANDOM, 100)
    script.flush()
    script.idle(300)
    script.reset(RESET_COMPUTE)
    script.ready(READY_HIGH)
    script.counters()
    script.flush()
    script.wait_flush()

    # At each cycle of a LIMIT and of a FLUSH crossing
    for cycle in range(120):
        script.reset_crossing(RESET_COMPUTE, COMMAND_LIMIT, cycle, 9)
    store_buckets(script, range(6))
    for cycle in range(0, 120, 6):
        script.reset_crossing(RESET_COMPUTE, COMMAND_FLUSH, cycle)
        store_buckets(script, range(3))

    # Traffic after the last reset
    random_points(script, 40, buckets=16)
    script.flush()
    script.wait_flush()
    script.counters()
    return script


def run_reset_ring():
    script = Script("reset_ring", 1010)

    # At each ring cycle of a LIMIT and of a FLUSH crossing
    for cycle in range(12):
        script.reset_crossing(RESET_RING, COMMAND_LIMIT, cycle, 8 + cycle)
    script.limit(64)
    for cycle in range(12):
        store_buckets(script, range(4))
        script.reset_crossing(RESET_RING, COMMAND_FLUSH, cycle)
        script.point(10, script.new_point())

    # In mid-traffic, with the point and bucket ports busy
    script.reset(RESET_RING, delay=200, background=True)
    random_points(script, 80, buckets=30)
    script.reset_join()
    script.ready(READY_RANDOM, 80)
    script.flush()
    script.reset(RESET_RING, delay=100, background=True, long=True)
    script.wait_flush()
    script.reset_join()
    script.ready(READY_HIGH)
    script.counters()
    return script


def run_reset_both():
    script = Script("reset_both", 1111)

    # Together, and overlapping in each order
    for kind in (RESET_BOTH, RESET_COMPUTE_FIRST, RESET_RING_FIRST):
        random_points(script, 30, buckets=12)
        script.limit(5)
        random_points(script, 10, buckets=12)
        script.idle(500)
        script.reset(kind)
        script.counters()
        random_points(script, 30, buckets=12)
        script.flush()
        script.wait_flush()
        script.counters()

    # Mid-stream
    store_buckets(script, range(90))
    script.ready(READY_RANDOM, 60)
    script.flush()
    script.idle(250)
    script.reset(RESET_BOTH)
    script.ready(READY_HIGH)
    script.counters()
    for cycle in (0, 5, 11):
        script.reset_point(RESET_BOTH, cycle, 7, script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # Each reset asserted at five points of a clk cycle with a bucket beat waiting
    for kind in (RESET_COMPUTE, RESET_RING):
        for percent in (5, 25, 50, 75, 95):
            store_buckets(script, range(16))
            script.ready(READY_RANDOM, 128)
            script.flush()
            script.reset_phase(kind, percent)
            script.ready(READY_HIGH)
            script.wait_flush()
            script.counters()
    return script


def run_infinity():
    script = Script("infinity", 1212)
    top = (1 << 384) - 1

    # Alone, with both coordinates out of range
    script.infinity(5, (P, P))
    script.counters()

    # Out of range in x, in y or both, among ordinary drops
    store_buckets(script, range(10, 16))
    script.point(10, script.new_point())
    bad = [(P, 1), (1, P), (top, top), (P + 1, 0), (0, 1 << 383), (P, P)]
    for index, value in enumerate(bad):
        script.infinity(10 + index, value, reserved_ones=index % 2 == 1)
        script.point(20 + index, value)
        script.infinity(30 + index, value)
    script.settle()
    script.flush()
    script.wait_flush()
    script.counters()

    # Between two points of one bucket: the sum itself, its negative, a pair
    # entry of the open batch and an empty bucket
    store_buckets(script, range(8))
    script.wait_batches()
    sums = {bucket: script.sum_of(bucket) for bucket in range(8)}
    script.infinity(0, negate(sums[0]))
    script.infinity(1, sums[1])
    script.point(0, script.new_point())
    script.infinity(0, script.new_point())
    script.point(0, script.new_point())
    script.point(1, negate(sums[1]))
    script.infinity(1, script.new_point())
    script.infinity(9, script.new_point())
    script.point(2, script.new_point())
    script.infinity(2, negate(sums[2]))
    script.settle()
    script.flush()
    script.wait_flush()
    script.counters()

    # In place of the point that would close a batch at the limit
    script.limit(4)
    store_buckets(script, range(4))
    for bucket in range(3):
        script.point(bucket, script.new_point())
    script.infinity(3, script.new_point())
    script.infinity(3, (P, P))
    script.point(3, script.new_point())
    script.settle()
    script.flush()
    script.wait_flush()
    script.limit(64)

    # The same for a full batch while the other one computes, so that the
    # record is held until that batch completes
    script.poll(True)
    store_buckets(script, range(64))
    full_batch(script, range(64))
    for bucket in range(63):
        script.point(bucket, script.new_point())
    first = script.engine.counters["batches"] + 1
    script.infinity(63, script.new_point())
    script.held(first)
    script.point(63, script.new_point())
    script.settle()
    script.poll(False)

    # In place of the 64th entry of a bank with deferred entries, and during
    # the copy of those entries
    for bucket in range(32):
        script.point(bucket, script.new_point())
    for bucket in range(31):
        script.point(bucket, script.new_point())
    script.infinity(40, script.new_point())
    script.point(31, script.new_point())
    script.infinity(0, script.new_point())
    script.infinity(31, script.new_point())
    script.settle()
    script.flush()
    script.wait_flush()
    script.counters()

    # Back to back at the full input rate, then mixed with traffic
    random_infinity(script, 16)
    for _ in range(40):
        script.point(script.rng.randrange(24), script.new_point())
        random_infinity(script, 1, buckets=24)
    for _ in range(160):
        if script.rng.random() < 0.25:
            random_infinity(script, 1)
        else:
            script.point(script.rng.randrange(BUCKETS), script.new_point())
    script.flush()
    script.wait_flush()
    script.counters()

    # At a flush: written mid-record, right behind the FLUSH, and a window of
    # records at infinity alone
    random_points(script, 20, buckets=16)
    script.infinity(3, script.new_point(), split=6)
    script.flush()
    script.rest()
    random_infinity(script, 4, buckets=16)
    random_points(script, 10, buckets=16)
    script.wait_flush()
    script.flush(wait=False)
    script.infinity(101, script.new_point())
    script.point(101, script.new_point())
    script.infinity(101, script.new_point())
    script.flush()
    script.wait_flush()
    random_infinity(script, 6)
    script.flush()
    script.wait_flush()
    script.counters()

    # Compute reset in mid-record, the record sent again after it
    for cycle in (0, 3, 7, 12, 13, 16, 18):
        random_points(script, 4, buckets=5)
        script.reset_point(RESET_COMPUTE, cycle, 3, script.new_point(), infinity=True)
        script.counters()
    random_points(script, 10, buckets=5)
    script.flush()
    script.wait_flush()
    script.counters()

    # Under back-pressure: taken while exception records wait at the bucket
    # port, then in place of the closing point while they trickle out
    script.poll(True)
    store_buckets(script, range(48))
    script.wait_batches()
    sums = {bucket: script.sum_of(bucket) for bucket in range(48)}
    script.limit(24)
    script.ready(READY_LOW)
    for bucket in range(24):
        script.point(bucket, negate(sums[bucket]) if bucket % 2 else script.new_point())
    random_infinity(script, 12, buckets=48)
    for bucket in range(24, 47):
        script.point(bucket, script.new_point())
        if bucket % 4 == 0:
            script.infinity(bucket, negate(sums[bucket]))
    script.ready(READY_RANDOM, 224)
    first = script.engine.counters["batches"] + 1
    script.infinity(47, negate(sums[47]))
    script.held(first)
    script.point(47, script.new_point())
    script.settle()
    script.poll(False)

    # Behind a FLUSH whose stream loses one beat in each record, and behind
    # one whose stream waits with bk_ready low
    script.limit(64)
    script.ready(READY_ROTATE)
    script.flush()
    random_infinity(script, 3, buckets=48)
    script.wait_flush()
    mixed_records(script, 60, buckets=48)
    script.ready(READY_LOW)
    script.flush()
    script.idle(300)
    script.ready(READY_RANDOM, 192)
    random_infinity(script, 4)
    script.point(5, script.new_point())
    script.wait_flush()
    script.ready(READY_HIGH)
    script.flush()
    script.wait_flush()
    script.counters()

    # Gaps at the source, and records stalled in mid-record after beat 0, in
    # mid-coordinate and before the last beat
    script.source_gaps(96)
    mixed_records(script, 60, buckets=20)
    for split in (1, 6, 12):
        script.infinity(12, script.new_point(), split=split)
        script.idle(40)
        script.rest()
        script.point(12, script.new_point(), split=split)
        script.idle(40)
        script.rest()
    script.flush()
    script.wait_flush()
    script.counters()

    # The same stall in place of the closing point, whose last beat is then
    # held until the other batch completes
    script.poll(True)
    script.limit(4)
    store_buckets(script, range(8))
    for bucket in range(7):
        script.point(bucket, script.new_point())
    first = script.engine.counters["batches"] + 1
    script.infinity(7, script.new_point(), split=12)
    script.idle(20)
    script.rest()
    script.held(first)
    script.point(7, script.new_point())
    script.settle()
    script.source_gaps(0)
    script.limit(64)
    script.flush()
    script.wait_flush()
    script.counters()

    # LIMIT 1 arriving around the last beat of a record at infinity while
    # the other batch computes. The record is held if the write comes first
    # and taken at once if it comes late, and never takes an entry.
    for index, delay in enumerate(RACE_DELAYS):
        script.ready(READY_RANDOM if index % 2 else READY_HIGH, 128)
        script.limit(2)
        store_buckets(script, [0, 0, 1, 1])
        script.limit_race(0, script.new_point(), 1, delay, hold=True, infinity=True)
        script.flush()
        script.wait_flush()
        script.counters()
    script.race_summary()
    script.poll(False)
    script.ready(READY_HIGH)

    # LIMIT 8 arriving while 32 deferred entries are copied, and a record at
    # infinity waiting behind the copy
    for lead in INFINITY_COPY_LEADS:
        script.limit(64)
        for _ in range(3):
            store_buckets(script, range(32))
        script.limit_race(40, script.new_point(), 8, 0, lead, infinity=True)
        script.flush()
        script.wait_flush()
        script.counters()
    script.limit(64)

    # Ring resets in mid-traffic, and while records at infinity wait behind a
    # flush under back-pressure
    for delay in (20, 90, 160, 230, 300):
        script.reset(RESET_RING, delay=delay, background=True)
        mixed_records(script, 24, buckets=30, share=0.5)
        script.reset_join()
    script.counters()
    script.ready(READY_RANDOM, 80)
    script.flush()
    script.reset(RESET_RING, delay=100, background=True, long=True)
    random_infinity(script, 4, buckets=30)
    script.point(3, script.new_point())
    script.wait_flush()
    script.reset_join()
    script.ready(READY_HIGH)
    script.flush()
    script.wait_flush()
    script.counters()

    # DROPS read at the snapshot age after a dropped record, with records at
    # infinity out of range on either side of it
    for value in ((P, 1), (1, P), (P, P)):
        script.infinity(9, value)
        script.point(9, value)
        script.counters(timed=True)
        script.infinity(9, value)
    script.counters()
    return script


RUNS = [run_workload, run_batches, run_exceptions, run_flush, run_ring, run_backpressure,
        run_limits, run_drops, run_reset_compute, run_reset_ring, run_reset_both, run_infinity]


def main():
    names = sys.argv[1:]
    for run in RUNS:
        name = run.__name__[len("run_"):]
        if names and name not in names:
            continue
        script = run()
        ops, records = script.end()
        print("%-14s %5d operations %5d records" % (name, ops, records))


if __name__ == "__main__":
    main()
