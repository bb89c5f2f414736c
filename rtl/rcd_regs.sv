// Register block: regclk port front end, req/ack crossing and the rclk register file.
module rcd_regs (
  input  logic        reg_clk,
  input  logic        regrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_direct,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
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

  logic        port_rst_n;
  logic        port_rst_n_direct;
  logic        req;
  logic        req_level;
  logic        req_sync;
  logic        req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_sync;
  logic [31:0] ack_rdata;

  // FRONT END ON REGCLK
  rcd_rst_sync u_reg_rst (
    .clk          (reg_clk),
    .arst_n       (regrst_n),
    .test_mode    (test_mode),
    .rst_n_direct (port_rst_n_direct),
    .rst_n        (port_rst_n)
  );

  rcd_reg_port u_port (
    .clk       (reg_clk),
    .rst_n     (port_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .ack_sync  (ack_sync),
    .ack_rdata (ack_rdata),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // HANDSHAKE CROSSING
  // The request level is masked by the front end's direct reset, as the ack is by the
  // rclk one: the request flop clears only at a regclk edge, and a power-up 1 must not
  // reach the register file while the front end is still in reset.
  assign req_level = req & port_rst_n_direct;

  rcd_sync2 #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  rcd_sync2 #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // REGISTER FILE ON RCLK
  rcd_reg_file u_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_direct     (rst_n_direct),
    .scan_en          (scan_en),
    .req_sync         (req_sync),
    .req_we           (req_we),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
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

endmodule
