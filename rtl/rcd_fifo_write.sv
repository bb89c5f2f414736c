// Write side of the output FIFO: pointer, free count and sector overflow rules.
module rcd_fifo_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_direct,
  input  logic        peer_ready,
  input  logic [5:0]  rd_gray_sync,
  input  logic        ent_valid,
  input  logic [45:0] ent_data,
  input  logic        ent_first,
  input  logic        ent_last,
  output logic        ram_we,
  output logic [4:0]  ram_addr,
  output logic [45:0] ram_wdata,
  output logic [5:0]  wr_gray,
  output logic        ready,
  output logic        st_overflow,
  output logic        st_dropped,
  output logic        ta_done,
  output logic [12:0] ta_count
);

  logic [5:0]  wr_bin_q;
  logic [5:0]  wr_gray_q;
  logic [5:0]  rd_bin_q;
  logic        in_sector_q;
  logic        overflow_q;
  logic        dropped_q;
  logic [5:0]  used;
  logic        room_two;
  logic        start;
  logic        accept;
  logic        more;
  logic        close_early;
  logic [45:0] last_mask;
  logic [5:0]  rd_bin;
  logic [12:0] ta_count_q;
  logic        ta_done_q;
  logic        count_we;
  logic [2:0]  entry_ta;

  // READY LEVEL
  // The side is cleared while either reset output is low, and its ready level
  // falls at once with the direct output even when this clock is stopped.
  assign ready = rst_n & rst_n_direct;

  // FREE COUNT
  assign rd_bin = rd_gray_sync ^ (rd_gray_sync >> 1) ^ (rd_gray_sync >> 2) ^ (rd_gray_sync >> 3) ^ (rd_gray_sync >> 4) ^ (rd_gray_sync >> 5);

  assign used = wr_bin_q - rd_bin_q;
  assign room_two = used < 6'd31;

  // OVERFLOW RULES
  assign start = ent_valid & ent_first;
  assign accept = start & peer_ready & room_two;
  assign more = ent_valid & ~ent_first & in_sector_q & peer_ready;
  assign close_early = more & ~ent_last & ~room_two;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      last_mask[11*n +: 11] = {1'b0, ent_data[45:44] == 2'(n), 9'd0};
    end
    last_mask[45:44] = 2'd0;
  end

  assign ram_we = ready & (accept | more);
  assign ram_addr = wr_bin_q[4:0];
  assign ram_wdata = close_early ? (ent_data | last_mask) : ent_data;

  // POINTERS AND STATUS
  always_ff @(posedge clk) begin
    rd_bin_q <= rd_bin;
    if (!ready) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      in_sector_q <= 1'b0;
      overflow_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      wr_bin_q <= wr_bin_q + 6'(ram_we);
      wr_gray_q <= wr_bin_q ^ (wr_bin_q >> 1);
      if (ent_valid) begin
        in_sector_q <= (accept | more) & ~ent_last & ~close_early;
      end
      overflow_q <= close_early;
      dropped_q <= start & ~accept;
    end
  end

  // TA BYTE COUNT
  // Restarted by the first entry of each accepted sector, so it needs no reset. The
  // count and its done pulse are enabled by the synchronous reset, never by the
  // ready level, because the direct reset may fall inside the setup window of the
  // count flops and leave a mix of old and new bits.
  always_comb begin
    entry_ta = '0;
    for (int n = 0; n < 4; n++) begin
      if (2'(n) <= ent_data[45:44]) begin
        entry_ta = entry_ta + 3'(ent_data[11*n + 8]);
      end
    end
  end

  assign count_we = rst_n & (accept | more);

  always_ff @(posedge clk) begin
    if (count_we) begin
      ta_count_q <= (accept ? 13'd0 : ta_count_q) + 13'(entry_ta);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_done_q <= 1'b0;
    end else begin
      ta_done_q <= count_we & (ent_last | close_early);
    end
  end

  assign ta_done = ta_done_q;
  assign ta_count = ta_count_q;

  assign wr_gray = wr_gray_q;
  assign st_overflow = overflow_q;
  assign st_dropped = dropped_q;

endmodule
