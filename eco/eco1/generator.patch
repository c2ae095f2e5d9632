--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,10 +10,12 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import field
-from engine import Engine, beats, BUCKETS, KIND_SUM
+from engine import Engine, beats, BUCKETS, KIND_SUM, INFINITY_FLAG
 
-CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
-GENERATOR = "model/make_cases.py"
+# The patched copy runs from the build folder, so its cases are written into
+# the checkout in the current directory, beside the committed ones.
+CASES_DIR = os.path.join("tests", "cases", "eco1")
+GENERATOR = "model/make_cases.py with eco/eco1/generator.patch"
 
 # -----------------------------------------------------------------------------
 # Script operations, numbered as in tb/bucket_engine_tb_defs.svh
@@ -44,7 +46,7 @@
 OP_RESET_PHASE    = 22
 OP_RING_STRETCH   = 23
 
-# Point flag: beat 0 sent with every reserved bit set
+# Point flag: beat 0 sent with bits 63:8 set
 POINT_RESERVED_ONES = 0x8000
 
 # Reset kinds
@@ -146,24 +148,28 @@
         return self.engine.buckets[bucket]
 
     # Points
-    def point(self, bucket, point, split=0, early=False, reserved_ones=False):
+    def point(self, bucket, point, split=0, early=False, reserved_ones=False, infinity=False):
         if self.early is not None:
             raise ValueError("%s: flush and check the counters after a LIMIT race first" % self.name)
         engine = self.engine
         x, y = point
-        if not early and self._emptied_by_computing(bucket):
+        if not early and not infinity and self._emptied_by_computing(bucket):
             raise ValueError("%s: point for bucket %d may arrive before or after the exception "
                              "that empties it" % (self.name, bucket))
         index = engine.point_count
         open_batch = engine.open
         completed = engine.counters["batches"]
         computing = engine.computing is not None
-        engine.point(bucket, x, y)
+        engine.point(bucket, x, y, infinity)
         ordinal = 0
         if open_batch.closing_point == index:
             ordinal = completed + (1 if computing else 0) + 1
         self._sync()
-        self._op(OP_POINT, bucket, split | (POINT_RESERVED_ONES if reserved_ones else 0), ordinal, x, y)
+        flags = POINT_RESERVED_ONES if reserved_ones else 0
+        self._op(OP_POINT, bucket | (INFINITY_FLAG if infinity else 0), split | flags, ordinal, x, y)
+
+    def infinity(self, bucket, point, split=0, reserved_ones=False):
+        self.point(bucket, point, split, reserved_ones=reserved_ones, infinity=True)
 
     def _emptied_by_computing(self, bucket):
         """True when the computing batch will empty the bucket by an exception."""
@@ -275,13 +281,13 @@
     def reset_join(self):
         self._op(OP_RESET_JOIN)
 
-    def reset_point(self, kind, cycle, bucket, point):
+    def reset_point(self, kind, cycle, bucket, point, infinity=False):
         self._compute_reset()
         resume = len(self.records)
         x, y = point
-        self.engine.point(bucket, x, y)
+        self.engine.point(bucket, x, y, infinity)
         self._sync()
-        self._op(OP_RESET_POINT, bucket, (kind << 12) | cycle, resume, x, y)
+        self._op(OP_RESET_POINT, bucket | (INFINITY_FLAG if infinity else 0), (kind << 12) | cycle, resume, x, y)
 
     def reset_crossing(self, kind, command, cycle, value=0):
         end = 0
@@ -421,6 +427,23 @@
     return (point[0], field.sub(0, point[1]))
 
 
+def any_words(script):
+    """Coordinates of a record at infinity: a point, field elements or any words."""
+    rng = script.rng
+    choice = rng.randrange(3)
+    if choice == 0:
+        return script.new_point()
+    if choice == 1:
+        return (rng.randrange(P), rng.randrange(P))
+    return (rng.getrandbits(384), rng.getrandbits(384))
+
+
+def random_infinity(script, count, buckets=BUCKETS):
+    for _ in range(count):
+        script.infinity(script.rng.randrange(buckets), any_words(script),
+                        reserved_ones=script.rng.random() < 0.25)
+
+
 # -----------------------------------------------------------------------------
 # Runs
 # -----------------------------------------------------------------------------
@@ -731,7 +754,7 @@
     for value in (1, 2, 33, 63, 64, 17):
         script.ring(LIMIT, value, write=True, data=value, flags=RETRY_BUSY | WAIT_CROSSING)
         script.engine.set_limit(value)
-        script.idle(5, ring=True)
+        script.idle(7, ring=True)
         script.ring(LIMIT, data=value)
 
     # Counters with traffic behind them
@@ -747,7 +770,7 @@
 
     # Back-to-back commands
     script.ring_pair(PAIR_LIMIT_LIMIT, 40)
-    script.idle(5, ring=True)
+    script.idle(7, ring=True)
     script.ring(LIMIT, data=40)
     script.ring_pair(PAIR_LIMIT_FLUSH, 64)
     script.wait_flush()
@@ -1061,11 +1084,142 @@
     return script
 
 
+def run_infinity():
+    script = Script("infinity", 1212)
+    top = (1 << 384) - 1
+
+    # Alone, with both coordinates out of range
+    script.infinity(5, (P, P))
+    script.counters()
+
+    # Out of range in x, in y or both, among ordinary drops
+    store_buckets(script, range(10, 16))
+    script.point(10, script.new_point())
+    bad = [(P, 1), (1, P), (top, top), (P + 1, 0), (0, 1 << 383), (P, P)]
+    for index, value in enumerate(bad):
+        script.infinity(10 + index, value, reserved_ones=index % 2 == 1)
+        script.point(20 + index, value)
+        script.infinity(30 + index, value)
+    script.settle()
+    script.flush()
+    script.wait_flush()
+    script.counters()
+
+    # Between two points of one bucket: the sum itself, its negative, a pair
+    # entry of the open batch and an empty bucket
+    store_buckets(script, range(8))
+    script.wait_batches()
+    sums = {bucket: script.sum_of(bucket) for bucket in range(8)}
+    script.infinity(0, negate(sums[0]))
+    script.infinity(1, sums[1])
+    script.point(0, script.new_point())
+    script.infinity(0, script.new_point())
+    script.point(0, script.new_point())
+    script.point(1, negate(sums[1]))
+    script.infinity(1, script.new_point())
+    script.infinity(9, script.new_point())
+    script.point(2, script.new_point())
+    script.infinity(2, negate(sums[2]))
+    script.settle()
+    script.flush()
+    script.wait_flush()
+    script.counters()
+
+    # In place of the point that would close a batch at the limit
+    script.limit(4)
+    store_buckets(script, range(4))
+    for bucket in range(3):
+        script.point(bucket, script.new_point())
+    script.infinity(3, script.new_point())
+    script.infinity(3, (P, P))
+    script.point(3, script.new_point())
+    script.settle()
+    script.flush()
+    script.wait_flush()
+    script.limit(64)
+
+    # The same for a full batch while the other one computes, so that the
+    # record is held until that batch completes
+    script.poll(True)
+    store_buckets(script, range(64))
+    full_batch(script, range(64))
+    for bucket in range(63):
+        script.point(bucket, script.new_point())
+    first = script.engine.counters["batches"] + 1
+    script.infinity(63, script.new_point())
+    script.held(first)
+    script.point(63, script.new_point())
+    script.settle()
+    script.poll(False)
+
+    # In place of the 64th entry of a bank with deferred entries, and during
+    # the copy of those entries
+    for bucket in range(32):
+        script.point(bucket, script.new_point())
+    for bucket in range(31):
+        script.point(bucket, script.new_point())
+    script.infinity(40, script.new_point())
+    script.point(31, script.new_point())
+    script.infinity(0, script.new_point())
+    script.infinity(31, script.new_point())
+    script.settle()
+    script.flush()
+    script.wait_flush()
+    script.counters()
+
+    # Back to back at the full input rate, then mixed with traffic
+    random_infinity(script, 16)
+    for _ in range(40):
+        script.point(script.rng.randrange(24), script.new_point())
+        random_infinity(script, 1, buckets=24)
+    for _ in range(160):
+        if script.rng.random() < 0.25:
+            random_infinity(script, 1)
+        else:
+            script.point(script.rng.randrange(BUCKETS), script.new_point())
+    script.flush()
+    script.wait_flush()
+    script.counters()
+
+    # At a flush: written mid-record, right behind the FLUSH, and a window of
+    # records at infinity alone
+    random_points(script, 20, buckets=16)
+    script.infinity(3, script.new_point(), split=6)
+    script.flush()
+    script.rest()
+    random_infinity(script, 4, buckets=16)
+    random_points(script, 10, buckets=16)
+    script.wait_flush()
+    script.flush(wait=False)
+    script.infinity(101, script.new_point())
+    script.point(101, script.new_point())
+    script.infinity(101, script.new_point())
+    script.flush()
+    script.wait_flush()
+    random_infinity(script, 6)
+    script.flush()
+    script.wait_flush()
+    script.counters()
+
+    # Compute reset in mid-record, the record sent again after it
+    for cycle in (0, 3, 7, 12, 13, 16, 18):
+        random_points(script, 4, buckets=5)
+        script.reset_point(RESET_COMPUTE, cycle, 3, script.new_point(), infinity=True)
+        script.counters()
+    random_points(script, 10, buckets=5)
+    script.flush()
+    script.wait_flush()
+    script.counters()
+    return script
+
+
 RUNS = [run_workload, run_batches, run_exceptions, run_flush, run_ring, run_backpressure,
-        run_limits, run_drops, run_reset_compute, run_reset_ring, run_reset_both]
+        run_limits, run_drops, run_reset_compute, run_reset_ring, run_reset_both, run_infinity]
 
 
 def main():
+    if not os.path.isdir(os.path.dirname(CASES_DIR)):
+        sys.exit("make_cases.py: no %s folder here, run it from the repository root" % os.path.dirname(CASES_DIR))
     names = sys.argv[1:]
     for run in RUNS:
         name = run.__name__[len("run_"):]
