diff -ruN a/model/rcd_model.py b/model/rcd_model.py
--- a/model/rcd_model.py
+++ b/model/rcd_model.py
@@ -43,6 +43,11 @@
 MARK_QUEUE_DEPTH = PACKAGE["MARK_QUEUE_DEPTH"]
 FIFO_DEPTH = PACKAGE["FIFO_DEPTH"]
 
+# REGISTER VALUES
+ID_VALUE = 0x52434403
+STATUS_TA_SEEN = 14
+STATUS_STICKY = 0x7F00      # STATUS[14:8]
+
 PM_MASK = (1 << PM_WIDTH) - 1
 PM_HALF = 1 << (PM_WIDTH - 1)
 IDEAL_MIN = -(1 << (IDEAL_WIDTH - 1))
@@ -73,6 +78,12 @@
     return value - (1 << width) if value >> (width - 1) else value
 
 
+def status_update(value, events, clear=0):
+    """Sticky STATUS bits after one rclk cycle: a write of ones clears, and an event in the
+    cycle of its clearing write wins."""
+    return ((value & ~clear) | events) & STATUS_STICKY
+
+
 def _clamp_field(value, name):
     width, low, high = FIELDS[name]
     value = int(value) & ((1 << width) - 1)
@@ -342,16 +353,18 @@
 
 # OUTPUT FIFO POLICY
 
-def fifo_policy(entries, free_counts, resets=None, ta_bytes=0):
+def fifo_policy(entries, free_counts, resets=None, ta_bytes=0, ta_seen=False):
     """Apply the write-side overflow rules.
 
     entries are Result.entries rows and free_counts the free entries that the write
     side sees at each of them. resets maps an entry index to "rrst" or "crst", a reset
     that asserts before that entry. Returns the written entries and the status, in
-    which ta_bytes is TA_BYTES after the last entry, starting from the given value.
+    which ta_bytes is TA_BYTES after the last entry and ta_seen is TA_SEEN, each
+    starting from the given value.
     """
     written = []
-    status = {"fifo_overflow": False, "sector_dropped": False, "drop_count": 0, "ta_bytes": ta_bytes}
+    status = {"fifo_overflow": False, "sector_dropped": False, "drop_count": 0, "ta_bytes": ta_bytes,
+              "ta_seen": ta_seen}
     resets = resets or {}
     state = "idle"
     count = 0
@@ -362,7 +375,8 @@
         if index in resets:
             state = "idle"
             if resets[index] == "rrst":
-                status.update(fifo_overflow=False, sector_dropped=False, drop_count=0, ta_bytes=0)
+                status.update(fifo_overflow=False, sector_dropped=False, drop_count=0, ta_bytes=0,
+                              ta_seen=False)
         if first:
             state = "accepted" if free >= 2 else "dropped"
             count = 0
@@ -379,7 +393,10 @@
                 closing = True
             else:
                 written.append(entry)
-            count += entry_ta_bytes(word)
+            flagged = entry_ta_bytes(word)
+            count += flagged
+            if flagged:
+                status["ta_seen"] = True
             if closing:
                 status["ta_bytes"] = count
         if last:
@@ -422,6 +439,7 @@
     output_cycles: int = OUTPUT_PIPELINE_CYCLES
     max_sector_queue: int = 0
     ta_bytes: int = 0
+    ta_seen: bool = False
 
 
 def _input_stage(cfg, cycles, status):
@@ -617,7 +635,7 @@
                   closes=close_stamps, input_cycles=beat_cycles, cycles=total_cycles,
                   open_at_end=open_at_end, delay=delay, latency=latency,
                   output_cycles=output_cycles, max_sector_queue=max_queue,
-                  ta_bytes=policy["ta_bytes"])
+                  ta_bytes=policy["ta_bytes"], ta_seen=policy["ta_seen"])
 
 
 def _max_in_flight(stamps, delay, beat_cycles, pop_times):
diff -ruN a/model/test_ta_seen.py b/model/test_ta_seen.py
--- a/model/test_ta_seen.py
+++ b/model/test_ta_seen.py
@@ -0,0 +1,137 @@
+import re
+import unittest
+
+import numpy as np
+import rcd_model as m
+from channel import Stream
+from test_ta_bytes import GAP_LIMIT, SCALE, SECTOR_BYTES, TAPS, sector, shifted
+
+SEEN = 1 << m.STATUS_TA_SEEN
+
+
+class Identity(unittest.TestCase):
+
+    def test_id_of_the_release(self):
+        self.assertEqual(m.ID_VALUE, 0x52434403)
+
+    def test_id_equals_the_package(self):
+        text = m.PACKAGE_FILE.read_text()
+        found = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
+        self.assertIsNotNone(found)
+        self.assertEqual(int(found.group(1).replace("_", ""), 16), m.ID_VALUE)
+
+
+class StickyBits(unittest.TestCase):
+    """TA_SEEN beside STATUS[13:8] under writes of ones and events."""
+
+    def test_set_and_clear(self):
+        self.assertEqual(m.status_update(0, SEEN), SEEN)
+        self.assertEqual(m.status_update(SEEN, 0), SEEN)
+        self.assertEqual(m.status_update(SEEN, 0, clear=SEEN), 0)
+        self.assertEqual(m.status_update(SEEN, 0, clear=0), SEEN)
+
+    def test_bits_clear_alone(self):
+        everything = m.STATUS_STICKY
+        self.assertEqual(m.status_update(everything, 0, clear=0x3F00), SEEN)
+        self.assertEqual(m.status_update(everything, 0, clear=SEEN), 0x3F00)
+        self.assertEqual(m.status_update(everything, 0, clear=0xFFFFFFFF), 0)
+        self.assertEqual(m.status_update(0, 0, clear=0xFFFFFFFF), 0)
+
+    def test_event_wins_over_its_clear(self):
+        self.assertEqual(m.status_update(SEEN, SEEN, clear=SEEN), SEEN)
+        self.assertEqual(m.status_update(0, SEEN, clear=0x7F00), SEEN)
+        self.assertEqual(m.status_update(SEEN | 0x0100, 0x0100, clear=0x7F00), 0x0100)
+
+    def test_unused_bits(self):
+        self.assertEqual(m.status_update(0, 0x8001), 0)
+
+
+class WriteSide(unittest.TestCase):
+    """TA_SEEN from the entries that the write side counts."""
+
+    def setUp(self):
+        self.marked = sector([0] * 8 + [0, 0, 1, 0] + [0] * 4)            # flag in the third entry
+        self.plain = sector([0] * 18)
+        self.closing = sector([0] * 12 + [0, 1])                          # flag in the closing entry
+
+    def policy(self, rows, free=None, resets=None, seen=False):
+        return m.fifo_policy(rows, free or [m.FIFO_DEPTH] * len(rows), resets, ta_seen=seen)[1]["ta_seen"]
+
+    def test_flagged_and_plain(self):
+        self.assertFalse(self.policy([]))
+        self.assertFalse(self.policy(self.plain + self.plain))
+        self.assertTrue(self.policy(self.marked))
+        self.assertTrue(self.policy(self.closing))
+
+    def test_sticky_over_later_sectors(self):
+        self.assertTrue(self.policy(self.marked + self.plain + self.plain))
+        self.assertTrue(self.policy(self.plain, seen=True))
+
+    def test_junk_flags_ignored(self):
+        # sector() fills unused bytes with flagged junk
+        self.assertFalse(self.policy(sector([0] * 17)))
+        self.assertTrue(self.policy(sector([0] * 16 + [1])))
+
+    def test_dropped_whole(self):
+        for free in (0, 1):
+            self.assertFalse(self.policy(self.plain + self.marked, [m.FIFO_DEPTH] * 5 + [free] * 4))
+
+    def test_overflow_cut(self):
+        # cut at the second entry, before the flag
+        self.assertFalse(self.policy(self.marked, [3, 1, 1, 1]))
+
+        # cut at the third entry, which carries the flag and closes the sector
+        self.assertTrue(self.policy(self.marked, [3, 2, 1, 1]))
+
+    def test_resets(self):
+        rows = self.marked + self.plain
+        self.assertFalse(self.policy(rows, resets={4: "rrst"}))
+        self.assertTrue(self.policy(rows, resets={4: "crst"}))
+        self.assertFalse(self.policy(self.plain, resets={0: "rrst"}, seen=True))
+        self.assertTrue(self.policy(self.plain, resets={0: "crst"}, seen=True))
+
+        # the sector in progress is dropped from the reset on, flags and all
+        self.assertFalse(self.policy(self.marked, resets={1: "crst"}))
+        self.assertTrue(self.policy(self.marked + self.marked, resets={1: "crst"}))
+
+
+class Sectors(unittest.TestCase):
+    """TA_SEEN of whole runs, against the flags of the delivered bytes."""
+
+    def setUp(self):
+        self.rng = np.random.default_rng(21)
+        self.stream = Stream(TAPS, SCALE, self.rng, noise=3.0)
+        self.cfg = m.Config(sector_bytes=SECTOR_BYTES, gap_limit=GAP_LIMIT, window=32,
+                            t_on=40 * 32, t_off=20 * 32,
+                            normal_target=m.target_from_taps(TAPS, m.NORMAL_STATES, SCALE),
+                            ta_target=m.ta_target_from_taps(TAPS, m.TA_STATES, SCALE))
+
+    def run_stream(self):
+        self.stream.idle(2000)
+        return m.simulate(self.cfg, self.stream.cycles())
+
+    def test_no_shift(self):
+        self.stream.data(4 * SECTOR_BYTES, sync=True)
+        self.stream.data(4 * SECTOR_BYTES, sync=True)
+        result = self.run_stream()
+        self.assertEqual(len(result.sectors), 2)
+        self.assertFalse(any(b[1] for b in result.bytes))
+        self.assertFalse(result.ta_seen)
+
+    def test_shift_in_first_sector(self):
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
+        self.stream.data(4 * SECTOR_BYTES, sync=True)
+        result = self.run_stream()
+        self.assertTrue(any(b[1] for b in result.sectors[0]))
+        self.assertFalse(any(b[1] for b in result.sectors[1]))
+        self.assertEqual(result.ta_bytes, 0)
+        self.assertTrue(result.ta_seen)
+
+    def test_ta_disabled(self):
+        self.cfg.ta_enable = False
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
+        self.assertFalse(self.run_stream().ta_seen)
+
+
+if __name__ == "__main__":
+    unittest.main()
diff -ruN a/model/test_units.py b/model/test_units.py
--- a/model/test_units.py
+++ b/model/test_units.py
@@ -103,7 +103,8 @@
         self.assertTrue(written[2][3])
         self.assertEqual((written[2][0] >> (11 * 3 + 9)) & 1, 1)
         self.assertEqual(written[3], entries[6])
-        self.assertEqual(status, {"fifo_overflow": True, "sector_dropped": True, "drop_count": 1, "ta_bytes": 0})
+        self.assertEqual(status, {"fifo_overflow": True, "sector_dropped": True, "drop_count": 1, "ta_bytes": 0,
+                                  "ta_seen": False})
 
 
 class Runs(unittest.TestCase):
