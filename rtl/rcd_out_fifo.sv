// Two-clock output FIFO from the rclk entry stream to the cclk byte port.
module rcd_out_fifo (
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rrst_n,
  input  logic        crst_n,
  input  logic        test_mode,
  input  logic        ent_valid,
  input  logic [45:0] ent_data,
  input  logic        ent_first,
  input  logic        ent_last,
  input  logic        cb_ready,
  output logic        st_overflow,
  output logic        st_dropped,
  output logic        ta_done,
  output logic [12:0] ta_count,
  output logic        cb_valid,
  output logic [7:0]  cb_data,
  output logic        cb_ta,
  output logic        cb_first,
  output logic        cb_last
);

  logic        fifo_rst_n;
  logic        wr_rst_n;
  logic        wr_rst_n_direct;
  logic        rd_rst_n;
  logic        rd_rst_n_direct;
  logic        wr_ready;
  logic        rd_ready;
  logic        wr_ready_sync;
  logic        rd_ready_sync;
  logic [5:0]  wr_gray;
  logic [5:0]  rd_gray;
  logic [5:0]  wr_gray_sync;
  logic [5:0]  rd_gray_sync;
  logic        ram_we;
  logic [4:0]  ram_wr_addr;
  logic [45:0] ram_wdata;
  logic        ram_re;
  logic [4:0]  ram_rd_addr;
  logic [45:0] ram_rdata;

  // RESETS
  // Either port reset clears both sides, each released in its own clock.
  assign fifo_rst_n = rrst_n & crst_n;

  rcd_rst_sync u_wr_rst (
    .clk          (wr_clk),
    .arst_n       (fifo_rst_n),
    .test_mode    (test_mode),
    .rst_n_direct (wr_rst_n_direct),
    .rst_n        (wr_rst_n)
  );

  rcd_rst_sync u_rd_rst (
    .clk          (rd_clk),
    .arst_n       (fifo_rst_n),
    .test_mode    (test_mode),
    .rst_n_direct (rd_rst_n_direct),
    .rst_n        (rd_rst_n)
  );

  // CROSSINGS
  rcd_sync2 #(.WIDTH(6)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  rcd_sync2 #(.WIDTH(6)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  rcd_sync2 #(.WIDTH(1)) u_wr_ready_sync (
    .clk (rd_clk),
    .d   (wr_ready),
    .q   (wr_ready_sync)
  );

  rcd_sync2 #(.WIDTH(1)) u_rd_ready_sync (
    .clk (wr_clk),
    .d   (rd_ready),
    .q   (rd_ready_sync)
  );

  // SIDES
  rcd_fifo_write u_write (
    .clk          (wr_clk),
    .rst_n        (wr_rst_n),
    .rst_n_direct (wr_rst_n_direct),
    .peer_ready   (rd_ready_sync),
    .rd_gray_sync (rd_gray_sync),
    .ent_valid    (ent_valid),
    .ent_data     (ent_data),
    .ent_first    (ent_first),
    .ent_last     (ent_last),
    .ram_we       (ram_we),
    .ram_addr     (ram_wr_addr),
    .ram_wdata    (ram_wdata),
    .wr_gray      (wr_gray),
    .ready        (wr_ready),
    .st_overflow  (st_overflow),
    .st_dropped   (st_dropped),
    .ta_done      (ta_done),
    .ta_count     (ta_count)
  );

  rcd_fifo_read u_read (
    .clk          (rd_clk),
    .rst_n        (rd_rst_n),
    .rst_n_direct (rd_rst_n_direct),
    .peer_ready   (wr_ready_sync),
    .wr_gray_sync (wr_gray_sync),
    .cb_ready     (cb_ready),
    .ram_rdata    (ram_rdata),
    .ram_re       (ram_re),
    .ram_addr     (ram_rd_addr),
    .rd_gray      (rd_gray),
    .ready        (rd_ready),
    .cb_valid     (cb_valid),
    .cb_data      (cb_data),
    .cb_ta        (cb_ta),
    .cb_first     (cb_first),
    .cb_last      (cb_last)
  );

  // ENTRY STORE
  rcd_sram_32x46 u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (ram_we),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wdata),
    .rd_clk  (rd_clk),
    .rd_en   (ram_re),
    .rd_addr (ram_rd_addr),
    .rd_data (ram_rdata)
  );

endmodule
