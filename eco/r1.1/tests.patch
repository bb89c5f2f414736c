diff -ruN a/model/rcd_model.py b/model/rcd_model.py
--- a/model/rcd_model.py
+++ b/model/rcd_model.py
@@ -41,6 +41,7 @@
 MARK_TAP = PACKAGE["MARK_TAP"]
 SECTOR_QUEUE_DEPTH = PACKAGE["SECTOR_QUEUE_DEPTH"]
 MARK_QUEUE_DEPTH = PACKAGE["MARK_QUEUE_DEPTH"]
+FIFO_DEPTH = PACKAGE["FIFO_DEPTH"]
 
 PM_MASK = (1 << PM_WIDTH) - 1
 PM_HALF = 1 << (PM_WIDTH - 1)
@@ -341,35 +342,56 @@
 
 # OUTPUT FIFO POLICY
 
-def fifo_policy(entries, free_counts):
+def fifo_policy(entries, free_counts, resets=None, ta_bytes=0):
     """Apply the write-side overflow rules.
 
     entries are Result.entries rows and free_counts the free entries that the write
-    side sees at each of them. Returns the written entries and the status.
+    side sees at each of them. resets maps an entry index to "rrst" or "crst", a reset
+    that asserts before that entry. Returns the written entries and the status, in
+    which ta_bytes is TA_BYTES after the last entry, starting from the given value.
     """
     written = []
-    status = {"fifo_overflow": False, "sector_dropped": False, "drop_count": 0}
+    status = {"fifo_overflow": False, "sector_dropped": False, "drop_count": 0, "ta_bytes": ta_bytes}
+    resets = resets or {}
     state = "idle"
-    for entry, free in zip(entries, free_counts):
+    count = 0
+    for index, (entry, free) in enumerate(zip(entries, free_counts)):
         word, beat, first, last = entry
+
+        # either reset drops the sector in progress, and rrst_n clears the registers
+        if index in resets:
+            state = "idle"
+            if resets[index] == "rrst":
+                status.update(fifo_overflow=False, sector_dropped=False, drop_count=0, ta_bytes=0)
         if first:
             state = "accepted" if free >= 2 else "dropped"
+            count = 0
             if state == "dropped":
                 status["sector_dropped"] = True
                 status["drop_count"] = min(status["drop_count"] + 1, 65535)
         if state == "accepted":
+            closing = last
             if free == 1 and not last:
                 word = _close_entry(word)
                 written.append((word, beat, first, True))
                 status["fifo_overflow"] = True
                 state = "cut"
+                closing = True
             else:
                 written.append(entry)
+            count += entry_ta_bytes(word)
+            if closing:
+                status["ta_bytes"] = count
         if last:
             state = "idle"
     return written, status
 
 
+def entry_ta_bytes(word):
+    """Flagged bytes among the valid bytes of a FIFO entry."""
+    return sum(ta for _, ta, _, _ in _entry_bytes(word))
+
+
 def _close_entry(word):
     count = (word >> 44) & 3
     return word | (1 << (11 * count + 9))
@@ -399,6 +421,7 @@
     latency: int = DETECTOR_LATENCY
     output_cycles: int = OUTPUT_PIPELINE_CYCLES
     max_sector_queue: int = 0
+    ta_bytes: int = 0
 
 
 def _input_stage(cfg, cycles, status):
@@ -579,6 +602,7 @@
 
     # selection and packing
     entries = _pack(c, outputs, normal_bits, ta_bits, out_marks, start_stamps, close_stamps)
+    _, policy = fifo_policy(entries, [FIFO_DEPTH] * len(entries))
     delivered = []
     sectors = []
     for word, _, first, _ in entries:
@@ -592,7 +616,8 @@
                   output_marks=out_marks, raw_marks=raw, entries=entries, starts=start_stamps,
                   closes=close_stamps, input_cycles=beat_cycles, cycles=total_cycles,
                   open_at_end=open_at_end, delay=delay, latency=latency,
-                  output_cycles=output_cycles, max_sector_queue=max_queue)
+                  output_cycles=output_cycles, max_sector_queue=max_queue,
+                  ta_bytes=policy["ta_bytes"])
 
 
 def _max_in_flight(stamps, delay, beat_cycles, pop_times):
diff -ruN a/model/test_ta_bytes.py b/model/test_ta_bytes.py
--- a/model/test_ta_bytes.py
+++ b/model/test_ta_bytes.py
@@ -0,0 +1,202 @@
+import unittest
+
+import rcd_model as m
+import numpy as np
+from channel import Stream
+
+TAPS = [1, 0, -1] if m.TA_STATES >= 16 else [1, -1]
+SCALE = 16
+SECTOR_BYTES = 64
+GAP_LIMIT = 20
+SHIFT = 30.0
+
+
+def shifted(beats, start, length):
+    offset = np.zeros(2 * beats)
+    offset[2 * start:2 * (start + length)] = SHIFT
+    return offset
+
+
+def flagged_from_marks(result, sector):
+    """Bytes of a sector with a marked beat, from the output marks and its start stamp."""
+    start = result.starts[sector]
+    count = len(result.sectors[sector])
+    marks = result.output_marks
+    return sum(1 for n in range(count) if any(marks[start + 4 * n:start + 4 * n + 4]))
+
+
+class SectorEnds(unittest.TestCase):
+    """TA_BYTES after each way a sector can end, with the FIFO always free."""
+
+    def setUp(self):
+        self.rng = np.random.default_rng(11)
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
+    def check_last(self, result, nbytes):
+        self.assertEqual(len(result.sectors[-1]), nbytes)
+        flagged = flagged_from_marks(result, len(result.sectors) - 1)
+        self.assertGreater(flagged, 0)
+        self.assertLess(flagged, nbytes)
+        self.assertEqual(result.ta_bytes, flagged)
+        self.assertEqual(result.ta_bytes, sum(b[1] for b in result.sectors[-1]))
+
+    def test_reset_value(self):
+        self.stream.idle(10)
+        self.assertEqual(m.simulate(self.cfg, self.stream.cycles()).ta_bytes, 0)
+        self.assertEqual(m.fifo_policy([], [])[1]["ta_bytes"], 0)
+
+    def test_normal_end(self):
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 20, 40))
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 150, 50))
+        result = self.run_stream()
+        self.assertEqual(len(result.sectors), 2)
+        self.check_last(result, SECTOR_BYTES)
+
+    def test_gap_close(self):
+        self.stream.data(4 * SECTOR_BYTES, sync=True)
+        self.stream.data(150, sync=True, offset=shifted(150, 50, 40))
+        result = self.run_stream()
+        self.assertTrue(result.status["gap_close"])
+        self.check_last(result, 37)
+
+    def test_disable_close(self):
+        self.cfg.gap_limit = 0
+        self.stream.data(150, sync=True, offset=shifted(150, 50, 40))
+        self.stream.idle(3)
+        self.stream.idle(1, enable=0)
+        self.stream.idle(10)
+        result = self.run_stream()
+        self.assertTrue(result.status["gap_close"])
+        self.check_last(result, 37)
+
+    def test_sync_end(self):
+        self.cfg.sector_bytes = 2 * SECTOR_BYTES
+        self.stream.data(300, sync=True, offset=shifted(300, 200, 60))
+        self.stream.data(8 * SECTOR_BYTES, sync=True)
+        result = self.run_stream()
+        self.assertTrue(result.status["early_sync"])
+        self.assertEqual(len(result.sectors), 2)
+        first = sum(b[1] for b in result.sectors[0])
+        self.assertEqual(flagged_from_marks(result, 0), first)
+        self.assertGreater(first, 0)
+
+        # the sector that the sync started takes over
+        self.assertEqual(result.ta_bytes, sum(b[1] for b in result.sectors[1]))
+        self.assertNotEqual(result.ta_bytes, first)
+
+        # and a sync that comes too early ends nothing
+        self.setUp()
+        self.stream.data(100, sync=True, offset=shifted(100, 20, 40))
+        self.stream.data(156, sync=True)
+        result = self.run_stream()
+        self.assertTrue(result.status["sync_ignored"])
+        self.check_last(result, SECTOR_BYTES)
+
+    def test_no_complete_byte(self):
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
+        self.stream.idle(300)
+        self.stream.data(3, sync=True, offset=SHIFT)
+        result = self.run_stream()
+        self.assertTrue(result.status["gap_close"])
+        self.assertEqual(len(result.sectors), 1)
+        self.check_last(result, SECTOR_BYTES)
+
+        # the same, closed by clearing ENABLE
+        self.setUp()
+        self.cfg.gap_limit = 0
+        self.stream.data(4 * SECTOR_BYTES, sync=True, offset=shifted(256, 100, 40))
+        self.stream.idle(300)
+        self.stream.data(2, sync=True, offset=SHIFT)
+        self.stream.idle(1, enable=0)
+        result = self.run_stream()
+        self.assertEqual(len(result.sectors), 1)
+        self.check_last(result, SECTOR_BYTES)
+
+
+def entry(flags, first=False, last=False):
+    """A FIFO entry row of bytes with the given TA flags, flagged junk in its unused bytes."""
+    word = (len(flags) - 1) << 44
+    for n in range(4):
+        if n < len(flags):
+            byte = (int(first and n == 0) << 10) | (int(last and n == len(flags) - 1) << 9) | (flags[n] << 8) | n
+        else:
+            byte = 0x1FF
+        word |= byte << (11 * n)
+    return (word, 0, int(first), int(last))
+
+
+def sector(flags):
+    """Entries of one sector of len(flags) bytes."""
+    rows = []
+    for n in range(0, len(flags), 4):
+        rows.append(entry(flags[n:n + 4], first=n == 0, last=n + 4 >= len(flags)))
+    return rows
+
+
+class WriteSide(unittest.TestCase):
+    """TA_BYTES under the overflow rules and the resets, on given entries."""
+
+    def setUp(self):
+        self.marked = sector([1, 1, 0, 1] + [0] * 8 + [1, 0, 1, 0])         # 5 of 16
+        self.other = sector([0, 1, 1, 1] * 4 + [1, 1])                     # 14 of 18
+        self.free = [m.FIFO_DEPTH] * 9
+
+    def policy(self, rows, free=None, resets=None, value=0):
+        return m.fifo_policy(rows, free or [m.FIFO_DEPTH] * len(rows), resets, value)[1]
+
+    def test_normal_and_partial_entries(self):
+        self.assertEqual(self.policy(self.marked)["ta_bytes"], 5)
+        self.assertEqual(self.policy(self.marked + self.other)["ta_bytes"], 14)
+        self.assertEqual(self.policy(self.other + self.marked)["ta_bytes"], 5)
+
+    def test_dropped_whole(self):
+        for free in (0, 1):
+            status = self.policy(self.marked + self.other, [m.FIFO_DEPTH] * 4 + [free] * 5)
+            self.assertEqual(status["drop_count"], 1)
+            self.assertEqual(status["ta_bytes"], 5)
+
+    def test_overflow_cut(self):
+        # one free entry at the third entry of the second sector closes it there
+        free = [m.FIFO_DEPTH] * 4 + [3, 2, 1, 1, 1]
+        written, status = m.fifo_policy(self.marked + self.other, free)
+        self.assertTrue(status["fifo_overflow"])
+        self.assertEqual(len(written), 7)
+        self.assertEqual(status["ta_bytes"], 3 * 3)
+
+    def test_rrst_in_sector(self):
+        status = self.policy(self.marked + self.other, resets={6: "rrst"}, value=9)
+        self.assertEqual(status["ta_bytes"], 0)
+
+        # 0 until the next sector is complete, which counts from its own first entry
+        status = self.policy(self.marked + self.other[:3], resets={6: "rrst"})
+        self.assertEqual(status["ta_bytes"], 0)
+        status = self.policy(self.marked + self.other[:3] + self.marked, resets={6: "rrst"})
+        self.assertEqual(status["ta_bytes"], 5)
+
+    def test_crst_in_sector(self):
+        status = self.policy(self.marked + self.other, resets={6: "crst"})
+        self.assertEqual(status["ta_bytes"], 5)
+        status = self.policy(self.marked + self.other + self.marked, resets={6: "crst"})
+        self.assertEqual(status["ta_bytes"], 5)
+        status = self.policy(self.other[:3] + self.marked, resets={2: "crst"})
+        self.assertEqual(status["ta_bytes"], 5)
+
+        # a sector whose closing entry is written before the reset counts
+        status = self.policy(self.marked + self.other, resets={9: "crst"})
+        self.assertEqual(status["ta_bytes"], 14)
+
+    def test_largest_count(self):
+        status = self.policy(sector([1] * m.SECTOR_MAX_BYTES))
+        self.assertEqual(status["ta_bytes"], 4096)
+
+
+if __name__ == "__main__":
+    unittest.main()
diff -ruN a/model/test_units.py b/model/test_units.py
--- a/model/test_units.py
+++ b/model/test_units.py
@@ -103,7 +103,7 @@
         self.assertTrue(written[2][3])
         self.assertEqual((written[2][0] >> (11 * 3 + 9)) & 1, 1)
         self.assertEqual(written[3], entries[6])
-        self.assertEqual(status, {"fifo_overflow": True, "sector_dropped": True, "drop_count": 1})
+        self.assertEqual(status, {"fifo_overflow": True, "sector_dropped": True, "drop_count": 1, "ta_bytes": 0})
 
 
 class Runs(unittest.TestCase):
diff -ruN a/tb/lakina_rcd_tb.sv b/tb/lakina_rcd_tb.sv
--- a/tb/lakina_rcd_tb.sv
+++ b/tb/lakina_rcd_tb.sv
@@ -8,6 +8,7 @@
   localparam int SECT_MAX   = 256;
   localparam int MAX_ERRORS = 8;
   localparam int TA_ENTRIES = 2 * rcd_pkg::TA_STATES;
+  localparam int IN_FLIGHT  = 36;        // FIFO entries written and not yet delivered, at most
 
   localparam logic [11:0] CTRL         = 12'h000;
   localparam logic [11:0] SECTOR_BYTES = 12'h001;
@@ -18,10 +19,11 @@
   localparam logic [11:0] DELAY        = 12'h006;
   localparam logic [11:0] STATUS       = 12'h008;
   localparam logic [11:0] DROP_COUNT   = 12'h009;
+  localparam logic [11:0] TA_BYTES     = 12'h00A;
   localparam logic [11:0] ID           = 12'h00F;
   localparam logic [11:0] NORMAL_TGT   = 12'h100;
   localparam logic [11:0] TA_TGT       = 12'h200;
-  localparam logic [31:0] ID_VALUE     = 32'h5243_4401;
+  localparam logic [31:0] ID_VALUE     = 32'h5243_4402;
 
   localparam int BIT_EARLY    = 8;
   localparam int BIT_OVERFLOW = 12;
@@ -193,6 +195,7 @@
 
   int          sec_first [0:SECT_MAX-1];
   int          sec_len   [0:SECT_MAX-1];
+  int          sec_ta    [0:SECT_MAX-1];
   int          n_sect;
 
   function automatic string case_file(input int seg, input string name);
@@ -241,6 +244,11 @@
         sec_len[count-1] = i - sec_first[count-1] + 1;
     end
     n_sect = count;
+    for (int j = 0; j < count && j < SECT_MAX; j++) begin
+      sec_ta[j] = 0;
+      for (int i = 0; i < sec_len[j]; i++)
+        sec_ta[j] += exp_mem[sec_first[j] + i][8];
+    end
     if (count != seg_sectors)
       fail($sformatf("%s: %0d sectors in expect.mem, info says %0d", seg_name, count, seg_sectors));
     comparator_arm();
@@ -601,6 +609,11 @@
   int          n_cut;
   int          n_skip_events;
   int          seg_bytes_seen;
+  int          cur_ta;
+  int          ta_want;         // TA_BYTES as the last sector with cb_last left it
+  bit          ta_known;        // cleared by a crst_n that may have cut a written sector
+  int          ta_before;       // ta_want when the segment was armed
+  int          last_len;
 
   task automatic set_policy(input bit skip_any, input bit skip_reset, input int max_skip,
                             input bit cut, input bit trunc, input bit tail);
@@ -625,6 +638,7 @@
     n_cut = 0;
     n_skip_events = 0;
     seg_bytes_seen = 0;
+    ta_before = ta_want;
     cmp_on = 1;
   endtask
 
@@ -749,11 +763,17 @@
       fail($sformatf("%s: cb_first inside an open sector after %0d bytes", seg_name, cur_n));
       cur_n = 0;
     end
+    if (cur_n == 0)
+      cur_ta = 0;
     if (cur_n < 4096) begin
       cur[cur_n] = b;
       cur_n++;
     end
+    cur_ta += b[8];
     if (b[9]) begin
+      ta_want = cur_ta;
+      ta_known = 1;
+      last_len = cur_n;
       if (cmp_framing_only) begin
         cur_open = 0;
         cur_n = 0;
@@ -805,6 +825,124 @@
              seg_name, n_complete, n_trunc, n_cut, n_skipped, seg_bytes_seen);
   endtask
 
+  // TA_BYTES IN TRAFFIC
+  // A read may return the count of the last sector delivered whole before the request,
+  // of any later sector whose closing entry can have been written by the acknowledge, or
+  // the value before the segment if no sector has been delivered yet. The buffer holds 32
+  // entries and the read side a few more, so no sector lies beyond IN_FLIGHT entries of
+  // the byte port. For runs without dropped or cut sectors only.
+  task automatic poll_ta_bytes();
+    logic [31:0] value;
+    int low;
+    int high;
+    int entries;
+    int polls;
+    int moves;
+    logic [31:0] previous;
+    bit ok;
+    polls = 0;
+    moves = 0;
+    previous = ta_before;
+    while (!(play_done && es >= n_sect && !cur_open)) begin
+      low = es - 1;
+      reg_read(TA_BYTES, value);
+      polls++;
+      high = es;
+      if (es < n_sect) begin
+        entries = (sec_len[es] + 3) / 4 - (cur_open ? cur_n / 4 : 0);
+        for (int k = es + 1; k < n_sect; k++) begin
+          entries += (sec_len[k] + 3) / 4;
+          if (entries > IN_FLIGHT)
+            break;
+          high = k;
+        end
+      end
+      ok = low < 0 && value == ta_before;
+      for (int k = (low < 0 ? 0 : low); k <= high && k < n_sect; k++)
+        ok |= value == sec_ta[k];
+      if (!ok)
+        fail($sformatf("%s: TA_BYTES reads %0d in traffic, sectors %0d to %0d delivered or in flight", seg_name,
+                       value, low, high));
+      if (value != previous)
+        moves++;
+      previous = value;
+      repeat (2) @(negedge regclk);
+    end
+    $display("%0.1f ns %s: %0d TA_BYTES reads in traffic, %0d changes seen", $realtime, seg_name, polls, moves);
+  endtask
+
+  // BENCH-MADE BEATS
+  // Sectors whose bytes no case predicts: random samples, with a shift of 30 per sample
+  // on the beats that the TA detector must mark. The byte port is checked for framing,
+  // and TA_BYTES against the flags of the bytes delivered.
+  int          made_lines;
+  bit          made_marker;
+
+  task automatic make_start();
+    made_lines = 0;
+    made_marker = 0;
+  endtask
+
+  task automatic make_beats(input int count, input bit sync, input int shift_from = 0, input int shift_beats = 0,
+                            input int sync_at = -1);
+    int unsigned r;
+    logic [7:0] offset;
+    for (int i = 0; i < count; i++) begin
+      r = traffic_random();
+      offset = (i >= shift_from && i < shift_from + shift_beats) ? 8'd30 : 8'd0;
+      stim_mem[made_lines] = {1'b0, made_marker, 1'b1, (sync && i == 0) || i == sync_at,
+                              r[7:0] % 8'd61 - 8'd30 + offset, r[15:8] % 8'd61 - 8'd30 + offset};
+      made_marker = 0;
+      made_lines++;
+    end
+  endtask
+
+  task automatic make_idle(input int count);
+    for (int i = 0; i < count; i++) begin
+      stim_mem[made_lines] = {1'b0, made_marker, 18'd0};
+      made_marker = 0;
+      made_lines++;
+    end
+  endtask
+
+  task automatic make_marker();
+    made_marker = 1;
+  endtask
+
+  task automatic play_made(input string name, input bit [31:0] pauses = 0);
+    make_idle(1);
+    stim_mem[made_lines] = 20'h80000;
+    seg_name = name;
+    seg_lines = made_lines;
+    n_sect = 0;
+    comparator_arm();
+    cmp_framing_only = 1;
+    start_play(pauses);
+  endtask
+
+  // At rest after bench-made beats: the input stage has drained, and the byte port holds
+  // no open sector.
+  task automatic settle_made(input int sectors, input real timeout = 60000.0);
+    realtime start;
+    wait_play_done(timeout);
+    wait_not_busy(timeout);
+    start = $realtime;
+    while (n_opened < sectors || cur_open) begin
+      #10;
+      if ($realtime - start > timeout) begin
+        fail($sformatf("%s: %0d of %0d sectors delivered", seg_name, n_opened, sectors));
+        break;
+      end
+    end
+    #100;
+    $display("%0.1f ns %s: %0d sectors, the last %0d bytes with %0d flagged", $realtime, seg_name, n_opened, last_len,
+             ta_want);
+    if (n_opened != sectors)
+      fail($sformatf("%s: %0d sectors delivered, %0d expected", seg_name, n_opened, sectors));
+    cmp_framing_only = 0;
+    cmp_on = 0;
+  endtask
+
   // RESETS
   task automatic assert_resets(input bit r, input bit c, input bit g);
     if (r)
@@ -816,6 +954,11 @@
       reg_abort = 1;
       drop_request();
     end
+    if (r) begin
+      ta_want = 0;
+      ta_known = 1;
+    end else if (c)
+      ta_known = 0;
     if (r || c)
       note_reset();
   endtask
@@ -914,10 +1057,19 @@
       fail($sformatf("%s: STATUS sticky bits %06b after writing ones", seg_name, value[13:8]));
   endtask
 
+  // Only at rest: every written sector has reached the byte port.
+  task automatic check_ta_bytes(input string what);
+    if (!ta_known)
+      fail($sformatf("%s: TA_BYTES checked after a crst_n that may have cut a written sector", what));
+    else
+      reg_expect(TA_BYTES, ta_want, $sformatf("%s: TA_BYTES", what));
+  endtask
+
   task automatic finish_segment(input logic [13:8] mask = 6'b111111);
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8], mask);
   endtask
 
@@ -934,6 +1086,7 @@
     reg_expect(DELAY, 32'd50, text);
     reg_expect(STATUS, 32'h0, text);
     reg_expect(DROP_COUNT, 32'h0, text);
+    reg_expect(TA_BYTES, 32'h0, text);
     reg_expect(ID, ID_VALUE, $sformatf("%s: ID", what));
     for (int n = 0; n < 32; n++)
       reg_expect(NORMAL_TGT + n, 32'h0, $sformatf("%s: reset value of NORMAL_TARGET[%0d]", what, n));
@@ -957,11 +1110,13 @@
     figure_on = 1;
     start = $realtime;
     start_play(0);
+    poll_ta_bytes();
     wait_play_done();
     figure_on = 0;
     wait_delivered();
     stop = $realtime;
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8]);
     bits = 8 * longint'(seg_bytes_seen);
     figure = sector_cycles > 0 ? (1000 * bits) / sector_cycles : 0;
@@ -981,6 +1136,7 @@
     ready_pct = 70;
     apply_regs(1);
     start_play(0);
+    poll_ta_bytes();
     finish_segment();
 
     full_reset(30.0);
@@ -1010,6 +1166,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     reg_expect(STATUS, seg_status & 32'h0000_3F00, "early_sync status");
 
     // one sticky bit at a time; a zero write clears nothing
@@ -1021,11 +1178,67 @@
       value[b] = 1'b0;
       reg_expect(STATUS, value, $sformatf("STATUS after clearing bit %0d", b));
     end
+
+    // gap close after 202 beats, with a sync at beat 150 that comes too early to count
+    ready_mode = 0;
+    make_start();
+    make_beats(202, 1, 100, 40, 150);
+    make_idle(40);
+    play_made("early_sync gap close");
+    settle_made(1);
+    if (last_len != 50 || ta_want == 0)
+      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 50 with some flagged", seg_name, last_len, ta_want));
+    check_ta_bytes(seg_name);
+    check_status(6'b000110);
+
+    // a sync 300 beats in ends the sector, and the next one ends with no complete byte
+    make_start();
+    make_beats(300, 1, 40, 40);
+    make_beats(3, 1);
+    make_idle(40);
+    play_made("early_sync sync end");
+    settle_made(1);
+    if (last_len != 75 || ta_want == 0)
+      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 75 with some flagged", seg_name, last_len, ta_want));
+    check_ta_bytes(seg_name);
+    check_status(6'b000011);
+
+    // ENABLE cleared while the samples pause inside a sector, with the gap close off
+    reg_write(GAP_LIMIT, 32'd0);
+    make_start();
+    make_beats(150, 1, 0, 30);
+    make_marker();
+    make_idle(20);
+    play_made("early_sync disable", 32'b1);
+    wait_marker(1);
+    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, 32'h3);
+    release_marker();
+    settle_made(1);
+    if (last_len != 37 || ta_want == 0)
+      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 37 with some flagged", seg_name, last_len, ta_want));
+    check_ta_bytes(seg_name);
+
+    // the same with two beats, so that nothing is written
+    make_start();
+    make_beats(2, 1, 0, 2);
+    make_marker();
+    make_idle(20);
+    play_made("early_sync disable, no byte", 32'b1);
+    wait_marker(1);
+    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, 32'h3);
+    release_marker();
+    settle_made(0);
+    check_ta_bytes(seg_name);
+    check_status(6'b000010);
+    reg_write(GAP_LIMIT, 32'd16);
   endtask
 
   task automatic run_overflow();
     logic [31:0] status;
     logic [31:0] drops;
+    logic [31:0] held;
     realtime start;
     load_segment(0);
     set_policy(1, 0, 0, 0, 1, 0);
@@ -1043,6 +1256,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
 
     reg_read(STATUS, status);
     reg_read(DROP_COUNT, drops);
@@ -1070,6 +1284,38 @@
     reg_expect(DROP_COUNT, drops, "DROP_COUNT after writes to other registers");
     reg_write(DROP_COUNT, 32'h0000_1234);
     reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
+
+    // The segment again with the byte port held throughout. The second sector is cut by
+    // overflow and every later one is dropped whole, so TA_BYTES keeps the cut count.
+    load_segment(0);
+    ready_mode = 2;
+    start_play(0);
+    wait_play_done();
+    wait_not_busy();
+    #500.0;
+    reg_read(TA_BYTES, held);
+    ready_mode = 0;
+    start = $realtime;
+    while (n_opened < 2 || cur_open) begin
+      #10;
+      if ($realtime - start > 10000.0) begin
+        fail("overflow, port held: the buffered sectors never came out");
+        break;
+      end
+    end
+    #200.0;
+    reg_read(DROP_COUNT, drops);
+    $display("overflow, port held: %0d bytes cut by overflow with %0d flagged, %0d dropped whole", last_len, ta_want,
+             drops);
+    if (n_complete != 1 || n_trunc != 1 || ta_want == 0)
+      fail($sformatf("overflow, port held: %0d complete and %0d truncated sectors, %0d flagged bytes; the case needs 1, 1 and some",
+                     n_complete, n_trunc, ta_want));
+    if (drops !== n_sect - 2)
+      fail($sformatf("overflow, port held: DROP_COUNT %0d, %0d sectors missing at the byte port", drops, n_sect - 2));
+    if (held !== ta_want)
+      fail($sformatf("overflow, port held: TA_BYTES %0d before the cut sector came out, it has %0d flagged bytes",
+                     held, ta_want));
+    check_ta_bytes("overflow, port held");
   endtask
 
   task automatic run_marks();
@@ -1081,14 +1327,35 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     reg_expect(STATUS, seg_status & 32'h0000_3F00, "marks status");
     if (!seg_status[11])
       fail("marks: the case does not fill the mark queue");
     reg_write(STATUS, 32'h1 << 11);
     reg_expect(STATUS, 32'h0, "STATUS after clearing MARK_QUEUE_FULL");
+
+    reg_write(TA_BYTES, 32'h0);
+    reg_expect(TA_BYTES, ta_want, "TA_BYTES after writing 0");
+    reg_write(TA_BYTES, 32'hFFFF_FFFF);
+    reg_expect(TA_BYTES, ta_want, "TA_BYTES after writing ones");
+
+    // one sector of 4,096 bytes, every beat marked
+    reg_write(CTRL, 32'h0);
+    wait_not_busy();
+    reg_write(SECTOR_BYTES, 32'd4096);
+    reg_write(TA_THRESH, 32'h0);
+    reg_write(CTRL, 32'h3);
+    make_start();
+    make_beats(16384, 1);
+    play_made("marks 4096 bytes");
+    settle_made(1);
+    if (last_len != 4096 || ta_want != 4096)
+      fail($sformatf("%s: %0d bytes, %0d flagged", seg_name, last_len, ta_want));
+    check_ta_bytes(seg_name);
   endtask
 
   task automatic run_delays();
+    int syncs;
     logic [31:0] value;
     logic [31:0] window;
     logic [31:0] extend;
@@ -1123,6 +1390,7 @@
         fail($sformatf("%s: BUSY fell before the ignored writes were checked", seg_name));
       wait_delivered();
       wait_not_busy();
+      check_ta_bytes(seg_name);
       check_status(seg_status[13:8]);
 
       // restart with the new delay, no reset
@@ -1133,7 +1401,38 @@
     end
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8]);
+
+    // Segment 2 again up to its third sync, with the byte port held, so that both sectors
+    // wait in the buffer with their closing entries written. A crst_n then clears the
+    // buffer, and TA_BYTES keeps the count of the second sector.
+    reg_write(CTRL, 32'h0);
+    wait_not_busy();
+    load_segment(2);
+    apply_regs(1);
+    syncs = 0;
+    for (int i = 0; i < seg_lines && syncs < 3; i++)
+      if (stim_mem[i][17:16] == 2'b11) begin
+        syncs++;
+        if (syncs == 3)
+          stim_mem[i] = 20'h80000;
+      end
+    ready_mode = 2;
+    start_play(0);
+    wait_play_done();
+    wait_not_busy();
+    #500.0;
+    reg_expect(TA_BYTES, sec_ta[1], "delays, port held: TA_BYTES");
+    cmp_on = 0;
+    assert_resets(0, 1, 0);
+    #8.0;
+    crst_n = 1'b1;
+    ready_mode = 0;
+    #500.0;
+    reg_expect(TA_BYTES, sec_ta[1], "delays, crst_n after the closing entries: TA_BYTES");
+    ta_want = sec_ta[1];
+    ta_known = 1;
   endtask
 
   // TEST MODES
@@ -1310,16 +1609,16 @@
 
   task automatic run_regs();
     logic [31:0] value;
-    logic [11:0] unmapped [0:21];
+    logic [11:0] unmapped [0:20];
     logic [8:0]  ideal;
 
     expect_reset_values("regs");
 
     // unmapped addresses read 0, also after writes
-    unmapped = '{12'h007, 12'h00A, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h010, 12'h011,
+    unmapped = '{12'h007, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h010, 12'h011,
                  12'h080, 12'h0FF, 12'h120, 12'h1FF, 12'h220, 12'h2FF, 12'h300, 12'h400,
                  12'h800, 12'h900, 12'hA00, 12'hB0F, 12'h301, 12'hFFF};
-    for (int i = 0; i < 22; i++) begin
+    for (int i = 0; i < 21; i++) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF);
       reg_expect(unmapped[i], 32'h0, "unmapped address");
     end
@@ -1343,6 +1642,8 @@
     reg_expect(STATUS, 32'h0, "STATUS after writing ones");
     reg_write(DROP_COUNT, 32'hFFFF_FFFF);
     reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
+    reg_write(TA_BYTES, 32'hFFFF_FFFF);
+    reg_expect(TA_BYTES, 32'h0, "TA_BYTES after a write");
 
     // clamps and unused bits, each written and read back to back
     begin
@@ -1522,6 +1823,7 @@
     reg_expect(CTRL, 32'h0, "CTRL after rrst_n");
     reg_expect(SECTOR_BYTES, 32'd512, "SECTOR_BYTES after rrst_n");
     reg_expect(DELAY, 32'd50, "DELAY after rrst_n");
+    reg_expect(TA_BYTES, 32'd0, "TA_BYTES after rrst_n");
 
     // rclk stopped and rrst_n asserted at points across one register handshake
     for (int k = 0; k < 24; k++) begin
@@ -1588,6 +1890,33 @@
     apply_regs(1);
     start_play(0);
     finish_segment();
+
+    // rrst_n while the third sector of segment 3 is at the byte port, with the count of
+    // a marked sector in TA_BYTES; the count of sector 1, 2 or 3 may be in place
+    load_segment(3);
+    set_policy(0, 0, 0, 1, 0, 1);
+    start_play(0);
+    wait (n_opened >= 3);
+    #20.0;
+    reg_read(TA_BYTES, value);
+    if (value != sec_ta[1] && value != sec_ta[2] && value != sec_ta[3])
+      fail($sformatf("reset_rclk: TA_BYTES reads %0d in the third sector of segment 3", value));
+    if (value == 0)
+      fail("reset_rclk: TA_BYTES reads 0 before the reset, the case does not test its clearing");
+    assert_resets(1, 0, 0);
+    close_cut_segment(2);
+    #8.0;
+    rrst_n = 1'b1;
+    wait_play_done();
+    wait_not_busy();
+    check_ta_bytes("reset_rclk after rrst_n in a sector");
+
+    // 0 until the first sector of segment 2 is complete
+    load_segment(2);
+    apply_regs(1);
+    start_play(0);
+    poll_ta_bytes();
+    finish_segment();
   endtask
 
   task automatic run_reset_cclk();
@@ -1629,9 +1958,46 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8], 6'b001111);
     if (n_cut < 12)
       fail($sformatf("reset_cclk: only %0d sectors cut by crst_n, the sweep missed its sectors", n_cut));
+
+    // crst_n early in a marked sector, then a whole sector after a pause
+    make_start();
+    make_beats(256, 1, 0, 100);
+    make_idle(10);
+    make_marker();
+    make_beats(256, 1, 150, 60);
+    play_made("reset_cclk crst_n in a sector", 32'b1);
+    wait (n_opened >= 1 && cur_n >= 8);
+    do
+      @(negedge cclk);
+    while (cb_valid !== 1'b0);
+
+    // With cb_ready high, cb_valid low means that the write side is at most two entries
+    // beyond the bytes delivered. The closing entry is then at least ten entries away,
+    // 190 ns at full rate, so the reset cuts the sector before it is written.
+    if (cur_n > 16)
+      fail($sformatf("%s: first gap after %0d bytes, too close to the closing entry", seg_name, cur_n));
+    $display("%0.1f ns %s: crst_n after %0d bytes", $realtime, seg_name, cur_n);
+    assert_resets(0, 1, 0);
+    ta_known = 1;
+    #8.0;
+    crst_n = 1'b1;
+    wait_marker(1);
+    wait_not_busy();
+    #200.0;
+    if (n_opened != 1)
+      fail($sformatf("%s: %0d sectors delivered", seg_name, n_opened));
+    check_ta_bytes(seg_name);
+
+    seg_name = "reset_cclk sector after the cut";
+    release_marker();
+    settle_made(2);
+    if (last_len != 64 || ta_want == 0)
+      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 64 with some flagged", seg_name, last_len, ta_want));
+    check_ta_bytes(seg_name);
   endtask
 
   task automatic run_reset_reg();
@@ -1894,6 +2260,9 @@
     edge_reset = 0;
     valid_seen = 0;
     bytes_total = 0;
+    ta_want = 0;
+    ta_known = 1;
+    cur_ta = 0;
     set_policy(0, 0, 0, 0, 0, 0);
     comparator_arm();
     cmp_on = 0;
diff -ruN a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -152,7 +152,7 @@
 
     // CONFIGURATION
     reg_access(1'b0, 12'h00F, '0, data);
-    if (data !== 32'h5243_4401) begin
+    if (data !== 32'h5243_4402) begin
       $display("FOURSTATE ID reads 0x%08h", data);
       errors++;
     end
diff -ruN a/tests/unit/infra/fifo_tb.sv b/tests/unit/infra/fifo_tb.sv
--- a/tests/unit/infra/fifo_tb.sv
+++ b/tests/unit/infra/fifo_tb.sv
@@ -33,6 +33,8 @@
   logic        cb_ready = 1'b0;
   logic        st_overflow;
   logic        st_dropped;
+  logic        ta_done;
+  logic [12:0] ta_count;
   logic        cb_valid;
   logic [7:0]  cb_data;
   logic        cb_ta;
@@ -52,6 +54,8 @@
     .cb_ready    (cb_ready),
     .st_overflow (st_overflow),
     .st_dropped  (st_dropped),
+    .ta_done     (ta_done),
+    .ta_count    (ta_count),
     .cb_valid    (cb_valid),
     .cb_data     (cb_data),
     .cb_ta       (cb_ta),
@@ -108,8 +112,9 @@
       count = (total - 4 * e > 4) ? 4 : total - 4 * e;
       word = '0;
       word[45:44] = 2'(count - 1);
-      for (int n = 0; n < count; n++)
-        word[11 * n +: 11] = byte_of(sector, 4 * e + n, total);
+      // unused bytes carry junk with the TA flag set, which no count may take
+      for (int n = 0; n < 4; n++)
+        word[11 * n +: 11] = (n < count) ? byte_of(sector, 4 * e + n, total) : 11'h1A5;
       @(posedge wr_clk);
       #0.1;
       if (writer_abort)
@@ -135,6 +140,22 @@
   bit  last_first = 1'b0;
   int  overflow_count = 0;
   int  dropped_count = 0;
+  bit  last_last = 1'b0;
+  int  ta_dones = 0;
+
+  // Flagged bytes among those written of a sector, up to its closing entry.
+  function automatic int ta_written(int sector);
+    int written;
+    int flagged;
+    written = sector_close[sector] >= 0 ? 4 * sector_close[sector] + 4 : sector_bytes[sector];
+    flagged = 0;
+    for (int n = 0; n < written; n++) begin
+      logic [10:0] value;
+      value = byte_of(sector, n, sector_bytes[sector]);
+      flagged += value[8];
+    end
+    return flagged;
+  endfunction
 
   always @(posedge wr_clk) begin
     if (st_dropped) begin
@@ -151,9 +172,20 @@
       else
         sector_close[last_sector] = last_index;
     end
+    if (ta_done) begin
+      ta_dones++;
+      if (last_sector < 0 || !(last_last || st_overflow))
+        fail("ta_done without a closing entry in the cycle before");
+      else if (ta_count !== ta_written(last_sector))
+        fail($sformatf("sector %0d: ta_count %0d, %0d flagged bytes written", last_sector, ta_count,
+                       ta_written(last_sector)));
+    end else if (last_sector >= 0 && last_last && !sector_dropped[last_sector] && sector_close[last_sector] < 0 &&
+                 !reset_zone)
+      fail($sformatf("sector %0d: no ta_done after its last entry", last_sector));
     last_sector = ent_valid ? entry_sector : -1;
     last_index = entry_index;
     last_first = ent_first;
+    last_last = ent_last;
   end
 
   // BYTE PORT CHECKER
@@ -295,6 +327,8 @@
     end
     $display("sectors %0d: complete %0d, truncated %0d, dropped %0d, lost to reset %0d; bytes %0d",
              sector_count, complete, truncated, dropped, lost, bytes_seen);
+    if (ta_dones < complete + truncated)
+      fail($sformatf("%0d ta_done pulses for %0d sectors delivered", ta_dones, complete + truncated));
   endtask
 
   // TESTS
diff -ruN a/tests/unit/infra/regs_tb.sv b/tests/unit/infra/regs_tb.sv
--- a/tests/unit/infra/regs_tb.sv
+++ b/tests/unit/infra/regs_tb.sv
@@ -77,6 +77,20 @@
   assign events_at_write = fire_at_write & {6{serving & current_we & (current_addr == ADDR_STATUS)}};
   assign drop_pulse = events[5] | events_at_write[5] | (drop_at_clear & serving & current_we & (current_addr == ADDR_DROP_COUNT));
 
+  // TA byte count from the FIFO write side: a pulse at any cycle, or one placed exactly
+  // in the serve cycle of a read of TA_BYTES.
+  logic        ta_done;
+  logic [12:0] ta_count;
+  logic        ta_pulse = 1'b0;
+  logic [12:0] ta_value = '0;
+  bit          ta_at_serve = 1'b0;
+  bit   [12:0] ta_serve_value;
+  logic        ta_serve_fire;
+
+  assign ta_serve_fire = ta_at_serve & serving & ~current_we & (current_addr == ADDR_TA_BYTES);
+  assign ta_done = ta_pulse | ta_serve_fire;
+  assign ta_count = ta_serve_fire ? ta_serve_value : ta_value;
+
   rcd_regs dut (
     .reg_clk          (regclk),
     .regrst_n         (regrst_n),
@@ -114,7 +128,9 @@
     .st_sync_ignored  (events[2] | events_at_write[2]),
     .st_mark_full     (events[3] | events_at_write[3]),
     .st_overflow      (events[4] | events_at_write[4]),
-    .st_dropped       (drop_pulse)
+    .st_dropped       (drop_pulse),
+    .ta_done          (ta_done),
+    .ta_count         (ta_count)
   );
 
   // TARGET TABLES OF THE DETECTORS
@@ -147,6 +163,12 @@
   int        model_drops;
   int        restarts = 0;
   int        restarts_expected = 0;
+  bit [12:0] model_ta_bytes;
+  bit [12:0] served_ta;
+  bit        ta_updated_last;
+  int        served_in_update = 0;
+  int        served_after_update = 0;
+  bit        ta_new_in_update = 1'b0;   // bad input: expects the new count in the update cycle
 
   task automatic fail(string what);
     errors++;
@@ -162,6 +184,8 @@
     model[ADDR_GAP_LIMIT] = RESET_GAP_LIMIT;
     model_status = '0;
     model_drops = 0;
+    model_ta_bytes = '0;
+    ta_updated_last = 1'b0;
     for (int n = 0; n < 32; n++) begin
       model_normal[n] = '0;
       model_ta[n] = '0;
@@ -187,6 +211,7 @@
       ADDR_DELAY:      return model[ADDR_TA_WINDOW] + (model[ADDR_TA_EXTEND] & 32'h3FF) + DELAY_EXTRA;
       ADDR_STATUS:     return {18'd0, model_status, 7'd0, busy};
       ADDR_DROP_COUNT: return model_drops;
+      ADDR_TA_BYTES:   return model_ta_bytes;
       ADDR_ID:         return ID_VALUE;
       default:         return 0;
     endcase
@@ -249,6 +274,18 @@
         model_drops = drop_pulse;
       else if (drop_pulse && model_drops < 65535)
         model_drops++;
+
+      // A read served in the cycle of an update sees the count from before it.
+      if (serving && !current_we && current_addr == ADDR_TA_BYTES) begin
+        served_ta = (ta_done && ta_new_in_update) ? ta_count : model_ta_bytes;
+        if (ta_done)
+          served_in_update++;
+        else if (ta_updated_last)
+          served_after_update++;
+      end
+      ta_updated_last = ta_done;
+      if (ta_done)
+        model_ta_bytes = ta_count;
     end
   end
 
@@ -550,6 +587,92 @@
     read_all("after the first-cycle accesses");
   endtask
 
+  task automatic ta_read_check(string where);
+    bit [31:0] value;
+    access(1'b0, ADDR_TA_BYTES, $urandom, value);
+    if (value !== {19'd0, served_ta})
+      fail($sformatf("%s: TA_BYTES reads %0d, the count in its serve cycle was %0d", where, value, served_ta));
+  endtask
+
+  task automatic ta_pulse_at(bit [12:0] value);
+    @(posedge rclk);
+    #0.1;
+    ta_pulse = 1'b1;
+    ta_value = value;
+    @(posedge rclk);
+    #0.1;
+    ta_pulse = 1'b0;
+    ta_value = 'x;
+  endtask
+
+  task automatic test_ta_bytes();
+    bit [12:0] counts [] = '{13'h1000, 13'h0FFF, 13'h1555, 13'h0AAA, 13'd0, 13'd1};
+    bit        stop;
+    read_check(ADDR_TA_BYTES);
+
+    // every bit, and writes that change nothing
+    foreach (counts[i]) begin
+      ta_pulse_at(counts[i]);
+      idle_cycles(1);
+      read_check(ADDR_TA_BYTES);
+      write(ADDR_TA_BYTES, ~32'(counts[i]));
+      read_check(ADDR_TA_BYTES);
+    end
+
+    // a new count in the serve cycle itself, then the read after it
+    for (int i = 0; i < 20; i++) begin
+      ta_serve_value = 13'($urandom);
+      ta_at_serve = 1'b1;
+      ta_read_check($sformatf("update in the serve cycle %0d", i));
+      ta_at_serve = 1'b0;
+      ta_read_check($sformatf("read after the update %0d", i));
+      if (model_ta_bytes !== ta_serve_value)
+        fail("model: the count placed in the serve cycle was not taken");
+    end
+
+    // random pulses while reads run back to back, so that updates fall at every
+    // distance from the serve cycle
+    stop = 1'b0;
+    fork
+      begin
+        while (!stop) begin
+          @(posedge rclk);
+          #0.1;
+          ta_pulse = $urandom_range(2, 0) == 0;
+          ta_value = 13'($urandom);
+        end
+        ta_pulse = 1'b0;
+      end
+      begin
+        for (int i = 0; i < 200; i++)
+          ta_read_check($sformatf("random pulses, read %0d", i));
+        stop = 1'b1;
+      end
+    join
+    if (served_in_update < 20 || served_after_update < 10)
+      fail($sformatf("only %0d reads served in an update cycle and %0d in the cycle after one", served_in_update,
+                     served_after_update));
+
+    // rrst_n clears the count and a pulse inside the reset is lost; regrst_n keeps it
+    ta_pulse_at(13'h0123);
+    regrst_n = 1'b0;
+    #24;
+    regrst_n = 1'b1;
+    idle_cycles(2);
+    read_check(ADDR_TA_BYTES);
+    if (model_ta_bytes != 13'h0123)
+      fail("model: the count did not survive regrst_n");
+    rrst_n = 1'b0;
+    repeat (4) @(posedge rclk);
+    ta_pulse_at(13'h0456);
+    rrst_n = 1'b1;
+    read_check(ADDR_TA_BYTES);
+    if (model_ta_bytes != 13'd0)
+      fail("model: rrst_n did not clear the count");
+    $display("TA_BYTES: %0d reads served in an update cycle, %0d in the cycle after one", served_in_update,
+             served_after_update);
+  endtask
+
   string test = "map";
 
   initial begin
@@ -561,6 +684,7 @@
     end
     if ($value$plusargs("rclk_ps=%d", rclk_ps))
       rclk_period = rclk_ps / 1000.0;
+    ta_new_in_update = $test$plusargs("ta_new_in_update");
     void'($urandom(seed));
     model_reset();
     #30;
@@ -572,6 +696,7 @@
       "status":  test_status();
       "stopped": test_stopped();
       "resets":  test_resets();
+      "ta_bytes": test_ta_bytes();
       default:   fail({"unknown test ", test});
     endcase
     $display("%0d acknowledges, %0d restarts", acks, restarts);
diff -ruN a/tests/unit/infra/run.sh b/tests/unit/infra/run.sh
--- a/tests/unit/infra/run.sh
+++ b/tests/unit/infra/run.sh
@@ -1,7 +1,7 @@
 #!/usr/bin/env bash
 # Unit benches of the clock controller, output FIFO and register block.
 #   tests/unit/infra/run.sh          every run, fails unless each ends in BENCH PASS
-#   tests/unit/infra/run.sh bad      each planted RTL fault must make its run fail
+#   tests/unit/infra/run.sh bad      each planted RTL fault and each bad bench input must make its run fail
 set -u
 ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
 HERE=$ROOT/tests/unit/infra
@@ -56,6 +56,8 @@
   "+test=stopped"
   "+test=resets"
   "+test=resets +seed=2 +rclk_ps=1667"
+  "+test=ta_bytes"
+  "+test=ta_bytes +seed=2 +rclk_ps=1667"
 )
 
 # PLANTED FAULTS
@@ -73,6 +75,16 @@
   "rcd_reg_file.sv@drop_count_q <= drop_count_q + 16'd1;@drop_count_q <= (drop_count_q + 16'd1) & 16'h7FFF;@regs@+test=status"
   "rcd_sram_32x46.sv@.ren_in    (rd_en),@.ren_in    (~rd_en),@fifo@+test=random"
   "rcd_fifo_write.sv@(ent_data | last_mask)@(ent_data | last_mask | 46'd4)@fifo@+test=overflow"
+  "rcd_reg_file.sv@read_value = {19'd0, ta_bytes_q};@read_value = {19'd0, ta_done ? ta_count : ta_bytes_q};@regs@+test=ta_bytes"
+  "rcd_reg_file.sv@ta_bytes_q <= '0;@ta_bytes_q <= ta_bytes_q;@regs@+test=ta_bytes"
+  "rcd_fifo_write.sv@if (2'(n) <= ent_data[45:44]) begin@if (1'b1) begin@fifo@+test=random"
+  "rcd_fifo_write.sv@ta_done_q <= count_we & (ent_last | close_early);@ta_done_q <= count_we & ent_last;@fifo@+test=overflow"
+)
+
+# BAD BENCH INPUTS
+# bench @ run, each failing on the unchanged RTL
+BAD_ARGS=(
+  "regs@+test=ta_bytes +ta_new_in_update"
 )
 
 failed=0
@@ -105,6 +117,17 @@
       failed=1
     fi
   done
+  for entry in "${BAD_ARGS[@]}"; do
+    IFS='@' read -r bench args <<< "$entry"
+    build $bench "$ROOT/rtl" "$BUILD/$bench" || { echo "FAIL  build of $bench"; failed=1; continue; }
+    result=$(run "$BUILD/$bench/${bench}_tb" $args | grep -m1 'BENCH FAIL')
+    if [ -n "$result" ]; then
+      echo "ok    $bench $args -> $result"
+    else
+      echo "FAIL  $bench $args -> passed"
+      failed=1
+    fi
+  done
   exit $failed
 fi
 
