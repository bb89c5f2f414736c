diff -ru a/rtl/lakina_rcd.sv b/rtl/lakina_rcd.sv
--- a/rtl/lakina_rcd.sv
+++ b/rtl/lakina_rcd.sv
@@ -90,6 +90,8 @@
   logic st_mark_full;
   logic st_overflow;
   logic st_dropped;
+  logic ta_done;
+  logic [12:0] ta_count;
 
   // CLOCK CONTROLLERS
   rcd_occ u_occ_rclk (
@@ -268,6 +270,8 @@
     .cb_ready    (cb_ready),
     .st_overflow (st_overflow),
     .st_dropped  (st_dropped),
+    .ta_done     (ta_done),
+    .ta_count    (ta_count),
     .cb_valid    (cb_valid),
     .cb_data     (cb_data),
     .cb_ta       (cb_ta),
@@ -313,7 +317,9 @@
     .st_sync_ignored  (st_sync_ignored),
     .st_mark_full     (st_mark_full),
     .st_overflow      (st_overflow),
-    .st_dropped       (st_dropped)
+    .st_dropped       (st_dropped),
+    .ta_done          (ta_done),
+    .ta_count         (ta_count)
   );
 
   // SCAN PORTS
diff -ru a/rtl/rcd_fifo_write.sv b/rtl/rcd_fifo_write.sv
--- a/rtl/rcd_fifo_write.sv
+++ b/rtl/rcd_fifo_write.sv
@@ -15,7 +15,9 @@
   output logic [5:0]  wr_gray,
   output logic        ready,
   output logic        st_overflow,
-  output logic        st_dropped
+  output logic        st_dropped,
+  output logic        ta_done,
+  output logic [12:0] ta_count
 );
 
   logic [5:0]  wr_bin_q;
@@ -32,6 +34,10 @@
   logic        close_early;
   logic [45:0] last_mask;
   logic [5:0]  rd_bin;
+  logic [12:0] ta_count_q;
+  logic        ta_done_q;
+  logic        count_we;
+  logic [2:0]  entry_ta;
 
   // READY LEVEL
   // The side is cleared while either reset output is low, and its ready level
@@ -81,6 +87,39 @@
     end
   end
 
+  // TA BYTE COUNT
+  // Restarted by the first entry of each accepted sector, so it needs no reset. The
+  // count and its done pulse are enabled by the synchronous reset, never by the
+  // ready level, because the direct reset may fall inside the setup window of the
+  // count flops and leave a mix of old and new bits.
+  always_comb begin
+    entry_ta = '0;
+    for (int n = 0; n < 4; n++) begin
+      if (2'(n) <= ent_data[45:44]) begin
+        entry_ta = entry_ta + 3'(ent_data[11*n + 8]);
+      end
+    end
+  end
+
+  assign count_we = rst_n & (accept | more);
+
+  always_ff @(posedge clk) begin
+    if (count_we) begin
+      ta_count_q <= (accept ? 13'd0 : ta_count_q) + 13'(entry_ta);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ta_done_q <= 1'b0;
+    end else begin
+      ta_done_q <= count_we & (ent_last | close_early);
+    end
+  end
+
+  assign ta_done = ta_done_q;
+  assign ta_count = ta_count_q;
+
   assign wr_gray = wr_gray_q;
   assign st_overflow = overflow_q;
   assign st_dropped = dropped_q;
diff -ru a/rtl/rcd_out_fifo.sv b/rtl/rcd_out_fifo.sv
--- a/rtl/rcd_out_fifo.sv
+++ b/rtl/rcd_out_fifo.sv
@@ -12,6 +12,8 @@
   input  logic        cb_ready,
   output logic        st_overflow,
   output logic        st_dropped,
+  output logic        ta_done,
+  output logic [12:0] ta_count,
   output logic        cb_valid,
   output logic [7:0]  cb_data,
   output logic        cb_ta,
@@ -101,7 +103,9 @@
     .wr_gray      (wr_gray),
     .ready        (wr_ready),
     .st_overflow  (st_overflow),
-    .st_dropped   (st_dropped)
+    .st_dropped   (st_dropped),
+    .ta_done      (ta_done),
+    .ta_count     (ta_count)
   );
 
   rcd_fifo_read u_read (
diff -ru a/rtl/rcd_pkg.sv b/rtl/rcd_pkg.sv
--- a/rtl/rcd_pkg.sv
+++ b/rtl/rcd_pkg.sv
@@ -48,10 +48,11 @@
   localparam logic [11:0] ADDR_DELAY        = 12'h006;
   localparam logic [11:0] ADDR_STATUS       = 12'h008;
   localparam logic [11:0] ADDR_DROP_COUNT   = 12'h009;
+  localparam logic [11:0] ADDR_TA_BYTES     = 12'h00A;
   localparam logic [11:0] ADDR_ID           = 12'h00F;
   localparam logic [11:0] ADDR_NORMAL_TGT   = 12'h100;  // 0x100 to 0x11F
   localparam logic [11:0] ADDR_TA_TGT       = 12'h200;  // 0x200 to 0x21F
-  localparam logic [31:0] ID_VALUE          = 32'h5243_4401;
+  localparam logic [31:0] ID_VALUE          = 32'h5243_4402;
 
   // RESET VALUES
   localparam int RESET_SECTOR_BYTES = 512;
diff -ru a/rtl/rcd_reg_file.sv b/rtl/rcd_reg_file.sv
--- a/rtl/rcd_reg_file.sv
+++ b/rtl/rcd_reg_file.sv
@@ -33,7 +33,9 @@
   input  logic        st_sync_ignored,
   input  logic        st_mark_full,
   input  logic        st_overflow,
-  input  logic        st_dropped
+  input  logic        st_dropped,
+  input  logic        ta_done,
+  input  logic [12:0] ta_count
 );
 
   import rcd_pkg::*;
@@ -55,6 +57,7 @@
   logic [10:0] delay_q;
   logic [13:8] status_q;     // sticky bits at their STATUS positions
   logic [15:0] drop_count_q;
+  logic [12:0] ta_bytes_q;
   logic        restart_pending_q;
   logic        restart_q;
   logic        serve;
@@ -214,6 +217,16 @@
     end
   end
 
+  // TA BYTE COUNT
+  // A read served in the cycle of the update returns the previous count.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ta_bytes_q <= '0;
+    end else if (ta_done) begin
+      ta_bytes_q <= ta_count;
+    end
+  end
+
   // TARGET TABLES
   assign tgt_normal_we = write & hit_normal_tgt;
   assign tgt_ta_we = write & hit_ta_tgt;
@@ -238,6 +251,7 @@
         ADDR_DELAY:        read_value = {21'd0, delay_q};
         ADDR_STATUS:       read_value = {18'd0, status_q, 7'd0, busy};
         ADDR_DROP_COUNT:   read_value = {16'd0, drop_count_q};
+        ADDR_TA_BYTES:     read_value = {19'd0, ta_bytes_q};
         ADDR_ID:           read_value = ID_VALUE;
         default:           read_value = '0;
       endcase
diff -ru a/rtl/rcd_regs.sv b/rtl/rcd_regs.sv
--- a/rtl/rcd_regs.sv
+++ b/rtl/rcd_regs.sv
@@ -36,7 +36,9 @@
   input  logic        st_sync_ignored,
   input  logic        st_mark_full,
   input  logic        st_overflow,
-  input  logic        st_dropped
+  input  logic        st_dropped,
+  input  logic        ta_done,
+  input  logic [12:0] ta_count
 );
 
   logic        port_rst_n;
@@ -130,7 +132,9 @@
     .st_sync_ignored  (st_sync_ignored),
     .st_mark_full     (st_mark_full),
     .st_overflow      (st_overflow),
-    .st_dropped       (st_dropped)
+    .st_dropped       (st_dropped),
+    .ta_done          (ta_done),
+    .ta_count         (ta_count)
   );
 
 endmodule
