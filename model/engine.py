# =============================================================================
# engine.py : timing-free reference model of the bucket engine
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from field import P, R3_MOD_P, mont_mul, sub, inverse_steps

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

BUCKETS      = 128
BANK_ENTRIES = 64
LIMIT_RESET  = 64
COUNTER_MASK = (1 << 32) - 1

TAG_SHIFT    = 377
WORD_MASK    = (1 << 64) - 1
COORD_WORDS  = 6

KIND_SUM             = 0
KIND_EXCEPTION_SUM   = 1
KIND_EXCEPTION_POINT = 2

INFINITY_FLAG        = 0x80


# -----------------------------------------------------------------------------
# Port beats
# -----------------------------------------------------------------------------

def coordinate_words(value):
    if not 0 <= value < 1 << (64 * COORD_WORDS):
        raise ValueError("coordinate does not fit in six words")
    return [(value >> (64 * i)) & WORD_MASK for i in range(COORD_WORDS)]


def beats(record):
    kind, bucket, x, y = record
    return coordinate_words(x | bucket << TAG_SHIFT) + coordinate_words(y | kind << TAG_SHIFT)


def point_beats(bucket, x, y, infinity=False):
    flag = INFINITY_FLAG if infinity else 0
    return [(bucket & 0x7F) | flag] + coordinate_words(x) + coordinate_words(y)


# -----------------------------------------------------------------------------
# Batch bank
# -----------------------------------------------------------------------------

class Batch:
    def __init__(self):
        self.entries = []
        self.pair_buckets = set()
        self.pairs = 0
        self.limit = None
        self.closed_by = None
        self.closing_point = None


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    def __init__(self, limit=LIMIT_RESET):
        self.reset()
        if not self.set_limit(limit):
            raise ValueError("batch limit out of range: %r" % (limit,))

    def reset(self):
        self.limit = LIMIT_RESET
        self.buckets = {}
        self.records = []
        self.batches = []
        self.counters = {"batches": 0, "deferrals": 0, "exceptions": 0, "drops": 0}
        self.open = Batch()
        self.computing = None
        self.flushing = False
        self.point_count = 0

    def set_limit(self, value):
        """LIMIT write; False for a value the ring would refuse."""
        if not 1 <= value <= BANK_ENTRIES:
            return False
        self.limit = value
        return True

    def point(self, bucket, x, y, infinity=False):
        if not 0 <= bucket < BUCKETS:
            raise ValueError("bucket index out of range: %r" % (bucket,))
        if not (0 <= x < 1 << 384 and 0 <= y < 1 << 384):
            raise ValueError("coordinate does not fit in six words")

        # The index counts every record sent, dropped ones included.
        index = self.point_count
        self.point_count += 1

        # A record that can close the open batch is held at its last beat until
        # the other bank finishes. The hold comes before the range check, so a
        # dropped record also waits.
        if self.computing is not None and self._one_short():
            self._complete()

        # A record at infinity is discarded after the hold, before the range
        # check, so that it never counts as a drop.
        if infinity:
            return

        if x >= P or y >= P:
            self._count("drops")
            return

        if self._filter(bucket, x, y):
            self._close(self._close_reason(), index)

    def drain(self):
        if self.computing is not None:
            self._complete()

    def flush(self):
        self.flushing = True
        self._close(self._close_reason(), None)
        self.drain()

        for bucket in sorted(self.buckets):
            x, y = self.buckets[bucket]
            self.records.append((KIND_SUM, bucket, x, y))
        self.buckets.clear()
        self.flushing = False

    # -------------------------------------------------------------------------
    # Collision filter
    # -------------------------------------------------------------------------

    def _open_limit(self):
        return self.open.limit if self.open.limit is not None else self.limit

    def _one_short(self):
        batch = self.open
        return batch.pairs == self._open_limit() - 1 or len(batch.entries) == BANK_ENTRIES - 1

    def _filter(self, bucket, x, y):
        """One filter decision; True when an entry was written."""
        batch = self.open
        limit = self._open_limit()
        computing_buckets = self.computing.pair_buckets if self.computing else ()

        if bucket in batch.pair_buckets or batch.pairs >= limit:
            batch.entries.append((bucket, x, y, True))
            self._count("deferrals")
        elif bucket not in self.buckets and bucket not in computing_buckets:
            self.buckets[bucket] = (x, y)
            return False
        else:
            batch.entries.append((bucket, x, y, False))
            batch.pairs += 1
            batch.pair_buckets.add(bucket)

        if batch.limit is None:
            batch.limit = limit
        return True

    def _close_reason(self):
        batch = self.open
        if not batch.entries:
            return None
        if batch.pairs >= batch.limit:
            return "limit"
        if len(batch.entries) >= BANK_ENTRIES:
            return "full"
        if self.flushing:
            return "flush"
        return None

    # -------------------------------------------------------------------------
    # Batch sequencing
    # -------------------------------------------------------------------------

    def _close(self, reason, closing_point):
        # A batch closed by the deferral copy waits for the other bank, so
        # that bank completes before it starts.
        while reason is not None:
            batch = self.open
            batch.closed_by = reason
            batch.closing_point = closing_point
            if self.computing is not None:
                self._complete()

            self.computing = batch
            self.open = Batch()
            for bucket, x, y, deferred in batch.entries:
                if deferred:
                    self._filter(bucket, x, y)

            reason = self._close_reason()
            closing_point = None

    def _complete(self):
        batch = self.computing
        self.computing = None

        # Forward pass
        work = []
        stores = 0
        exceptions = 0
        for position, (bucket, x2, y2, deferred) in enumerate(batch.entries):
            if deferred:
                continue
            if bucket not in self.buckets:
                self.buckets[bucket] = (x2, y2)
                stores += 1
                continue
            x1, y1 = self.buckets[bucket]
            dx = sub(x2, x1)
            if dx == 0:
                self.records.append((KIND_EXCEPTION_SUM, bucket, x1, y1))
                self.records.append((KIND_EXCEPTION_POINT, bucket, x2, y2))
                del self.buckets[bucket]
                exceptions += 1
                self._count("exceptions")
                continue
            work.append({"position": position, "bucket": bucket, "x1": x1, "y1": y1,
                         "x2": x2, "y2": y2, "dx": dx})

        # Prefix chains
        chains = ([], [])
        for item in work:
            chains[item["position"] % 2].append(item)
        for chain in chains:
            product = None
            for item in chain:
                product = item["dx"] if product is None else mont_mul(product, item["dx"])
                item["prefix"] = product

        # Join, inversion and split
        ends = [chain[-1]["prefix"] for chain in chains if chain]
        if ends:
            total = ends[0] if len(ends) == 1 else mont_mul(ends[0], ends[1])
            inverse, _ = inverse_steps(total)
            if inverse is None:
                raise ArithmeticError("inversion ran past its step limit")
            inverse = mont_mul(inverse, R3_MOD_P)
            if len(ends) == 1:
                end_inverses = [inverse]
            else:
                end_inverses = [mont_mul(inverse, ends[1]), mont_mul(inverse, ends[0])]

            # Backward pass
            for chain, running in zip([chain for chain in chains if chain], end_inverses):
                for k in range(len(chain) - 1, -1, -1):
                    item = chain[k]
                    item["inverse"] = mont_mul(running, chain[k - 1]["prefix"]) if k else running
                    running = mont_mul(running, item["dx"])

        # Lambda, x3 and y3
        for item in work:
            slope = mont_mul(sub(item["y2"], item["y1"]), item["inverse"])
            x3 = sub(sub(mont_mul(slope, slope), item["x1"]), item["x2"])
            y3 = sub(mont_mul(slope, sub(item["x1"], x3)), item["y1"])
            self.buckets[item["bucket"]] = (x3, y3)

        # Compute bank reads of the schedule: two for a store, two to evaluate
        # a pair and two more to send an exception; for each addition, one in
        # the forward pass, three in the backward pass but for the first entry
        # of each chain, and five for lambda, x3 and y3. Additions alternate
        # between the two multipliers, so two chains run once there are two.
        additions = len(work)
        bank_reads = (2 * stores + 4 * exceptions + 8 * additions
                      + 3 * (additions - min(additions, 2)))

        self._count("batches")
        self.batches.append({
            "pairs":         batch.pairs,
            "stores":        stores,
            "exceptions":    exceptions,
            "bank_reads":    bank_reads,
            "entries":       len(batch.entries),
            "deferred":      len(batch.entries) - batch.pairs,
            "limit":         batch.limit,
            "closed_by":     batch.closed_by,
            "closing_point": batch.closing_point,
        })

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK
