diff -ruN a/tb/lakina_rcd_tb.sv b/tb/lakina_rcd_tb.sv
--- a/tb/lakina_rcd_tb.sv
+++ b/tb/lakina_rcd_tb.sv
@@ -23,11 +23,12 @@
   localparam logic [11:0] ID           = 12'h00F;
   localparam logic [11:0] NORMAL_TGT   = 12'h100;
   localparam logic [11:0] TA_TGT       = 12'h200;
-  localparam logic [31:0] ID_VALUE     = 32'h5243_4402;
+  localparam logic [31:0] ID_VALUE     = 32'h5243_4403;
 
   localparam int BIT_EARLY    = 8;
   localparam int BIT_OVERFLOW = 12;
   localparam int BIT_DROPPED  = 13;
+  localparam int BIT_SEEN     = 14;
 
   // DUT PORTS
   logic        rclk;
@@ -249,6 +250,12 @@
       for (int i = 0; i < sec_len[j]; i++)
         sec_ta[j] += exp_mem[sec_first[j] + i][8];
     end
+
+    // The model sets TA_SEEN by every flagged byte that it expects.
+    seg_status[BIT_SEEN] = 1'b0;
+    for (int j = 0; j < count && j < SECT_MAX; j++)
+      if (sec_ta[j] > 0)
+        seg_status[BIT_SEEN] = 1'b1;
     if (count != seg_sectors)
       fail($sformatf("%s: %0d sectors in expect.mem, info says %0d", seg_name, count, seg_sectors));
     comparator_arm();
@@ -613,6 +620,11 @@
   int          ta_want;         // TA_BYTES as the last sector with cb_last left it
   bit          ta_known;        // cleared by a crst_n that may have cut a written sector
   int          ta_before;       // ta_want when the segment was armed
+  bit          seen_want;       // a flagged byte was delivered since TA_SEEN was last cleared
+  bit          seen_maybe;      // a crst_n may have cut flagged bytes that were written
+  bit          seg_clean;       // TA_SEEN was clear and known when the segment was armed
+  int          flagged_total;   // flagged bytes delivered
+  int          first_flag;      // first flagged byte of the last sector with one
   int          last_len;
 
   task automatic set_policy(input bit skip_any, input bit skip_reset, input int max_skip,
@@ -639,6 +651,7 @@
     n_skip_events = 0;
     seg_bytes_seen = 0;
     ta_before = ta_want;
+    seg_clean = !seen_want && !seen_maybe;
     cmp_on = 1;
   endtask
 
@@ -769,7 +782,13 @@
       cur[cur_n] = b;
       cur_n++;
     end
+    if (b[8] && cur_ta == 0)
+      first_flag = cur_n - 1;
     cur_ta += b[8];
+    if (b[8]) begin
+      seen_want = 1;
+      flagged_total++;
+    end
     if (b[9]) begin
       ta_want = cur_ta;
       ta_known = 1;
@@ -825,38 +844,55 @@
              seg_name, n_complete, n_trunc, n_cut, n_skipped, seg_bytes_seen);
   endtask
 
-  // TA_BYTES IN TRAFFIC
-  // A read may return the count of the last sector delivered whole before the request,
-  // of any later sector whose closing entry can have been written by the acknowledge, or
-  // the value before the segment if no sector has been delivered yet. The buffer holds 32
-  // entries and the read side a few more, so no sector lies beyond IN_FLIGHT entries of
-  // the byte port. For runs without dropped or cut sectors only.
+  // The last sector whose closing entry can have been written, from the bytes delivered.
+  // The buffer holds 32 entries and the read side a few more, so no sector lies beyond
+  // IN_FLIGHT entries of the byte port.
+  function automatic int last_in_flight();
+    int high;
+    int entries;
+    high = es;
+    if (es < n_sect) begin
+      entries = (sec_len[es] + 3) / 4 - (cur_open ? cur_n / 4 : 0);
+      for (int k = es + 1; k < n_sect; k++) begin
+        entries += (sec_len[k] + 3) / 4;
+        if (entries > IN_FLIGHT)
+          break;
+        high = k;
+      end
+    end
+    return high;
+  endfunction
+
+  // TA_BYTES AND TA_SEEN IN TRAFFIC
+  // A read of TA_BYTES may return the count of the last sector delivered whole before the
+  // request, of any later sector whose closing entry can have been written by the
+  // acknowledge, or the value before the segment if no sector has been delivered yet.
+  // TA_SEEN must be set once a flagged byte has been delivered before the request, may
+  // be set only once a flagged sector can have entries written, and never falls. For
+  // runs without dropped or cut sectors only.
   task automatic poll_ta_bytes();
     logic [31:0] value;
+    logic [31:0] status;
     int low;
     int high;
-    int entries;
     int polls;
     int moves;
+    int early;
     logic [31:0] previous;
     bit ok;
+    bit delivered;
+    bit possible;
+    bit seen_read;
     polls = 0;
     moves = 0;
+    early = 0;
+    seen_read = 0;
     previous = ta_before;
     while (!(play_done && es >= n_sect && !cur_open)) begin
       low = es - 1;
       reg_read(TA_BYTES, value);
       polls++;
-      high = es;
-      if (es < n_sect) begin
-        entries = (sec_len[es] + 3) / 4 - (cur_open ? cur_n / 4 : 0);
-        for (int k = es + 1; k < n_sect; k++) begin
-          entries += (sec_len[k] + 3) / 4;
-          if (entries > IN_FLIGHT)
-            break;
-          high = k;
-        end
-      end
+      high = last_in_flight();
       ok = low < 0 && value == ta_before;
       for (int k = (low < 0 ? 0 : low); k <= high && k < n_sect; k++)
         ok |= value == sec_ta[k];
@@ -866,9 +902,62 @@
       if (value != previous)
         moves++;
       previous = value;
+
+      delivered = seen_want;
+      reg_read(STATUS, status);
+      possible = !seg_clean || seen_want;
+      for (int k = es; k <= last_in_flight() + 1 && k < n_sect; k++)
+        possible |= sec_ta[k] > 0;
+      if (delivered && !status[BIT_SEEN])
+        fail($sformatf("%s: TA_SEEN clear in a read requested after a flagged byte was delivered", seg_name));
+      if (status[BIT_SEEN] && !possible)
+        fail($sformatf("%s: TA_SEEN set before a flagged sector can have been written", seg_name));
+      if (seen_read && !status[BIT_SEEN])
+        fail($sformatf("%s: TA_SEEN fell in traffic without a clear", seg_name));
+      if (status[BIT_SEEN] && !delivered)
+        early++;
+      seen_read |= status[BIT_SEEN];
       repeat (2) @(negedge regclk);
     end
-    $display("%0.1f ns %s: %0d TA_BYTES reads in traffic, %0d changes seen", $realtime, seg_name, polls, moves);
+    $display("%0.1f ns %s: %0d TA_BYTES reads in traffic, %0d changes seen; TA_SEEN read %0d times, set ahead of the byte port in %0d",
+             $realtime, seg_name, polls, moves, polls, early);
+  endtask
+
+  // STATUS read back to back from a clear TA_SEEN while a marked sector starts, until a
+  // few reads after its first flagged byte has been delivered. The bit may rise once,
+  // and must be set in every read requested after that byte.
+  task automatic poll_seen();
+    logic [31:0] value;
+    bit delivered;
+    int zeros;
+    int ones;
+    int early;
+    int after;
+    zeros = 0;
+    ones = 0;
+    early = 0;
+    after = 0;
+    while (after < 4) begin
+      delivered = seen_want;
+      reg_read(STATUS, value);
+      if (value[BIT_SEEN] !== 1'b1) begin
+        zeros++;
+        if (delivered)
+          fail($sformatf("%s: TA_SEEN clear in a read requested after a flagged byte was delivered", seg_name));
+        if (ones > 0)
+          fail($sformatf("%s: TA_SEEN fell without a clear", seg_name));
+      end else begin
+        ones++;
+        if (!delivered)
+          early++;
+      end
+      if (delivered)
+        after++;
+    end
+    $display("%0.1f ns %s: TA_SEEN read clear %0d times, then set %0d times, %0d of them ahead of the byte port",
+             $realtime, seg_name, zeros, ones, early);
+    if (zeros == 0 || ones == 0)
+      fail($sformatf("%s: the reads of TA_SEEN do not straddle its setting", seg_name));
   endtask
 
   // BENCH-MADE BEATS
@@ -957,8 +1046,12 @@
     if (r) begin
       ta_want = 0;
       ta_known = 1;
-    end else if (c)
+      seen_want = 0;
+      seen_maybe = 0;
+    end else if (c) begin
       ta_known = 0;
+      seen_maybe = 1;
+    end
     if (r || c)
       note_reset();
   endtask
@@ -1044,6 +1137,22 @@
     end
   endtask
 
+  // TA_SEEN against the flagged bytes delivered since it was last cleared. After a crst_n
+  // that may have cut written flagged bytes, a set bit is no error.
+  task automatic check_seen(input logic [31:0] value, input string what);
+    if (seen_want && value[BIT_SEEN] !== 1'b1)
+      fail($sformatf("%s: TA_SEEN clear, flagged bytes were delivered since it was cleared", what));
+    else if (!seen_want && !seen_maybe && value[BIT_SEEN] !== 1'b0)
+      fail($sformatf("%s: TA_SEEN set, no flagged byte was delivered since it was cleared", what));
+  endtask
+
+  // Only at rest, with no flagged byte in flight.
+  task automatic clear_seen();
+    reg_write(STATUS, 32'h1 << BIT_SEEN);
+    seen_want = 0;
+    seen_maybe = 0;
+  endtask
+
   // Sticky bits as expected, then cleared by writing ones.
   task automatic check_status(input logic [13:8] want, input logic [13:8] mask = 6'b001111);
     logic [31:0] value;
@@ -1051,10 +1160,34 @@
     if ((value[13:8] & mask) !== (want & mask))
       fail($sformatf("%s: STATUS sticky bits %06b, expected %06b (mask %06b)", seg_name, value[13:8],
                      want, mask));
-    reg_write(STATUS, 32'h0000_3F00);
+    check_seen(value, seg_name);
+    reg_write(STATUS, 32'h0000_7F00);
+    seen_want = 0;
+    seen_maybe = 0;
     reg_read(STATUS, value);
-    if (value[13:8] !== 6'b0)
-      fail($sformatf("%s: STATUS sticky bits %06b after writing ones", seg_name, value[13:8]));
+    if (value[14:8] !== 7'b0)
+      fail($sformatf("%s: STATUS sticky bits %07b after writing ones", seg_name, value[14:8]));
+  endtask
+
+  // Ends the asserted resets and reads STATUS in the first cycle after them.
+  task automatic status_after_reset(input bit want_seen, input string what);
+    logic [31:0] value;
+    bit rclk_reset;
+    bit done;
+    rclk_reset = !rrst_n;
+    rrst_n = 1'b1;
+    crst_n = 1'b1;
+    regrst_n = 1'b1;
+    reg_abort = 0;
+    reg_access(1'b0, STATUS, '0, value, done, 1);
+    if (!done)
+      fail($sformatf("%s: the read of STATUS in the first cycle after the reset never completed", what));
+    else if (value[BIT_SEEN] !== want_seen || (rclk_reset && value[13:8] !== 6'b0))
+      fail($sformatf("%s: STATUS reads 0x%08h in the first cycle after the reset, TA_SEEN %0b expected", what,
+                     value, want_seen));
+    else
+      $display("%0.1f ns %s: TA_SEEN %0b in the read in the first cycle after the reset", $realtime, what,
+               want_seen);
   endtask
 
   // Only at rest: every written sector has reached the byte port.
@@ -1157,6 +1290,7 @@
 
   task automatic run_early_sync();
     logic [31:0] value;
+    int          clear_order [0:3];
     load_segment(0);
     set_policy(0, 0, 0, 0, 0, 0);
     ready_mode = 1;
@@ -1167,17 +1301,23 @@
     wait_delivered();
     wait_not_busy();
     check_ta_bytes(seg_name);
-    reg_expect(STATUS, seg_status & 32'h0000_3F00, "early_sync status");
+    reg_expect(STATUS, seg_status & 32'h0000_7F00, "early_sync status");
+    if (!seg_status[BIT_SEEN] || !seen_want)
+      fail("early_sync: the case sets no TA_SEEN");
 
-    // one sticky bit at a time; a zero write clears nothing
+    // one sticky bit at a time, TA_SEEN second; a zero write clears nothing
     reg_write(STATUS, 32'h0);
-    reg_expect(STATUS, seg_status & 32'h0000_3F00, "STATUS after writing zero");
-    value = seg_status & 32'h0000_3F00;
-    for (int b = 8; b <= 10; b++) begin
-      reg_write(STATUS, 32'h1 << b);
-      value[b] = 1'b0;
-      reg_expect(STATUS, value, $sformatf("STATUS after clearing bit %0d", b));
-    end
+    reg_expect(STATUS, seg_status & 32'h0000_7F00, "STATUS after writing zero");
+    value = seg_status & 32'h0000_7F00;
+    clear_order = '{8, BIT_SEEN, 9, 10};
+    foreach (clear_order[i]) begin
+      reg_write(STATUS, 32'h1 << clear_order[i]);
+      value[clear_order[i]] = 1'b0;
+      reg_expect(STATUS, value, $sformatf("STATUS after clearing bit %0d", clear_order[i]));
+    end
+    seen_want = 0;
+    $display("%0.1f ns early_sync: TA_SEEN set as the model predicts, cleared alone between EARLY_SYNC and GAP_CLOSE",
+             $realtime);
 
     // gap close after 202 beats, with a sync at beat 150 that comes too early to count
     ready_mode = 0;
@@ -1275,10 +1415,13 @@
     if (status[11:8] !== seg_status[11:8])
       fail($sformatf("overflow: STATUS bits 11:8 %04b, expected %04b", status[11:8], seg_status[11:8]));
 
+    check_seen(status, "overflow");
     reg_write(STATUS, 32'h1 << BIT_OVERFLOW);
-    reg_expect(STATUS, {18'd0, 1'b1, 13'd0}, "STATUS after clearing FIFO_OVERFLOW");
+    reg_expect(STATUS, {17'd0, seen_want, 1'b1, 13'd0}, "STATUS after clearing FIFO_OVERFLOW");
     reg_write(STATUS, 32'h1 << BIT_DROPPED);
-    reg_expect(STATUS, 32'h0, "STATUS after clearing SECTOR_DROPPED");
+    reg_expect(STATUS, {17'd0, seen_want, 14'd0}, "STATUS after clearing SECTOR_DROPPED");
+    clear_seen();
+    reg_expect(STATUS, 32'h0, "STATUS after clearing TA_SEEN");
     reg_write(GAP_LIMIT, 32'd256);
     reg_write(NORMAL_TGT + 7, written_value(NORMAL_TGT, regs_target(NORMAL_TGT + 7)));
     reg_expect(DROP_COUNT, drops, "DROP_COUNT after writes to other registers");
@@ -1294,6 +1437,13 @@
     wait_not_busy();
     #500.0;
     reg_read(TA_BYTES, held);
+    reg_read(STATUS, status);
+    if (status[BIT_SEEN] !== (held != 0))
+      fail($sformatf("overflow, port held: TA_SEEN %0b with %0d flagged bytes written and none delivered",
+                     status[BIT_SEEN], held));
+    else
+      $display("%0.1f ns overflow, port held: TA_SEEN %0b before the flagged bytes came out", $realtime,
+               status[BIT_SEEN]);
     ready_mode = 0;
     start = $realtime;
     while (n_opened < 2 || cur_open) begin
@@ -1316,9 +1466,12 @@
       fail($sformatf("overflow, port held: TA_BYTES %0d before the cut sector came out, it has %0d flagged bytes",
                      held, ta_want));
     check_ta_bytes("overflow, port held");
+    reg_read(STATUS, status);
+    check_seen(status, "overflow, port held");
   endtask
 
   task automatic run_marks();
+    int flagged_before;
     load_segment(0);
     set_policy(0, 0, 0, 0, 0, 0);
     ready_mode = 0;
@@ -1328,11 +1481,24 @@
     wait_delivered();
     wait_not_busy();
     check_ta_bytes(seg_name);
-    reg_expect(STATUS, seg_status & 32'h0000_3F00, "marks status");
+    reg_expect(STATUS, seg_status & 32'h0000_7F00, "marks status");
     if (!seg_status[11])
       fail("marks: the case does not fill the mark queue");
+    if (!seg_status[BIT_SEEN])
+      fail("marks: the case sets no TA_SEEN");
+
+    // TA_SEEN kept by writes to the other bits and of zero, cleared by a write of 1
     reg_write(STATUS, 32'h1 << 11);
-    reg_expect(STATUS, 32'h0, "STATUS after clearing MARK_QUEUE_FULL");
+    reg_expect(STATUS, 32'h1 << BIT_SEEN, "STATUS after clearing MARK_QUEUE_FULL");
+    reg_write(STATUS, 32'h0000_3F00);
+    reg_expect(STATUS, 32'h1 << BIT_SEEN, "TA_SEEN after writing ones to bits 13:8");
+    reg_write(STATUS, 32'hFFFF_BFFF);
+    reg_expect(STATUS, 32'h1 << BIT_SEEN, "TA_SEEN after writing ones to every other bit");
+    reg_write(STATUS, 32'h0);
+    reg_expect(STATUS, 32'h1 << BIT_SEEN, "TA_SEEN after writing zero");
+    clear_seen();
+    reg_expect(STATUS, 32'h0, "STATUS after clearing TA_SEEN");
+    $display("%0.1f ns marks: TA_SEEN kept by writes to bits 13:8 and of zero, cleared by a write of 1", $realtime);
 
     reg_write(TA_BYTES, 32'h0);
     reg_expect(TA_BYTES, ta_want, "TA_BYTES after writing 0");
@@ -1348,10 +1514,37 @@
     make_start();
     make_beats(16384, 1);
     play_made("marks 4096 bytes");
+    poll_seen();
     settle_made(1);
     if (last_len != 4096 || ta_want != 4096)
       fail($sformatf("%s: %0d bytes, %0d flagged", seg_name, last_len, ta_want));
     check_ta_bytes(seg_name);
+
+    // Unmarked sectors keep TA_SEEN, and set nothing once it is cleared. The window is
+    // written again so that the restart drops the marks that the last sector left.
+    reg_write(CTRL, 32'h0);
+    wait_not_busy();
+    reg_write(SECTOR_BYTES, 32'd64);
+    reg_write(TA_THRESH, 32'h7FFF_7FFF);
+    reg_write(TA_WINDOW, 32'd4);
+    reg_write(CTRL, 32'h3);
+    flagged_before = flagged_total;
+    make_start();
+    make_beats(256, 1);
+    make_beats(256, 1);
+    play_made("marks unmarked sectors");
+    settle_made(2);
+    reg_expect(STATUS, 32'h1 << BIT_SEEN, "TA_SEEN after two unmarked sectors");
+    clear_seen();
+    make_start();
+    make_beats(256, 1);
+    play_made("marks unmarked sector after the clear");
+    settle_made(1);
+    if (flagged_total != flagged_before)
+      fail($sformatf("%s: %0d flagged bytes, the case needs none", seg_name, flagged_total - flagged_before));
+    reg_expect(STATUS, 32'h0, "TA_SEEN after an unmarked sector");
+    $display("%0.1f ns marks: TA_SEEN kept over two unmarked sectors, not set by a third after its clear",
+             $realtime);
   endtask
 
   task automatic run_delays();
@@ -1433,6 +1626,17 @@
     reg_expect(TA_BYTES, sec_ta[1], "delays, crst_n after the closing entries: TA_BYTES");
     ta_want = sec_ta[1];
     ta_known = 1;
+
+    // the flushed sectors were never delivered, but their flagged bytes were written
+    if (sec_ta[1] == 0)
+      fail("delays: the second sector of segment 2 has no flagged byte");
+    reg_read(STATUS, value);
+    if (value[BIT_SEEN] !== 1'b1)
+      fail("delays: TA_SEEN clear after crst_n flushed written flagged bytes");
+    else
+      $display("%0.1f ns delays: TA_SEEN set by flagged bytes that crst_n flushed before delivery", $realtime);
+    seen_want = 1;
+    seen_maybe = 0;
   endtask
 
   // TEST MODES
@@ -1508,7 +1712,7 @@
     if (value[9] !== want)
       fail($sformatf("test modes: GAP_CLOSE %0b after %0d rclk capture pulses with GAP_LIMIT %0d", value[9],
                      pulses, want ? pulses : pulses + 1));
-    reg_write(STATUS, 32'h0000_3F00);
+    reg_write(STATUS, 32'h0000_7F00);
   endtask
 
   task automatic run_test_modes();
@@ -1520,7 +1724,7 @@
     reg_write(CTRL, 32'h0);
     reg_write(SECTOR_BYTES, 32'd64);
     reg_write(GAP_LIMIT, 32'd13);
-    reg_write(STATUS, 32'h0000_3F00);
+    reg_write(STATUS, 32'h0000_7F00);
     reg_write(CTRL, 32'h1);
     load_beats(256, 1);
     ready_mode = 2;
@@ -1903,10 +2107,13 @@
       fail($sformatf("reset_rclk: TA_BYTES reads %0d in the third sector of segment 3", value));
     if (value == 0)
       fail("reset_rclk: TA_BYTES reads 0 before the reset, the case does not test its clearing");
+    reg_read(STATUS, value);
+    if (value[BIT_SEEN] !== 1'b1)
+      fail("reset_rclk: TA_SEEN clear with the count of a marked sector in TA_BYTES");
     assert_resets(1, 0, 0);
     close_cut_segment(2);
     #12.0;
-    rrst_n = 1'b1;
+    status_after_reset(0, "reset_rclk: rrst_n in a sector");
     wait_play_done();
     wait_not_busy();
     check_ta_bytes("reset_rclk after rrst_n in a sector");
@@ -1916,12 +2123,27 @@
     apply_regs(1);
     start_play(0);
     poll_ta_bytes();
-    finish_segment();
+    wait_play_done();
+    wait_delivered();
+    wait_not_busy();
+    check_ta_bytes(seg_name);
+
+    // rrst_n at rest clears TA_SEEN with the other sticky bits
+    reg_read(STATUS, value);
+    if (value[13:8] !== seg_status[13:8])
+      fail($sformatf("%s: STATUS sticky bits %06b, expected %06b", seg_name, value[13:8], seg_status[13:8]));
+    check_seen(value, seg_name);
+    if (value[BIT_SEEN] !== 1'b1)
+      fail("reset_rclk: TA_SEEN clear before the reset at rest, the case does not test its clearing");
+    assert_resets(1, 0, 0);
+    #12.0;
+    status_after_reset(0, "reset_rclk: rrst_n at rest");
   endtask
 
   task automatic run_reset_cclk();
     int target;
     bit stale;
+    logic [31:0] value;
     load_segment(0);
     set_policy(0, 1, 2, 1, 0, 0);
     ready_mode = 0;
@@ -1981,10 +2203,12 @@
     if (cur_n > 16)
       fail($sformatf("%s: first gap after %0d bytes, too close to the closing entry", seg_name, cur_n));
     $display("%0.1f ns %s: crst_n after %0d bytes", $realtime, seg_name, cur_n);
+    if (!seen_want)
+      fail($sformatf("%s: no flagged byte before the cut, the case does not test TA_SEEN", seg_name));
     assert_resets(0, 1, 0);
     ta_known = 1;
     #8.0;
-    crst_n = 1'b1;
+    status_after_reset(1, "reset_cclk: crst_n in a marked sector");
     wait_marker(1);
     wait_not_busy();
     #200.0;
@@ -1998,6 +2222,48 @@
     if (last_len != 64 || ta_want == 0)
       fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 64 with some flagged", seg_name, last_len, ta_want));
     check_ta_bytes(seg_name);
+
+    // crst_n at rest keeps TA_SEEN
+    assert_resets(0, 1, 0);
+    ta_known = 1;
+    seen_maybe = 0;
+    #8.0;
+    status_after_reset(1, "reset_cclk: crst_n at rest");
+
+    // crst_n in a sector before its marked bytes are written, so that none is counted
+    clear_seen();
+    make_start();
+    make_beats(256, 1, 200, 40);
+    make_idle(10);
+    play_made("reset_cclk crst_n before the marked bytes");
+    wait (n_opened >= 1 && cur_n >= 8);
+    do
+      @(negedge cclk);
+    while (cb_valid !== 1'b0);
+    if (cur_n > 16)
+      fail($sformatf("%s: first gap after %0d bytes, too close to the marked bytes", seg_name, cur_n));
+    assert_resets(0, 1, 0);
+    ta_known = 1;
+    seen_maybe = 0;
+    #8.0;
+    status_after_reset(0, "reset_cclk: crst_n before the marked bytes");
+    settle_made(1);
+    reg_expect(STATUS, 32'h0, "TA_SEEN after the rest of the cut sector");
+    check_ta_bytes(seg_name);
+
+    // The same sector whole shows that its marked bytes lie beyond the reach of the cut:
+    // 16 bytes delivered, two entries written ahead and one counted under the reset.
+    make_start();
+    make_beats(256, 1, 200, 40);
+    make_idle(10);
+    play_made("reset_cclk the same sector whole");
+    settle_made(1);
+    if (ta_want == 0 || first_flag < 32)
+      fail($sformatf("%s: first flagged byte %0d of %0d, the case needs one beyond byte 31", seg_name, first_flag,
+                     ta_want));
+    reg_read(STATUS, value);
+    check_seen(value, seg_name);
+    $display("%0.1f ns %s: first flagged byte %0d, TA_SEEN %0b", $realtime, seg_name, first_flag, value[BIT_SEEN]);
   endtask
 
   task automatic run_reset_reg();
@@ -2012,6 +2278,19 @@
     logic [8:0]  ideal;
     int          points;
 
+    // TA_SEEN set by a marked sector, and kept through every regrst_n below
+    reg_write(SECTOR_BYTES, 32'd64);
+    reg_write(TA_THRESH, 32'h0280_0500);
+    reg_write(CTRL, 32'h3);
+    make_start();
+    make_beats(256, 1, 100, 60);
+    play_made("reset_reg marked sector");
+    settle_made(1);
+    if (!seen_want)
+      fail($sformatf("%s: no flagged byte, the case needs some", seg_name));
+    reg_write(CTRL, 32'h0);
+    wait_not_busy();
+
     load_segment(0);
     set_policy(0, 0, 0, 0, 0, 0);
     ready_mode = 0;
@@ -2080,13 +2359,30 @@
       reg_write(TA_TGT + j % TA_ENTRIES, {23'd0, ideal});
       reg_expect(TA_TGT + j % TA_ENTRIES, {{23{ideal[8]}}, ideal}, $sformatf("reset_reg point %0d: TA_TARGET", j));
       reg_expect(ID, ID_VALUE, $sformatf("reset_reg point %0d: ID", j));
+      reg_read(STATUS, value);
+      if (value[BIT_SEEN] !== 1'b1)
+        fail($sformatf("reset_reg point %0d: TA_SEEN lost by regrst_n", j));
     end
     reg_expect(SECTOR_BYTES, seg_sector_bytes, "SECTOR_BYTES after regrst_n");
     reg_expect(DELAY, seg_delay, "DELAY after regrst_n");
     reg_expect(CTRL, 32'h1, "CTRL after regrst_n");
     if (play_done)
       fail("reset_reg: traffic ended before the sweep, so the sweep was not mid-traffic");
-    finish_segment();
+
+    // regrst_n in traffic and at rest, STATUS read in the first cycle after each
+    assert_resets(0, 0, 1);
+    #24.0;
+    status_after_reset(1, "reset_reg: regrst_n in traffic");
+    if (play_done)
+      fail("reset_reg: traffic ended before the last regrst_n");
+    wait_play_done();
+    wait_delivered();
+    wait_not_busy();
+    check_ta_bytes(seg_name);
+    assert_resets(0, 0, 1);
+    #24.0;
+    status_after_reset(1, "reset_reg: regrst_n at rest");
+    check_status(seg_status[13:8], 6'b111111);
   endtask
 
   // The case writes neither the window nor the extension, so no restart clears the
@@ -2264,6 +2560,10 @@
     bytes_total = 0;
     ta_want = 0;
     ta_known = 1;
+    seen_want = 0;
+    seen_maybe = 0;
+    flagged_total = 0;
+    first_flag = 0;
     cur_ta = 0;
     set_policy(0, 0, 0, 0, 0, 0);
     comparator_arm();
diff -ruN a/tests/fourstate/fourstate_tb.sv b/tests/fourstate/fourstate_tb.sv
--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -152,10 +152,15 @@
 
     // CONFIGURATION
     reg_access(1'b0, 12'h00F, '0, data);
-    if (data !== 32'h5243_4402) begin
+    if (data !== 32'h5243_4403) begin
       $display("FOURSTATE ID reads 0x%08h", data);
       errors++;
     end
+    reg_access(1'b0, 12'h008, '0, data);
+    if (data !== 32'h0) begin
+      $display("FOURSTATE STATUS reads 0x%08h after reset", data);
+      errors++;
+    end
     reg_access(1'b1, 12'h001, SECTOR_BYTES, data);
     reg_access(1'b1, 12'h000, 32'h3, data);
 
@@ -182,6 +187,10 @@
       @(negedge rclk);
     repeat (20) @(negedge cclk);
     reg_access(1'b0, 12'h008, '0, data);
+    if ($isunknown(data) || data[14] !== (ta_bytes != 0)) begin
+      $display("FOURSTATE STATUS reads 0x%08h after a sector with %0d flagged bytes", data, ta_bytes);
+      errors++;
+    end
 
     $display("FOURSTATE %0d checks, %0d bytes (%0d with cb_ta), %0d sectors, %0d unknown",
              checks, bytes, ta_bytes, sectors, errors);
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -157,6 +157,7 @@
         self.regs = regs
         self.result = m.simulate(cfg, self.stim.cycles)
         assert not self.result.open_at_end, "a sector is left open"
+        assert self.result.ta_seen == any(b[1] for b in self.result.bytes), "TA_SEEN differs from the flagged bytes"
         if exact:
             assert self.result.bytes, "a segment with no expected bytes checks nothing"
 
@@ -287,6 +288,7 @@
     segment = Segment(cfg, stim, writes(cfg))
     assert [len(s) for s in segment.result.sectors] == [64, 100, 64, 100, 1, 100]
     assert {k for k, v in segment.result.status.items() if v} == {"early_sync", "gap_close", "sync_ignored"}
+    assert segment.result.ta_seen, "the shift region sets no TA_SEEN"
     return [segment]
 
 
@@ -310,6 +312,7 @@
         stim.real(256, sync=True, offset=offset[512 * n:512 * (n + 1)])
     segment = Segment(cfg, stim, writes(cfg))
     assert segment.result.status["mark_queue_full"], "the mark queue never fills"
+    assert segment.result.ta_seen, "the marks set no TA_SEEN"
     return [segment]
 
 
@@ -380,7 +383,9 @@
     stim = Stimulus(PR4, SCALE, 3.0, rng)
     for n in range(56):
         stim.real(256, sync=True)
-    return [Segment(cfg, stim, writes(cfg, ta_targets=False))]
+    segment = Segment(cfg, stim, writes(cfg, ta_targets=False))
+    assert not segment.result.ta_seen, "a sector with TA_ENABLE low sets TA_SEEN"
+    return [segment]
 
 
 def reset_all(rng):
diff -ruN a/tests/unit/infra/fifo_tb.sv b/tests/unit/infra/fifo_tb.sv
--- a/tests/unit/infra/fifo_tb.sv
+++ b/tests/unit/infra/fifo_tb.sv
@@ -35,6 +35,7 @@
   logic        st_dropped;
   logic        ta_done;
   logic [12:0] ta_count;
+  logic        ta_flagged;
   logic        cb_valid;
   logic [7:0]  cb_data;
   logic        cb_ta;
@@ -56,6 +57,7 @@
     .st_dropped  (st_dropped),
     .ta_done     (ta_done),
     .ta_count    (ta_count),
+    .ta_flagged  (ta_flagged),
     .cb_valid    (cb_valid),
     .cb_data     (cb_data),
     .cb_ta       (cb_ta),
@@ -94,6 +96,20 @@
   int  entry_sector = -1;       // sector of the entry driven in this cycle
   int  entry_index = 0;
   bit  writer_abort = 1'b0;
+  int  cut_entry = -1;          // crst_n asserts while this entry is presented
+  int  cuts_checked = 0;
+  int  cuts_flagged = 0;
+
+  // An entry with a flagged byte among its valid ones. The junk bytes are flagged too.
+  function automatic bit entry_flagged(int sector, int index);
+    for (int n = 4 * index; n < 4 * index + 4 && n < sector_bytes[sector]; n++) begin
+      logic [10:0] value;
+      value = byte_of(sector, n, sector_bytes[sector]);
+      if (value[8])
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
 
   task automatic write_sector(int total, int gap_min, int gap_max);
     int sector;
@@ -125,7 +141,27 @@
       ent_last = (e == entries - 1);
       entry_sector = sector;
       entry_index = e;
+
+      // The direct reset stops the write of the entry at once, while the count, enabled by
+      // the synchronous reset two edges later, still takes it. Later entries of the sector
+      // are not counted.
+      if (e == cut_entry)
+        fork
+          begin
+            #0.2;
+            pulse_reset(1'b0, 8.0);
+          end
+        join_none
       @(posedge wr_clk);
+      if (cut_entry >= 0 && e == cut_entry) begin
+        if (ta_flagged !== entry_flagged(sector, e) || dut.u_write.ram_we !== 1'b0)
+          fail($sformatf("sector %0d entry %0d under the direct reset: ta_flagged %b, ram_we %b", sector, e,
+                         ta_flagged, dut.u_write.ram_we));
+        cuts_checked++;
+        cuts_flagged += ta_flagged;
+      end else if (cut_entry >= 0 && e > cut_entry && ta_flagged !== 1'b0) begin
+        fail($sformatf("sector %0d entry %0d after the cut: ta_flagged high", sector, e));
+      end
       #0.1;
       ent_valid = 1'b0;
       ent_data = {46{1'bx}};
@@ -142,6 +178,8 @@
   int  dropped_count = 0;
   bit  last_last = 1'b0;
   int  ta_dones = 0;
+  bit  last_flagged = 1'b0;
+  int  flagged_entries = 0;
 
   // Flagged bytes among those written of a sector, up to its closing entry.
   function automatic int ta_written(int sector);
@@ -182,6 +220,19 @@
     end else if (last_sector >= 0 && last_last && !sector_dropped[last_sector] && sector_close[last_sector] < 0 &&
                  !reset_zone)
       fail($sformatf("sector %0d: no ta_done after its last entry", last_sector));
+
+    // ta_flagged of the entry before, once the start and overflow rules have acted on it
+    if (!reset_zone) begin
+      bit want;
+      want = last_sector >= 0 && !sector_dropped[last_sector] && entry_flagged(last_sector, last_index) &&
+             (sector_close[last_sector] < 0 || last_index <= sector_close[last_sector]);
+      if (last_flagged !== want)
+        fail($sformatf("sector %0d entry %0d: ta_flagged %b, want %b", last_sector, last_index, last_flagged, want));
+      flagged_entries += want;
+    end
+    if (!dut.wr_rst_n && ta_flagged !== 1'b0)
+      fail("ta_flagged while the write side is in reset");
+    last_flagged = ta_flagged;
     last_sector = ent_valid ? entry_sector : -1;
     last_index = entry_index;
     last_first = ent_first;
@@ -325,8 +376,8 @@
                        s, sector_bytes[s], sector_delivered[s], sector_ended[s], sector_close[s], sector_dropped[s]));
       end
     end
-    $display("sectors %0d: complete %0d, truncated %0d, dropped %0d, lost to reset %0d; bytes %0d",
-             sector_count, complete, truncated, dropped, lost, bytes_seen);
+    $display("sectors %0d: complete %0d, truncated %0d, dropped %0d, lost to reset %0d; bytes %0d; %0d flagged entries",
+             sector_count, complete, truncated, dropped, lost, bytes_seen, flagged_entries);
     if (ta_dones < complete + truncated)
       fail($sformatf("%0d ta_done pulses for %0d sectors delivered", ta_dones, complete + truncated));
   endtask
@@ -400,6 +451,27 @@
       fail("too few complete sectors after resets");
   endtask
 
+  // crst_n asserted while the closing entry, or an entry inside the sector, is presented.
+  task automatic test_cuts();
+    ready_percent = 100;
+    for (int round = 0; round < 16; round++) begin
+      int total;
+      total = 5 + round;
+      cut_entry = round[0] ? 1 : (total + 3) / 4 - 1;
+      write_sector(total, 0, 2);
+      cut_entry = -1;
+      settle();
+      write_sector(16, 0, 1);
+      drain();
+    end
+    account();
+    $display("%0d entries presented under the direct reset, %0d of them flagged", cuts_checked, cuts_flagged);
+    if (cuts_checked != 16 || cuts_flagged == 0 || cuts_flagged == cuts_checked)
+      fail("the cuts do not meet both flagged and unflagged entries");
+    if (complete < 16)
+      fail("too few complete sectors after the cuts");
+  endtask
+
   // A reset while one clock is stopped: the running side must stay idle until the
   // stopped side has cleared its pointer, so no entry from before the reset appears.
   task automatic test_stopped();
@@ -467,6 +539,7 @@
       "overflow": test_overflow();
       "resets":   test_resets();
       "stopped":  test_stopped();
+      "cuts":     test_cuts();
       default:    fail({"unknown test ", test});
     endcase
     if (errors == 0)
diff -ruN a/tests/unit/infra/regs_tb.sv b/tests/unit/infra/regs_tb.sv
--- a/tests/unit/infra/regs_tb.sv
+++ b/tests/unit/infra/regs_tb.sv
@@ -59,9 +59,9 @@
   logic [8:0]  tgt_normal_rdata;
   logic [8:0]  tgt_ta_rdata;
   logic        busy = 1'b0;
-  logic [5:0]  events = '0;        // EARLY_SYNC .. SECTOR_DROPPED, one rclk cycle each
-  logic [5:0]  events_at_write;    // fired in the cycle of the status write itself
-  bit   [5:0]  fire_at_write = '0;
+  logic [6:0]  events = '0;        // EARLY_SYNC .. SECTOR_DROPPED and TA_SEEN, one rclk cycle each
+  logic [6:0]  events_at_write;    // fired in the cycle of the status write itself
+  bit   [6:0]  fire_at_write = '0;
   bit          drop_at_clear = 1'b0;
   logic        drop_pulse;
 
@@ -74,7 +74,7 @@
   logic        serving;
 
   assign serving = dut.u_file.serve & rst_n & current_valid;
-  assign events_at_write = fire_at_write & {6{serving & current_we & (current_addr == ADDR_STATUS)}};
+  assign events_at_write = fire_at_write & {7{serving & current_we & (current_addr == ADDR_STATUS)}};
   assign drop_pulse = events[5] | events_at_write[5] | (drop_at_clear & serving & current_we & (current_addr == ADDR_DROP_COUNT));
 
   // TA byte count from the FIFO write side: a pulse at any cycle, or one placed exactly
@@ -91,6 +91,20 @@
   assign ta_done = ta_pulse | ta_serve_fire;
   assign ta_count = ta_serve_fire ? ta_serve_value : ta_value;
 
+  // Flagged bytes counted at the FIFO write side: an event, or one placed exactly in the
+  // serve cycle of a read of STATUS or in the cycle before it, when the request has passed
+  // the first synchronizer flop only.
+  logic        ta_flagged;
+  bit          seen_at_serve = 1'b0;
+  bit          seen_before_serve = 1'b0;
+  logic        seen_serve_fire;
+  logic        seen_early_fire;
+
+  assign seen_serve_fire = seen_at_serve & serving & ~current_we & (current_addr == ADDR_STATUS);
+  assign seen_early_fire = seen_before_serve & current_valid & ~current_we & (current_addr == ADDR_STATUS) & rst_n &
+                           dut.u_req_sync.sync_q1 & ~dut.u_req_sync.sync_q2;
+  assign ta_flagged = events[6] | events_at_write[6] | seen_serve_fire | seen_early_fire;
+
   rcd_regs dut (
     .reg_clk          (regclk),
     .regrst_n         (regrst_n),
@@ -130,7 +144,8 @@
     .st_overflow      (events[4] | events_at_write[4]),
     .st_dropped       (drop_pulse),
     .ta_done          (ta_done),
-    .ta_count         (ta_count)
+    .ta_count         (ta_count),
+    .ta_flagged       (ta_flagged)
   );
 
   // TARGET TABLES OF THE DETECTORS
@@ -159,7 +174,7 @@
   bit [31:0] model [int];
   bit [8:0]  model_normal [32];
   bit [8:0]  model_ta [32];
-  bit [5:0]  model_status;
+  bit [6:0]  model_status;
   int        model_drops;
   int        restarts = 0;
   int        restarts_expected = 0;
@@ -169,6 +184,12 @@
   int        served_in_update = 0;
   int        served_after_update = 0;
   bit        ta_new_in_update = 1'b0;   // bad input: expects the new count in the update cycle
+  bit [31:0] served_status;
+  bit        seen_rose_last;
+  int        served_in_set = 0;
+  int        served_after_set = 0;
+  int        clears_in_set = 0;
+  bit        seen_new_in_set = 1'b0;    // bad input: expects TA_SEEN set in the cycle of its setting
 
   task automatic fail(string what);
     errors++;
@@ -209,7 +230,7 @@
       ADDR_CTRL, ADDR_SECTOR_BYTES, ADDR_TA_WINDOW, ADDR_TA_EXTEND, ADDR_TA_THRESH, ADDR_GAP_LIMIT:
         return model[addr];
       ADDR_DELAY:      return model[ADDR_TA_WINDOW] + (model[ADDR_TA_EXTEND] & 32'h3FF) + DELAY_EXTRA;
-      ADDR_STATUS:     return {18'd0, model_status, 7'd0, busy};
+      ADDR_STATUS:     return {17'd0, model_status, 7'd0, busy};
       ADDR_DROP_COUNT: return model_drops;
       ADDR_TA_BYTES:   return model_ta_bytes;
       ADDR_ID:         return ID_VALUE;
@@ -259,15 +280,28 @@
   // Writes enter the model in the cycle the register file serves them, and the
   // model is held at reset values while the rclk domain is in reset.
   always @(posedge rclk) begin
-    bit [5:0] set;
-    set = {drop_pulse, dut.st_overflow, dut.st_mark_full, dut.st_sync_ignored, dut.st_gap_close, dut.st_early_sync};
+    bit [6:0] set;
+    set = {ta_flagged, drop_pulse, dut.st_overflow, dut.st_mark_full, dut.st_sync_ignored, dut.st_gap_close,
+           dut.st_early_sync};
     if (!rst_n) begin
       model_reset();
+      seen_rose_last = 1'b0;
     end else begin
+      // A read served in the cycle of a set sees the bit from before it.
+      if (serving && !current_we && current_addr == ADDR_STATUS) begin
+        served_status = {17'd0, seen_new_in_set ? model_status | set : model_status, 7'd0, busy};
+        if (ta_flagged && !model_status[6])
+          served_in_set++;
+        else if (seen_rose_last)
+          served_after_set++;
+      end
+      if (serving && current_we && current_addr == ADDR_STATUS && current_wdata[14] && ta_flagged)
+        clears_in_set++;
+      seen_rose_last = ta_flagged & !model_status[6];
       if (serving && current_we)
         model_write(current_addr, current_wdata);
       if (serving && current_we && current_addr == ADDR_STATUS)
-        model_status = (model_status & ~current_wdata[13:8]) | set;
+        model_status = (model_status & ~current_wdata[14:8]) | set;
       else
         model_status = model_status | set;
       if (serving && current_we && current_addr == ADDR_DROP_COUNT)
@@ -358,7 +392,7 @@
     #0.2;
   endtask
 
-  task automatic pulse_events(bit [5:0] which);
+  task automatic pulse_events(bit [6:0] which);
     @(posedge rclk);
     #0.1;
     events = which;
@@ -420,24 +454,24 @@
 
   task automatic test_status();
     read_check(ADDR_STATUS);
-    pulse_events(6'b111111);
+    pulse_events(7'b1111111);
     read_check(ADDR_STATUS);
     write(ADDR_STATUS, 32'h0000_0500);
     read_check(ADDR_STATUS);
     write(ADDR_STATUS, 32'hFFFF_FFFF);
     read_check(ADDR_STATUS);
     // Set wins over a clearing write in the same cycle.
-    pulse_events(6'b001001);
-    fire_at_write = 6'b001001;
-    write(ADDR_STATUS, 32'h0000_3F00);
+    pulse_events(7'b1001001);
+    fire_at_write = 7'b1001001;
+    write(ADDR_STATUS, 32'h0000_7F00);
     fire_at_write = '0;
-    if (model_status != 6'b001001)
+    if (model_status != 7'b1001001)
       fail("model: set did not win");
     read_check(ADDR_STATUS);
-    fire_at_write = 6'b110110;
-    write(ADDR_STATUS, 32'h0000_3F00);
+    fire_at_write = 7'b0110110;
+    write(ADDR_STATUS, 32'h0000_7F00);
     fire_at_write = '0;
-    if (model_status != 6'b110110)
+    if (model_status != 7'b0110110)
       fail("model: set did not win");
     read_check(ADDR_STATUS);
     // Drop count: counts, clears on any write, reads 1 after a clear that meets a drop.
@@ -464,6 +498,116 @@
     read_check(ADDR_STATUS);
   endtask
 
+  task automatic status_read_check(string where);
+    bit [31:0] value;
+    access(1'b0, ADDR_STATUS, $urandom, value);
+    if (value !== served_status)
+      fail($sformatf("%s: STATUS reads %08h, the value in its serve cycle was %08h", where, value, served_status));
+  endtask
+
+  task automatic test_seen();
+    bit stop;
+    read_check(ADDR_STATUS);
+
+    // set, kept by writes of zero and to bits 13:8, cleared alone by a write of 1
+    pulse_events(7'b1000000);
+    read_check(ADDR_STATUS);
+    write(ADDR_STATUS, 32'h0000_3F00);
+    read_check(ADDR_STATUS);
+    write(ADDR_STATUS, 32'hFFFF_BFFF);
+    read_check(ADDR_STATUS);
+    write(ADDR_STATUS, 32'h0);
+    read_check(ADDR_STATUS);
+    pulse_events(7'b0111111);
+    write(ADDR_STATUS, 32'h0000_4000);
+    read_check(ADDR_STATUS);
+    if (model_status != 7'b0111111)
+      fail("model: clearing TA_SEEN touched the other bits");
+    write(ADDR_STATUS, 32'h0000_3F00);
+    read_check(ADDR_STATUS);
+
+    // a set in the cycle of a write that clears it, alone and with the other bits
+    for (int i = 0; i < 8; i++) begin
+      pulse_events(7'b1000000);
+      fire_at_write = 7'b1000000;
+      write(ADDR_STATUS, i[0] ? 32'hFFFF_FFFF : 32'h0000_4000);
+      fire_at_write = '0;
+      if (model_status != 7'b1000000)
+        fail("model: the set in the cycle of the clear did not win");
+      read_check(ADDR_STATUS);
+      write(ADDR_STATUS, 32'h0000_4000);
+      read_check(ADDR_STATUS);
+    end
+
+    // a set in the serve cycle of a read, then the read after it
+    for (int i = 0; i < 20; i++) begin
+      seen_at_serve = 1'b1;
+      status_read_check($sformatf("set in the serve cycle %0d", i));
+      seen_at_serve = 1'b0;
+      if (served_status[14])
+        fail("model: the read in the cycle of the set saw the new value");
+      status_read_check($sformatf("read after the set %0d", i));
+      if (!served_status[14])
+        fail("model: the set in the serve cycle was not taken");
+      write(ADDR_STATUS, 32'h0000_4000);
+    end
+
+    // a set in the cycle before the serve cycle
+    for (int i = 0; i < 20; i++) begin
+      seen_before_serve = 1'b1;
+      status_read_check($sformatf("set in the cycle before the serve cycle %0d", i));
+      seen_before_serve = 1'b0;
+      if (!served_status[14])
+        fail("model: the read in the cycle after the set saw the old value");
+      write(ADDR_STATUS, 32'h0000_4000);
+    end
+
+    // random sets while clears and reads run back to back, so that sets fall at every
+    // distance from the serve cycle
+    stop = 1'b0;
+    fork
+      begin
+        while (!stop) begin
+          @(posedge rclk);
+          #0.1;
+          events[6] = $urandom_range(11, 0) == 0;
+        end
+        events[6] = 1'b0;
+      end
+      begin
+        for (int i = 0; i < 300; i++) begin
+          if ($urandom_range(2, 0) == 0)
+            write(ADDR_STATUS, $urandom_range(1, 0) ? 32'h0000_4000 : 32'hFFFF_FFFF);
+          else
+            status_read_check($sformatf("random sets, read %0d", i));
+        end
+        stop = 1'b1;
+      end
+    join
+    if (served_in_set < 20 || served_after_set < 20 || clears_in_set < 8)
+      fail($sformatf("only %0d reads served in a set cycle, %0d in the cycle after one and %0d clears in one",
+                     served_in_set, served_after_set, clears_in_set));
+
+    // rrst_n clears it and a set inside the reset is lost; regrst_n keeps it; each
+    // followed by a read in the first cycle after the reset
+    pulse_events(7'b1000000);
+    regrst_n = 1'b0;
+    #24;
+    regrst_n = 1'b1;
+    read_check(ADDR_STATUS);
+    if (!model_status[6])
+      fail("model: TA_SEEN did not survive regrst_n");
+    rrst_n = 1'b0;
+    repeat (4) @(posedge rclk);
+    pulse_events(7'b1000000);
+    rrst_n = 1'b1;
+    read_check(ADDR_STATUS);
+    if (model_status[6])
+      fail("model: rrst_n did not clear TA_SEEN");
+    $display("TA_SEEN: %0d reads served in a set cycle, %0d in the cycle after one, %0d clears met a set",
+             served_in_set, served_after_set, clears_in_set);
+  endtask
+
   int acks_mark;
 
   // A write requested with rclk stopped in reset waits for rclk and the end of the
@@ -548,6 +692,7 @@
     for (int round = 0; round < 8; round++) begin
       bit port_reset;
       port_reset = round[0];
+      pulse_events(7'b1000000);
       fork
         begin
           for (int i = 0; i < 10; i++)
@@ -685,6 +830,7 @@
     if ($value$plusargs("rclk_ps=%d", rclk_ps))
       rclk_period = rclk_ps / 1000.0;
     ta_new_in_update = $test$plusargs("ta_new_in_update");
+    seen_new_in_set = $test$plusargs("seen_new_in_set");
     void'($urandom(seed));
     model_reset();
     #30;
@@ -697,6 +843,7 @@
       "stopped": test_stopped();
       "resets":  test_resets();
       "ta_bytes": test_ta_bytes();
+      "seen":    test_seen();
       default:   fail({"unknown test ", test});
     endcase
     $display("%0d acknowledges, %0d restarts", acks, restarts);
diff -ruN a/tests/unit/infra/run.sh b/tests/unit/infra/run.sh
--- a/tests/unit/infra/run.sh
+++ b/tests/unit/infra/run.sh
@@ -44,6 +44,8 @@
   "+test=resets"
   "+test=resets +seed=4 +wr_ps=1667 +rd_ps=1000"
   "+test=stopped"
+  "+test=cuts"
+  "+test=cuts +seed=2 +wr_ps=1667 +rd_ps=1000"
 )
 OCC_RUNS=(
   "+fast_ps=1053"
@@ -59,6 +61,8 @@
   "+test=resets +seed=2 +rclk_ps=1667"
   "+test=ta_bytes"
   "+test=ta_bytes +seed=2 +rclk_ps=1667"
+  "+test=seen"
+  "+test=seen +seed=2 +rclk_ps=1667"
 )
 
 # PLANTED FAULTS
@@ -71,7 +75,7 @@
   "rcd_occ.sv@4'(OCC_WAIT_CYCLES - 1)@4'(OCC_WAIT_CYCLES - 9)@occ@+fast_ps=1053"
   "rcd_reg_file.sv@assign ack = ack_q & rst_n_direct;@assign ack = ack_q;@regs@+test=stopped"
   "rcd_reg_port.sv@~ack_sync & ~reg_ack_q & reg_req@~ack_sync & reg_req@regs@+test=resets"
-  "rcd_reg_file.sv@(status_q & ~req_wdata[13:8]) | status_set@status_q & ~req_wdata[13:8]@regs@+test=status"
+  "rcd_reg_file.sv@(status_q & ~req_wdata[14:8]) | status_set@status_q & ~req_wdata[14:8]@regs@+test=status"
   "rcd_reg_file.sv@st_dropped && drop_count_q != 16'hFFFF@st_dropped@regs@+test=status"
   "rcd_reg_file.sv@drop_count_q <= drop_count_q + 16'd1;@drop_count_q <= (drop_count_q + 16'd1) & 16'h7FFF;@regs@+test=status"
   "rcd_sram_32x46.sv@.ren_in    (rd_en),@.ren_in    (~rd_en),@fifo@+test=random"
@@ -80,12 +84,23 @@
   "rcd_reg_file.sv@ta_bytes_q <= '0;@ta_bytes_q <= ta_bytes_q;@regs@+test=ta_bytes"
   "rcd_fifo_write.sv@if (2'(n) <= ent_data[45:44]) begin@if (1'b1) begin@fifo@+test=random"
   "rcd_fifo_write.sv@ta_done_q <= count_we & (ent_last | close_early);@ta_done_q <= count_we & ent_last;@fifo@+test=overflow"
+  "rcd_fifo_write.sv@assign ta_flagged = count_we & (entry_ta != 3'd0);@assign ta_flagged = ram_we & (entry_ta != 3'd0);@fifo@+test=cuts"
+  "rcd_fifo_write.sv@assign ta_flagged = count_we & (entry_ta != 3'd0);@assign ta_flagged = count_we & (ent_data[8] | ent_data[19] | ent_data[30] | ent_data[41]);@fifo@+test=random"
+  "rcd_fifo_write.sv@assign ta_flagged = count_we & (entry_ta != 3'd0);@assign ta_flagged = ent_valid & (entry_ta != 3'd0);@fifo@+test=overflow"
+  "rcd_reg_file.sv@(status_q & ~req_wdata[14:8]) | status_set@(status_q & ~req_wdata[14:8]) | {1'b0, status_set[13:8]}@regs@+test=seen"
+  "rcd_reg_file.sv@status_q <= (status_q & ~req_wdata[14:8]) | status_set;@status_q <= (status_q & ~{1'b0, req_wdata[13:8]}) | status_set;@regs@+test=seen"
+  "rcd_reg_file.sv@status_q <= (status_q & ~req_wdata[14:8]) | status_set;@status_q <= (status_q & ~(req_wdata[14:8] | {|req_wdata[13:8], 6'd0})) | status_set;@regs@+test=seen"
+  "rcd_reg_file.sv@status_q <= (status_q & ~req_wdata[14:8]) | status_set;@status_q <= (status_q & ~(req_wdata[14:8] | {1'b0, {6{req_wdata[14]}}})) | status_set;@regs@+test=seen"
+  "rcd_reg_file.sv@read_value = {17'd0, status_q, 7'd0, busy};@read_value = {18'd0, status_q[13:8], 7'd0, busy};@regs@+test=seen"
+  "rcd_reg_file.sv@status_q <= '0;@status_q <= {status_q[14], 6'd0};@regs@+test=resets"
+  "rcd_reg_port.sv@ack_rdata[0] | id_read@ack_rdata[0]@regs@+test=map"
 )
 
 # BAD BENCH INPUTS
 # bench @ run, each failing on the unchanged RTL
 BAD_ARGS=(
   "regs@+test=ta_bytes +ta_new_in_update"
+  "regs@+test=seen +seen_new_in_set"
 )
 
 failed=0
