--- a/model/engine.py
+++ b/model/engine.py
@@ -25,6 +25,8 @@
 KIND_EXCEPTION_SUM   = 1
 KIND_EXCEPTION_POINT = 2
 
+INFINITY_FLAG        = 0x80
+
 
 # -----------------------------------------------------------------------------
 # Port beats
@@ -41,8 +43,9 @@
     return coordinate_words(x | bucket << TAG_SHIFT) + coordinate_words(y | kind << TAG_SHIFT)
 
 
-def point_beats(bucket, x, y):
-    return [bucket & 0x7F] + coordinate_words(x) + coordinate_words(y)
+def point_beats(bucket, x, y, infinity=False):
+    flag = INFINITY_FLAG if infinity else 0
+    return [(bucket & 0x7F) | flag] + coordinate_words(x) + coordinate_words(y)
 
 
 # -----------------------------------------------------------------------------
@@ -87,7 +90,7 @@
         self.limit = value
         return True
 
-    def point(self, bucket, x, y):
+    def point(self, bucket, x, y, infinity=False):
         if not 0 <= bucket < BUCKETS:
             raise ValueError("bucket index out of range: %r" % (bucket,))
         if not (0 <= x < 1 << 384 and 0 <= y < 1 << 384):
@@ -103,6 +106,11 @@
         if self.computing is not None and self._one_short():
             self._complete()
 
+        # A record at infinity is discarded after the hold, before the range
+        # check, so that it never counts as a drop.
+        if infinity:
+            return
+
         if x >= P or y >= P:
             self._count("drops")
             return
--- a/model/test_engine.py
+++ b/model/test_engine.py
@@ -358,6 +358,68 @@
     check_equal(column(stream.engine, "pairs"), [1, 1], "pairs")
 
 
+# -----------------------------------------------------------------------------
+# Records at infinity
+# -----------------------------------------------------------------------------
+
+def test_infinity_discarded(rng):
+    plain = Stream(Engine(8))
+    flagged = Stream(Engine(8))
+    for _ in range(300):
+        bucket = rng.randrange(16)
+        point = random_point(rng)
+        plain.send(bucket, point)
+        flagged.send(bucket, point)
+        if rng.random() < 0.3:
+            x = rng.choice([to_mont(point[0]), rng.randrange(P, 1 << 384)])
+            y = rng.choice([to_mont(point[1]), rng.randrange(1 << 384)])
+            flagged.engine.point(rng.choice([bucket, rng.randrange(128)]), x, y, infinity=True)
+    for stream in (plain, flagged):
+        stream.engine.flush()
+        check_sums(stream)
+    check_equal(flagged.engine.records, plain.engine.records, "records")
+    check_equal(flagged.engine.counters, plain.engine.counters, "counters")
+    check_equal(column(flagged.engine, "entries"), column(plain.engine, "entries"), "entries")
+
+
+def test_infinity_not_dropped(rng):
+    engine = Engine()
+    for x, y in ((P, 0), (0, P), (P, P), ((1 << 384) - 1, (1 << 384) - 1)):
+        engine.point(7, x, y, infinity=True)
+    engine.point(7, P, 0)
+    engine.flush()
+    check_equal(engine.records, [], "records")
+    check_equal(engine.counters, {"batches": 0, "deferrals": 0, "exceptions": 0, "drops": 1}, "counters")
+
+
+def test_infinity_negated_sum(rng):
+    stream = Stream(Engine())
+    point = random_point(rng)
+    stream.send(4, point)
+    stream.engine.point(4, to_mont(point[0]), to_mont(negate(point)[1]), infinity=True)
+    stream.engine.point(4, to_mont(point[0]), to_mont(point[1]), infinity=True)
+    stream.engine.flush()
+    check_sums(stream)
+    check_equal(kinds(stream.engine), [(0, 4)], "records")
+    check_equal(stream.engine.counters["exceptions"], 0, "exceptions")
+
+
+def test_infinity_held(rng):
+    stream = Stream(Engine(1))
+    point = random_point(rng)
+    stream.send(4, point)
+    stream.send(5, random_point(rng))
+    stream.send(4, negate(point))
+    check_equal(stream.engine.batches, [], "batches before the record at infinity")
+    stream.engine.point(6, 0, 0, infinity=True)
+    check_equal(kinds(stream.engine), [(1, 4), (2, 4)], "records after the record at infinity")
+    check_equal(len(stream.engine.open.entries), 0, "open entries")
+    stream.send(5, random_point(rng))
+    stream.engine.flush()
+    check_sums(stream)
+    check_equal(column(stream.engine, "pairs"), [1, 1], "pairs")
+
+
 def test_beats(rng):
     point = random_point(rng)
     x, y = to_mont(point[0]), to_mont(point[1])
@@ -373,6 +435,7 @@
     check_equal(words[0], 3, "beat 0")
     check_equal(sum(word << (64 * i) for i, word in enumerate(words[1:7])), P, "x words")
     check(all(0 <= word < 1 << 64 for word in words), "beat wider than 64 bits")
+    check_equal(point_beats(3, P, y, infinity=True)[0], 0x83, "beat 0 at infinity")
 
 
 # -----------------------------------------------------------------------------
