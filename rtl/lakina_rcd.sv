// Read-channel Viterbi detector with thermal-asperity handling.
module lakina_rcd (
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic [7:0]  rs_sample0,
  input  logic [7:0]  rs_sample1,
  input  logic        rs_valid,
  input  logic        rs_sync,
  input  logic        cclk,
  input  logic        crst_n,
  output logic        cb_valid,
  input  logic        cb_ready,
  output logic [7:0]  cb_data,
  output logic        cb_ta,
  output logic        cb_first,
  output logic        cb_last,
  input  logic        regclk,
  input  logic        regrst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        sclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        test_rclk_pulses,
  input  logic        test_cclk_pulses,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  import rcd_pkg::*;

  // CLOCKS AND RESET
  logic rclk_domain;
  logic cclk_domain;
  logic regclk_domain;
  logic rst_n;
  logic rst_n_direct;

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_ta_enable;
  logic [12:0] cfg_sector_bytes;
  logic [6:0]  cfg_window;
  logic [9:0]  cfg_pre;
  logic [9:0]  cfg_post;
  logic [14:0] cfg_t_on;
  logic [14:0] cfg_t_off;
  logic [15:0] cfg_gap_limit;
  logic [10:0] cfg_delay;
  logic        restart;
  logic        tgt_normal_we;
  logic        tgt_ta_we;
  logic [4:0]  tgt_addr;
  logic [8:0]  tgt_wdata;
  logic [8:0]  tgt_normal_rdata;
  logic [8:0]  tgt_ta_rdata;

  // DATA PATH
  logic        in_valid;
  logic        in_erase;
  logic        in_sync;
  logic        in_close;
  logic [7:0]  in_s0;
  logic [7:0]  in_s1;
  logic        ta_mark;
  logic        ra_valid;
  logic        ra_erase;
  logic [7:0]  ra_s0;
  logic [7:0]  ra_s1;
  logic        vd_valid;
  logic [1:0]  vd_normal;
  logic [1:0]  vd_ta;
  logic        ev_start;
  logic        ev_close;
  logic        ev_mark;
  logic        ent_valid;
  logic [45:0] ent_data;
  logic        ent_first;
  logic        ent_last;

  // STATUS
  logic busy;
  logic st_early_sync;
  logic st_gap_close;
  logic st_sync_ignored;
  logic st_mark_full;
  logic st_overflow;
  logic st_dropped;
  logic ta_done;
  logic [12:0] ta_count;

  // CLOCK CONTROLLERS
  rcd_occ u_occ_rclk (
    .fast_clk   (rclk),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (test_rclk_pulses),
    .clk_out    (rclk_domain)
  );

  rcd_occ u_occ_cclk (
    .fast_clk   (cclk),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (test_cclk_pulses),
    .clk_out    (cclk_domain)
  );

  rcd_clock_mux u_regclk_mux (
    .sel     (test_mode),
    .clk0    (regclk),
    .clk1    (sclk),
    .clk_out (regclk_domain)
  );

  rcd_rst_sync u_rst_rclk (
    .clk          (rclk_domain),
    .arst_n       (rrst_n),
    .test_mode    (test_mode),
    .rst_n_direct (rst_n_direct),
    .rst_n        (rst_n)
  );

  // INPUT AND TA DETECTION
  rcd_input u_input (
    .clk              (rclk_domain),
    .rst_n            (rst_n),
    .rs_sample0       (rs_sample0),
    .rs_sample1       (rs_sample1),
    .rs_valid         (rs_valid),
    .rs_sync          (rs_sync),
    .cfg_enable       (cfg_enable),
    .cfg_sector_bytes (cfg_sector_bytes),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_delay        (cfg_delay),
    .in_valid         (in_valid),
    .in_erase         (in_erase),
    .in_sync          (in_sync),
    .in_close         (in_close),
    .in_s0            (in_s0),
    .in_s1            (in_s1),
    .busy             (busy),
    .st_early_sync    (st_early_sync),
    .st_gap_close     (st_gap_close),
    .st_sync_ignored  (st_sync_ignored)
  );

  rcd_ta_detect u_ta_detect (
    .clk           (rclk_domain),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .in_valid      (in_valid),
    .in_s0         (in_s0),
    .in_s1         (in_s1),
    .cfg_window    (cfg_window),
    .cfg_pre       (cfg_pre),
    .cfg_post      (cfg_post),
    .cfg_t_on      (cfg_t_on),
    .cfg_t_off     (cfg_t_off),
    .cfg_ta_enable (cfg_ta_enable),
    .ta_mark       (ta_mark)
  );

  rcd_realign u_realign (
    .clk       (rclk_domain),
    .rst_n     (rst_n),
    .restart   (restart),
    .in_valid  (in_valid),
    .in_erase  (in_erase),
    .in_s0     (in_s0),
    .in_s1     (in_s1),
    .cfg_delay (cfg_delay),
    .ra_valid  (ra_valid),
    .ra_erase  (ra_erase),
    .ra_s0     (ra_s0),
    .ra_s1     (ra_s1)
  );

  // DETECTORS
  // Both run the same schedule in lockstep, so the normal detector's valid serves both.
  rcd_viterbi #(
    .STATES  (NORMAL_STATES),
    .TA_PATH (1'b0)
  ) u_vd_normal (
    .clk       (rclk_domain),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ra_valid  (ra_valid),
    .ra_erase  (ra_erase),
    .ra_s0     (ra_s0),
    .ra_s1     (ra_s1),
    .tgt_we    (tgt_normal_we),
    .tgt_addr  (tgt_addr),
    .tgt_wdata (tgt_wdata),
    .tgt_rdata (tgt_normal_rdata),
    .vd_valid  (vd_valid),
    .vd_bits   (vd_normal)
  );

  rcd_viterbi #(
    .STATES  (TA_STATES),
    .TA_PATH (1'b1)
  ) u_vd_ta (
    .clk       (rclk_domain),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ra_valid  (ra_valid),
    .ra_erase  (ra_erase),
    .ra_s0     (ra_s0),
    .ra_s1     (ra_s1),
    .tgt_we    (tgt_ta_we),
    .tgt_addr  (tgt_addr),
    .tgt_wdata (tgt_wdata),
    .tgt_rdata (tgt_ta_rdata),
    .vd_valid  (),
    .vd_bits   (vd_ta)
  );

  // EVENTS AND SELECTION
  rcd_events u_events (
    .clk          (rclk_domain),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_sync      (in_sync),
    .in_close     (in_close),
    .cfg_delay    (cfg_delay),
    .ra_valid     (ra_valid),
    .ta_mark      (ta_mark),
    .vd_valid     (vd_valid),
    .ev_start     (ev_start),
    .ev_close     (ev_close),
    .ev_mark      (ev_mark),
    .st_mark_full (st_mark_full)
  );

  rcd_select u_select (
    .clk              (rclk_domain),
    .rst_n            (rst_n),
    .vd_valid         (vd_valid),
    .vd_normal        (vd_normal),
    .vd_ta            (vd_ta),
    .ev_start         (ev_start),
    .ev_close         (ev_close),
    .ev_mark          (ev_mark),
    .cfg_sector_bytes (cfg_sector_bytes),
    .ent_valid        (ent_valid),
    .ent_data         (ent_data),
    .ent_first        (ent_first),
    .ent_last         (ent_last)
  );

  // BYTE PORT
  rcd_out_fifo u_out_fifo (
    .wr_clk      (rclk_domain),
    .rd_clk      (cclk_domain),
    .rrst_n      (rrst_n),
    .crst_n      (crst_n),
    .test_mode   (test_mode),
    .ent_valid   (ent_valid),
    .ent_data    (ent_data),
    .ent_first   (ent_first),
    .ent_last    (ent_last),
    .cb_ready    (cb_ready),
    .st_overflow (st_overflow),
    .st_dropped  (st_dropped),
    .ta_done     (ta_done),
    .ta_count    (ta_count),
    .cb_valid    (cb_valid),
    .cb_data     (cb_data),
    .cb_ta       (cb_ta),
    .cb_first    (cb_first),
    .cb_last     (cb_last)
  );

  // REGISTERS
  rcd_regs u_regs (
    .reg_clk          (regclk_domain),
    .regrst_n         (regrst_n),
    .clk              (rclk_domain),
    .rst_n            (rst_n),
    .rst_n_direct     (rst_n_direct),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_ta_enable    (cfg_ta_enable),
    .cfg_sector_bytes (cfg_sector_bytes),
    .cfg_window       (cfg_window),
    .cfg_pre          (cfg_pre),
    .cfg_post         (cfg_post),
    .cfg_t_on         (cfg_t_on),
    .cfg_t_off        (cfg_t_off),
    .cfg_gap_limit    (cfg_gap_limit),
    .cfg_delay        (cfg_delay),
    .restart          (restart),
    .tgt_normal_we    (tgt_normal_we),
    .tgt_ta_we        (tgt_ta_we),
    .tgt_addr         (tgt_addr),
    .tgt_wdata        (tgt_wdata),
    .tgt_normal_rdata (tgt_normal_rdata),
    .tgt_ta_rdata     (tgt_ta_rdata),
    .busy             (busy),
    .st_early_sync    (st_early_sync),
    .st_gap_close     (st_gap_close),
    .st_sync_ignored  (st_sync_ignored),
    .st_mark_full     (st_mark_full),
    .st_overflow      (st_overflow),
    .st_dropped       (st_dropped),
    .ta_done          (ta_done),
    .ta_count         (ta_count)
  );

  // SCAN PORTS
  // The chains are stitched in the layout flow, which drives scan_out then.
  assign scan_out = '0;

endmodule
