diff -ru a/rtl/lakina_rcd.sv b/rtl/lakina_rcd.sv
--- a/rtl/lakina_rcd.sv
+++ b/rtl/lakina_rcd.sv
@@ -92,6 +92,7 @@
   logic st_dropped;
   logic ta_done;
   logic [12:0] ta_count;
+  logic ta_flagged;
 
   // CLOCK CONTROLLERS
   rcd_occ u_occ_rclk (
@@ -272,6 +273,7 @@
     .st_dropped  (st_dropped),
     .ta_done     (ta_done),
     .ta_count    (ta_count),
+    .ta_flagged  (ta_flagged),
     .cb_valid    (cb_valid),
     .cb_data     (cb_data),
     .cb_ta       (cb_ta),
@@ -319,7 +321,8 @@
     .st_overflow      (st_overflow),
     .st_dropped       (st_dropped),
     .ta_done          (ta_done),
-    .ta_count         (ta_count)
+    .ta_count         (ta_count),
+    .ta_flagged       (ta_flagged)
   );
 
   // SCAN PORTS
diff -ru a/rtl/rcd_fifo_write.sv b/rtl/rcd_fifo_write.sv
--- a/rtl/rcd_fifo_write.sv
+++ b/rtl/rcd_fifo_write.sv
@@ -17,7 +17,8 @@
   output logic        st_overflow,
   output logic        st_dropped,
   output logic        ta_done,
-  output logic [12:0] ta_count
+  output logic [12:0] ta_count,
+  output logic        ta_flagged
 );
 
   logic [5:0]  wr_bin_q;
@@ -120,6 +121,10 @@
   assign ta_done = ta_done_q;
   assign ta_count = ta_count_q;
 
+  // TA_SEEN is set from the count term, not from the RAM write, so a closing entry
+  // counted under the direct reset sets it as well.
+  assign ta_flagged = count_we & (entry_ta != 3'd0);
+
   assign wr_gray = wr_gray_q;
   assign st_overflow = overflow_q;
   assign st_dropped = dropped_q;
diff -ru a/rtl/rcd_out_fifo.sv b/rtl/rcd_out_fifo.sv
--- a/rtl/rcd_out_fifo.sv
+++ b/rtl/rcd_out_fifo.sv
@@ -14,6 +14,7 @@
   output logic        st_dropped,
   output logic        ta_done,
   output logic [12:0] ta_count,
+  output logic        ta_flagged,
   output logic        cb_valid,
   output logic [7:0]  cb_data,
   output logic        cb_ta,
@@ -105,7 +106,8 @@
     .st_overflow  (st_overflow),
     .st_dropped   (st_dropped),
     .ta_done      (ta_done),
-    .ta_count     (ta_count)
+    .ta_count     (ta_count),
+    .ta_flagged   (ta_flagged)
   );
 
   rcd_fifo_read u_read (
diff -ru a/rtl/rcd_pkg.sv b/rtl/rcd_pkg.sv
--- a/rtl/rcd_pkg.sv
+++ b/rtl/rcd_pkg.sv
@@ -52,7 +52,7 @@
   localparam logic [11:0] ADDR_ID           = 12'h00F;
   localparam logic [11:0] ADDR_NORMAL_TGT   = 12'h100;  // 0x100 to 0x11F
   localparam logic [11:0] ADDR_TA_TGT       = 12'h200;  // 0x200 to 0x21F
-  localparam logic [31:0] ID_VALUE          = 32'h5243_4402;
+  localparam logic [31:0] ID_VALUE          = 32'h5243_4403;
 
   // RESET VALUES
   localparam int RESET_SECTOR_BYTES = 512;
diff -ru a/rtl/rcd_reg_file.sv b/rtl/rcd_reg_file.sv
--- a/rtl/rcd_reg_file.sv
+++ b/rtl/rcd_reg_file.sv
@@ -35,7 +35,8 @@
   input  logic        st_overflow,
   input  logic        st_dropped,
   input  logic        ta_done,
-  input  logic [12:0] ta_count
+  input  logic [12:0] ta_count,
+  input  logic        ta_flagged
 );
 
   import rcd_pkg::*;
@@ -55,7 +56,7 @@
   logic [14:0] t_off_q;
   logic [15:0] gap_limit_q;
   logic [10:0] delay_q;
-  logic [13:8] status_q;     // sticky bits at their STATUS positions
+  logic [14:8] status_q;     // sticky bits at their STATUS positions
   logic [15:0] drop_count_q;
   logic [12:0] ta_bytes_q;
   logic        restart_pending_q;
@@ -78,7 +79,7 @@
   logic [12:0] sector_value;
   logic [6:0]  window_value;
   logic [9:0]  pre_value;
-  logic [13:8] status_set;
+  logic [14:8] status_set;
   logic [31:0] read_value;
 
   // HANDSHAKE
@@ -197,7 +198,7 @@
 
   // STATUS
   // A hardware event in the cycle of a clearing write keeps its bit set.
-  assign status_set = {st_dropped, st_overflow, st_mark_full, st_sync_ignored, st_gap_close, st_early_sync};
+  assign status_set = {ta_flagged, st_dropped, st_overflow, st_mark_full, st_sync_ignored, st_gap_close, st_early_sync};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -205,7 +206,7 @@
       drop_count_q <= '0;
     end else begin
       if (write && hit_status) begin
-        status_q <= (status_q & ~req_wdata[13:8]) | status_set;
+        status_q <= (status_q & ~req_wdata[14:8]) | status_set;
       end else begin
         status_q <= status_q | status_set;
       end
@@ -249,10 +250,10 @@
         ADDR_TA_THRESH:    read_value = {1'b0, t_off_q, 1'b0, t_on_q};
         ADDR_GAP_LIMIT:    read_value = {16'd0, gap_limit_q};
         ADDR_DELAY:        read_value = {21'd0, delay_q};
-        ADDR_STATUS:       read_value = {18'd0, status_q, 7'd0, busy};
+        ADDR_STATUS:       read_value = {17'd0, status_q, 7'd0, busy};
         ADDR_DROP_COUNT:   read_value = {16'd0, drop_count_q};
         ADDR_TA_BYTES:     read_value = {19'd0, ta_bytes_q};
-        ADDR_ID:           read_value = ID_VALUE;
+        ADDR_ID:           read_value = {ID_VALUE[31:1], 1'b0};  // bit 0 is set in the front end
         default:           read_value = '0;
       endcase
     end
diff -ru a/rtl/rcd_reg_port.sv b/rtl/rcd_reg_port.sv
--- a/rtl/rcd_reg_port.sv
+++ b/rtl/rcd_reg_port.sv
@@ -16,6 +16,8 @@
   output logic [31:0] reg_rdata
 );
 
+  import rcd_pkg::*;
+
   logic        req_q;
   logic        we_q;
   logic [11:0] addr_q;
@@ -24,6 +26,7 @@
   logic [31:0] reg_rdata_q;
   logic        take;
   logic        done;
+  logic        id_read;
 
   // A new request is taken only once the acknowledge of the last one has gone low,
   // and never in the reg_ack cycle, where the master still holds the old request.
@@ -31,6 +34,11 @@
   assign take = ~req_q & ~ack_sync & ~reg_ack_q & reg_req;
   assign done = req_q & ack_sync;
 
+  // Bit 0 of ID is set here rather than in the register file, whose read data bit 0
+  // has no time to spare on the request-word bound. The address holds through the
+  // handshake, so it decodes the request that was served.
+  assign id_read = addr_q == ADDR_ID;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_q <= 1'b0;
@@ -40,7 +48,7 @@
       reg_ack_q <= done;
       if (done) begin
         req_q <= 1'b0;
-        reg_rdata_q <= ack_rdata;
+        reg_rdata_q <= {ack_rdata[31:1], ack_rdata[0] | id_read};
       end else if (take) begin
         req_q <= 1'b1;
       end
diff -ru a/rtl/rcd_regs.sv b/rtl/rcd_regs.sv
--- a/rtl/rcd_regs.sv
+++ b/rtl/rcd_regs.sv
@@ -38,7 +38,8 @@
   input  logic        st_overflow,
   input  logic        st_dropped,
   input  logic        ta_done,
-  input  logic [12:0] ta_count
+  input  logic [12:0] ta_count,
+  input  logic        ta_flagged
 );
 
   logic        port_rst_n;
@@ -134,7 +135,8 @@
     .st_overflow      (st_overflow),
     .st_dropped       (st_dropped),
     .ta_done          (ta_done),
-    .ta_count         (ta_count)
+    .ta_count         (ta_count),
+    .ta_flagged       (ta_flagged)
   );
 
 endmodule
