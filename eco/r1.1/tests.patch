diff -ruN a/tb/lakina_rcd_tb.sv b/tb/lakina_rcd_tb.sv
--- a/tb/lakina_rcd_tb.sv
+++ b/tb/lakina_rcd_tb.sv
@@ -18,10 +18,11 @@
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
@@ -601,6 +602,9 @@
   int          n_cut;
   int          n_skip_events;
   int          seg_bytes_seen;
+  int          cur_ta;
+  int          ta_want;         // TA_BYTES as the last sector with cb_last left it
+  bit          ta_known;        // cleared by a crst_n that may have cut a written sector
 
   task automatic set_policy(input bit skip_any, input bit skip_reset, input int max_skip,
                             input bit cut, input bit trunc, input bit tail);
@@ -749,11 +753,16 @@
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
       if (cmp_framing_only) begin
         cur_open = 0;
         cur_n = 0;
@@ -816,6 +825,11 @@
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
@@ -914,10 +928,19 @@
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
 
@@ -934,6 +957,7 @@
     reg_expect(DELAY, 32'd50, text);
     reg_expect(STATUS, 32'h0, text);
     reg_expect(DROP_COUNT, 32'h0, text);
+    reg_expect(TA_BYTES, 32'h0, text);
     reg_expect(ID, ID_VALUE, $sformatf("%s: ID", what));
     for (int n = 0; n < 32; n++)
       reg_expect(NORMAL_TGT + n, 32'h0, $sformatf("%s: reset value of NORMAL_TARGET[%0d]", what, n));
@@ -962,6 +986,7 @@
     wait_delivered();
     stop = $realtime;
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8]);
     bits = 8 * longint'(seg_bytes_seen);
     figure = sector_cycles > 0 ? (1000 * bits) / sector_cycles : 0;
@@ -1010,6 +1035,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     reg_expect(STATUS, seg_status & 32'h0000_3F00, "early_sync status");
 
     // one sticky bit at a time; a zero write clears nothing
@@ -1043,6 +1069,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
 
     reg_read(STATUS, status);
     reg_read(DROP_COUNT, drops);
@@ -1081,6 +1108,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     reg_expect(STATUS, seg_status & 32'h0000_3F00, "marks status");
     if (!seg_status[11])
       fail("marks: the case does not fill the mark queue");
@@ -1123,6 +1151,7 @@
         fail($sformatf("%s: BUSY fell before the ignored writes were checked", seg_name));
       wait_delivered();
       wait_not_busy();
+      check_ta_bytes(seg_name);
       check_status(seg_status[13:8]);
 
       // restart with the new delay, no reset
@@ -1133,6 +1162,7 @@
     end
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8]);
   endtask
 
@@ -1310,16 +1340,16 @@
 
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
@@ -1343,6 +1373,8 @@
     reg_expect(STATUS, 32'h0, "STATUS after writing ones");
     reg_write(DROP_COUNT, 32'hFFFF_FFFF);
     reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
+    reg_write(TA_BYTES, 32'hFFFF_FFFF);
+    reg_expect(TA_BYTES, 32'h0, "TA_BYTES after a write");
 
     // clamps and unused bits, each written and read back to back
     begin
@@ -1629,6 +1661,7 @@
     wait_play_done();
     wait_delivered();
     wait_not_busy();
+    check_ta_bytes(seg_name);
     check_status(seg_status[13:8], 6'b001111);
     if (n_cut < 12)
       fail($sformatf("reset_cclk: only %0d sectors cut by crst_n, the sweep missed its sectors", n_cut));
@@ -1894,6 +1927,9 @@
     edge_reset = 0;
     valid_seen = 0;
     bytes_total = 0;
+    ta_want = 0;
+    ta_known = 1;
+    cur_ta = 0;
     set_policy(0, 0, 0, 0, 0, 0);
     comparator_arm();
     cmp_on = 0;
