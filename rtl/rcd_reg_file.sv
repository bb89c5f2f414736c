// Register file in the rclk domain: serves one synchronized request and holds configuration and status.
module rcd_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_direct,
  input  logic        scan_en,
  input  logic        req_sync,
  input  logic        req_we,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        cfg_enable,
  output logic        cfg_ta_enable,
  output logic [12:0] cfg_sector_bytes,
  output logic [6:0]  cfg_window,
  output logic [9:0]  cfg_pre,
  output logic [9:0]  cfg_post,
  output logic [14:0] cfg_t_on,
  output logic [14:0] cfg_t_off,
  output logic [15:0] cfg_gap_limit,
  output logic [10:0] cfg_delay,
  output logic        restart,
  output logic        tgt_normal_we,
  output logic        tgt_ta_we,
  output logic [4:0]  tgt_addr,
  output logic [8:0]  tgt_wdata,
  input  logic [8:0]  tgt_normal_rdata,
  input  logic [8:0]  tgt_ta_rdata,
  input  logic        busy,
  input  logic        st_early_sync,
  input  logic        st_gap_close,
  input  logic        st_sync_ignored,
  input  logic        st_mark_full,
  input  logic        st_overflow,
  input  logic        st_dropped,
  input  logic        ta_done,
  input  logic [12:0] ta_count
);

  import rcd_pkg::*;

  localparam logic [6:0] PAGE_NORMAL_TGT = ADDR_NORMAL_TGT[11:5];
  localparam logic [6:0] PAGE_TA_TGT     = ADDR_TA_TGT[11:5];

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        enable_q;
  logic        ta_enable_q;
  logic [12:0] sector_bytes_q;
  logic [6:0]  window_q;
  logic [9:0]  pre_q;
  logic [9:0]  post_q;
  logic [14:0] t_on_q;
  logic [14:0] t_off_q;
  logic [15:0] gap_limit_q;
  logic [10:0] delay_q;
  logic [13:8] status_q;     // sticky bits at their STATUS positions
  logic [15:0] drop_count_q;
  logic [12:0] ta_bytes_q;
  logic        restart_pending_q;
  logic        restart_q;
  logic        serve;
  logic        write;
  logic        idle;
  logic        cfg_write;
  logic        cfg_clk;
  logic        hit_ctrl;
  logic        hit_sector;
  logic        hit_window;
  logic        hit_extend;
  logic        hit_thresh;
  logic        hit_gap;
  logic        hit_status;
  logic        hit_drop;
  logic        hit_normal_tgt;
  logic        hit_ta_tgt;
  logic [12:0] sector_value;
  logic [6:0]  window_value;
  logic [9:0]  pre_value;
  logic [13:8] status_set;
  logic [31:0] read_value;

  // HANDSHAKE
  // The direct reset output masks the ack level at once, even with rclk stopped.
  assign serve = req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (serve) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign ack = ack_q & rst_n_direct;

  // DECODE
  assign hit_ctrl = req_addr == ADDR_CTRL;
  assign hit_sector = req_addr == ADDR_SECTOR_BYTES;
  assign hit_window = req_addr == ADDR_TA_WINDOW;
  assign hit_extend = req_addr == ADDR_TA_EXTEND;
  assign hit_thresh = req_addr == ADDR_TA_THRESH;
  assign hit_gap = req_addr == ADDR_GAP_LIMIT;
  assign hit_status = req_addr == ADDR_STATUS;
  assign hit_drop = req_addr == ADDR_DROP_COUNT;
  assign hit_normal_tgt = req_addr[11:5] == PAGE_NORMAL_TGT;
  assign hit_ta_tgt = (req_addr[11:5] == PAGE_TA_TGT) && ({1'b0, req_addr[4:0]} < 6'(2 * TA_STATES));

  assign write = serve & req_we & rst_n;
  assign idle = ~enable_q & ~busy;

  // CLAMPS
  always_comb begin
    sector_value = req_wdata[12:0];
    if (req_wdata[12:0] < 13'(SECTOR_MIN_BYTES)) begin
      sector_value = 13'(SECTOR_MIN_BYTES);
    end else if (req_wdata[12:0] > 13'(SECTOR_MAX_BYTES)) begin
      sector_value = 13'(SECTOR_MAX_BYTES);
    end
    window_value = req_wdata[6:0];
    if (req_wdata[6:0] < 7'(WINDOW_MIN)) begin
      window_value = 7'(WINDOW_MIN);
    end else if (req_wdata[6:0] > 7'(WINDOW_MAX)) begin
      window_value = 7'(WINDOW_MAX);
    end
    pre_value = req_wdata[9:0];
    if (req_wdata[9:0] > 10'(PRE_MAX)) begin
      pre_value = 10'(PRE_MAX);
    end
  end

  // CONFIGURATION
  // Clocked only in a write cycle or in reset, so the gate enable is the write enable.
  assign cfg_write = write & (hit_ctrl | hit_sector | hit_window | hit_extend | hit_thresh | hit_gap);

  rcd_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_write | ~rst_n),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      ta_enable_q <= 1'b0;
      sector_bytes_q <= 13'(RESET_SECTOR_BYTES);
      window_q <= 7'(RESET_WINDOW);
      pre_q <= 10'(RESET_PRE);
      post_q <= 10'(RESET_POST);
      t_on_q <= 15'(RESET_T_ON);
      t_off_q <= 15'(RESET_T_OFF);
      gap_limit_q <= 16'(RESET_GAP_LIMIT);
    end else begin
      if (hit_ctrl) begin
        enable_q <= req_wdata[0];
        ta_enable_q <= req_wdata[1];
      end
      if (hit_sector && idle) begin
        sector_bytes_q <= sector_value;
      end
      if (hit_window && idle) begin
        window_q <= window_value;
      end
      if (hit_extend && idle) begin
        pre_q <= pre_value;
        post_q <= req_wdata[25:16];
      end
      if (hit_thresh) begin
        t_on_q <= req_wdata[14:0];
        t_off_q <= req_wdata[30:16];
      end
      if (hit_gap) begin
        gap_limit_q <= req_wdata[15:0];
      end
    end
  end

  // Derived one cycle after its operands, and the restart pulse waits for it, so
  // the realignment buffer never restarts on a stale D.
  always_ff @(posedge clk) begin
    delay_q <= 11'(window_q) + 11'(pre_q) + 11'(DELAY_EXTRA);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      restart_pending_q <= write & idle & (hit_window | hit_extend);
      restart_q <= restart_pending_q;
    end
  end

  // STATUS
  // A hardware event in the cycle of a clearing write keeps its bit set.
  assign status_set = {st_dropped, st_overflow, st_mark_full, st_sync_ignored, st_gap_close, st_early_sync};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      drop_count_q <= '0;
    end else begin
      if (write && hit_status) begin
        status_q <= (status_q & ~req_wdata[13:8]) | status_set;
      end else begin
        status_q <= status_q | status_set;
      end
      if (write && hit_drop) begin
        drop_count_q <= 16'(st_dropped);
      end else if (st_dropped && drop_count_q != 16'hFFFF) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
    end
  end

  // TA BYTE COUNT
  // A read served in the cycle of the update returns the previous count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_bytes_q <= '0;
    end else if (ta_done) begin
      ta_bytes_q <= ta_count;
    end
  end

  // TARGET TABLES
  assign tgt_normal_we = write & hit_normal_tgt;
  assign tgt_ta_we = write & hit_ta_tgt;
  assign tgt_addr = req_addr[4:0];
  assign tgt_wdata = req_wdata[8:0];

  // READ DATA
  always_comb begin
    read_value = '0;
    if (hit_normal_tgt) begin
      read_value = {{23{tgt_normal_rdata[8]}}, tgt_normal_rdata};
    end else if (hit_ta_tgt) begin
      read_value = {{23{tgt_ta_rdata[8]}}, tgt_ta_rdata};
    end else begin
      case (req_addr)
        ADDR_CTRL:         read_value = {30'd0, ta_enable_q, enable_q};
        ADDR_SECTOR_BYTES: read_value = {19'd0, sector_bytes_q};
        ADDR_TA_WINDOW:    read_value = {25'd0, window_q};
        ADDR_TA_EXTEND:    read_value = {6'd0, post_q, 6'd0, pre_q};
        ADDR_TA_THRESH:    read_value = {1'b0, t_off_q, 1'b0, t_on_q};
        ADDR_GAP_LIMIT:    read_value = {16'd0, gap_limit_q};
        ADDR_DELAY:        read_value = {21'd0, delay_q};
        ADDR_STATUS:       read_value = {18'd0, status_q, 7'd0, busy};
        ADDR_DROP_COUNT:   read_value = {16'd0, drop_count_q};
        ADDR_TA_BYTES:     read_value = {19'd0, ta_bytes_q};
        ADDR_ID:           read_value = ID_VALUE;
        default:           read_value = '0;
      endcase
    end
  end

  // Held while ack is high, so the front end samples it as static.
  always_ff @(posedge clk) begin
    if (serve) begin
      rdata_q <= read_value;
    end
  end

  assign ack_rdata = rdata_q;

  // OUTPUTS
  assign cfg_enable = enable_q;
  assign cfg_ta_enable = ta_enable_q;
  assign cfg_sector_bytes = sector_bytes_q;
  assign cfg_window = window_q;
  assign cfg_pre = pre_q;
  assign cfg_post = post_q;
  assign cfg_t_on = t_on_q;
  assign cfg_t_off = t_off_q;
  assign cfg_gap_limit = gap_limit_q;
  assign cfg_delay = delay_q;
  assign restart = restart_q;

endmodule
