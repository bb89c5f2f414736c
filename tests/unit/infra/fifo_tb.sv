`timescale 1ns/1ps
module fifo_tb;

  localparam int MAX_SECTORS = 4096;

  // CLOCKS AND RESETS
  real  wr_period = 1.0526;
  real  rd_period = 1.25;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  bit   wr_stop = 1'b0;
  bit   rd_stop = 1'b0;
  logic rrst_n = 1'b0;
  logic crst_n = 1'b0;

  always begin
    #(wr_period / 2.0);
    if (!(wr_stop && !wr_clk))
      wr_clk = ~wr_clk;
  end

  always begin
    #(rd_period / 2.0);
    if (!(rd_stop && !rd_clk))
      rd_clk = ~rd_clk;
  end

  // DUT
  logic        ent_valid = 1'b0;
  logic [45:0] ent_data = '0;
  logic        ent_first = 1'b0;
  logic        ent_last = 1'b0;
  logic        cb_ready = 1'b0;
  logic        st_overflow;
  logic        st_dropped;
  logic        ta_done;
  logic [12:0] ta_count;
  logic        cb_valid;
  logic [7:0]  cb_data;
  logic        cb_ta;
  logic        cb_first;
  logic        cb_last;

  rcd_out_fifo dut (
    .wr_clk      (wr_clk),
    .rd_clk      (rd_clk),
    .rrst_n      (rrst_n),
    .crst_n      (crst_n),
    .test_mode   (1'b0),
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

  // SCOREBOARD
  int  sector_count = 0;
  int  sector_bytes     [MAX_SECTORS];
  int  sector_epoch     [MAX_SECTORS];
  bit  sector_in_reset  [MAX_SECTORS];   // started inside a reset window, may vanish
  bit  sector_dropped   [MAX_SECTORS];
  int  sector_close     [MAX_SECTORS];   // entry closed by overflow, or -1
  int  sector_delivered [MAX_SECTORS];   // bytes seen at the port
  bit  sector_ended     [MAX_SECTORS];   // cb_last seen
  bit  sector_cut       [MAX_SECTORS];   // a reset came while it was in flight
  int  epoch = 0;
  bit  reset_zone = 1'b1;
  int  errors = 0;
  int  bytes_seen = 0;
  int  mode_bad = 0;

  function automatic logic [10:0] byte_of(int sector, int index, int total);
    logic [7:0] data;
    data = (index == 0) ? sector[7:0] : 8'(sector * 3 + index * 37 + 11);
    return {index == 0, index == total - 1, 1'(sector + index), data};
  endfunction

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, what);
  endtask

  // ENTRY WRITER
  int  entry_sector = -1;       // sector of the entry driven in this cycle
  int  entry_index = 0;
  bit  writer_abort = 1'b0;

  task automatic write_sector(int total, int gap_min, int gap_max);
    int sector;
    int entries;
    sector = sector_count;
    sector_count++;
    sector_bytes[sector] = total;
    sector_epoch[sector] = epoch;
    sector_in_reset[sector] = reset_zone;
    sector_close[sector] = -1;
    entries = (total + 3) / 4;
    writer_abort = 1'b0;
    for (int e = 0; e < entries; e++) begin
      int count;
      logic [45:0] word;
      count = (total - 4 * e > 4) ? 4 : total - 4 * e;
      word = '0;
      word[45:44] = 2'(count - 1);
      // unused bytes carry junk with the TA flag set, which no count may take
      for (int n = 0; n < 4; n++)
        word[11 * n +: 11] = (n < count) ? byte_of(sector, 4 * e + n, total) : 11'h1A5;
      @(posedge wr_clk);
      #0.1;
      if (writer_abort)
        break;
      ent_valid = 1'b1;
      ent_data = word;
      ent_first = (e == 0);
      ent_last = (e == entries - 1);
      entry_sector = sector;
      entry_index = e;
      @(posedge wr_clk);
      #0.1;
      ent_valid = 1'b0;
      ent_data = {46{1'bx}};
      entry_sector = -1;
      repeat ($urandom_range(gap_max, gap_min)) @(posedge wr_clk);
    end
  endtask

  // WRITE SIDE STATUS
  int  last_sector = -1;
  int  last_index = 0;
  bit  last_first = 1'b0;
  int  overflow_count = 0;
  int  dropped_count = 0;
  bit  last_last = 1'b0;
  int  ta_dones = 0;

  // Flagged bytes among those written of a sector, up to its closing entry.
  function automatic int ta_written(int sector);
    int written;
    int flagged;
    written = sector_close[sector] >= 0 ? 4 * sector_close[sector] + 4 : sector_bytes[sector];
    flagged = 0;
    for (int n = 0; n < written; n++) begin
      logic [10:0] value;
      value = byte_of(sector, n, sector_bytes[sector]);
      flagged += value[8];
    end
    return flagged;
  endfunction

  always @(posedge wr_clk) begin
    if (st_dropped) begin
      dropped_count++;
      if (last_sector < 0 || !last_first)
        fail("st_dropped without a sector start in the cycle before");
      else
        sector_dropped[last_sector] = 1'b1;
    end
    if (st_overflow) begin
      overflow_count++;
      if (last_sector < 0 || last_first)
        fail("st_overflow without a sector entry in the cycle before");
      else
        sector_close[last_sector] = last_index;
    end
    if (ta_done) begin
      ta_dones++;
      if (last_sector < 0 || !(last_last || st_overflow))
        fail("ta_done without a closing entry in the cycle before");
      else if (ta_count !== ta_written(last_sector))
        fail($sformatf("sector %0d: ta_count %0d, %0d flagged bytes written", last_sector, ta_count,
                       ta_written(last_sector)));
    end else if (last_sector >= 0 && last_last && !sector_dropped[last_sector] && sector_close[last_sector] < 0 &&
                 !reset_zone)
      fail($sformatf("sector %0d: no ta_done after its last entry", last_sector));
    last_sector = ent_valid ? entry_sector : -1;
    last_index = entry_index;
    last_first = ent_first;
    last_last = ent_last;
  end

  // BYTE PORT CHECKER
  int         current = -1;
  bit         current_open = 1'b0;
  int         newest = -1;
  bit         held = 1'b0;
  logic [10:0] held_byte;
  bit         reset_seen = 1'b0;

  always @(posedge rd_clk) begin
    logic [10:0] seen;
    seen = {cb_first, cb_last, cb_ta, cb_data};
    if ((!rrst_n || !crst_n) && cb_valid)
      fail("cb_valid high while a reset is asserted");
    if (held && !reset_seen && (!cb_valid || seen != held_byte))
      fail($sformatf("presented byte %h withdrawn or changed to %h (valid %b)", held_byte, seen, cb_valid));
    reset_seen = 1'b0;
    held = cb_valid && !cb_ready;
    held_byte = seen;
    if (cb_valid && cb_ready) begin
      bytes_seen++;
      if (cb_first) begin
        int found;
        if (current_open)
          fail($sformatf("sector %0d left without cb_last", current));
        found = -1;
        for (int s = newest + 1; s < sector_count; s++) begin
          if (s[7:0] == cb_data) begin
            found = s;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("first byte %h matches no later sector", cb_data));
        end else begin
          for (int s = newest + 1; s < found; s++) begin
            if (!sector_dropped[s] && !sector_cut[s] && !sector_in_reset[s])
              fail($sformatf("sector %0d skipped without st_dropped", s));
          end
          if (sector_epoch[found] != epoch)
            fail($sformatf("sector %0d from before a reset was delivered", found));
          if (sector_dropped[found])
            fail($sformatf("sector %0d was reported dropped but delivered", found));
          current = found;
          newest = found;
          current_open = 1'b1;
          sector_delivered[found] = 0;
        end
      end else if (!current_open) begin
        fail($sformatf("byte %h outside a sector", seen));
      end
      if (current_open) begin
        int index;
        int total;
        logic [10:0] want;
        index = sector_delivered[current];
        total = sector_bytes[current];
        want = byte_of(current, index, total);
        if (sector_close[current] >= 0 && index == 4 * sector_close[current] + 3)
          want[9] = 1'b1;
        if (index >= total || seen != want)
          fail($sformatf("sector %0d byte %0d: got %h, want %h", current, index, seen, want));
        sector_delivered[current] = index + 1;
        if (cb_last) begin
          sector_ended[current] = 1'b1;
          current_open = 1'b0;
        end
      end
    end
  end

  // RESET CONTROL
  task automatic pulse_reset(bit of_rclk, real length_ns);
    epoch++;
    reset_zone = 1'b1;
    reset_seen = 1'b1;
    for (int s = newest + 1; s < sector_count; s++)
      sector_cut[s] = 1'b1;
    if (current_open)
      sector_cut[current] = 1'b1;
    current_open = 1'b0;
    if (of_rclk) begin
      writer_abort = 1'b1;
      rrst_n = 1'b0;
    end else begin
      crst_n = 1'b0;
    end
    #0.01;
    if (cb_valid)
      fail("cb_valid did not fall at once with the reset");
    #(length_ns - 0.01);
    rrst_n = 1'b1;
    crst_n = 1'b1;
  endtask

  task automatic settle();
    #40;
    reset_zone = 1'b0;
  endtask

  // READY PATTERNS
  int ready_percent = 70;
  bit ready_hold = 1'b0;       // cb_ready forced low while set

  always @(posedge rd_clk) begin
    #0.1;
    cb_ready = !ready_hold && ($urandom_range(99, 0) < ready_percent);
  end

  task automatic drain();
    ready_hold = 1'b0;
    ready_percent = 100;
    #2000;
  endtask

  // FINAL ACCOUNTING
  int complete = 0;
  int truncated = 0;
  int dropped = 0;
  int lost = 0;

  task automatic account();
    for (int s = 0; s < sector_count; s++) begin
      bit reached;
      reached = sector_delivered[s] > 0 || sector_ended[s];
      if (sector_ended[s] && sector_close[s] < 0 && sector_delivered[s] == sector_bytes[s]) begin
        complete++;
      end else if (sector_ended[s] && sector_close[s] >= 0) begin
        truncated++;
      end else if (!reached && sector_dropped[s]) begin
        dropped++;
      end else if (sector_cut[s] || sector_in_reset[s]) begin
        lost++;
      end else begin
        fail($sformatf("sector %0d of %0d bytes: %0d delivered, ended %b, close %0d, dropped %b",
                       s, sector_bytes[s], sector_delivered[s], sector_ended[s], sector_close[s], sector_dropped[s]));
      end
    end
    $display("sectors %0d: complete %0d, truncated %0d, dropped %0d, lost to reset %0d; bytes %0d",
             sector_count, complete, truncated, dropped, lost, bytes_seen);
    if (ta_dones < complete + truncated)
      fail($sformatf("%0d ta_done pulses for %0d sectors delivered", ta_dones, complete + truncated));
  endtask

  // TESTS
  string test = "random";
  int    seed = 1;

  task automatic random_traffic(int sectors);
    for (int i = 0; i < sectors; i++)
      write_sector($urandom_range(48, 1), 0, 6);
  endtask

  task automatic test_random();
    ready_percent = 60;
    random_traffic(150);
    drain();
    account();
    if (complete < 20)
      fail("too few complete sectors for the run to mean anything");
  endtask

  // Two sectors overflow back to back and the next finds no room. Then the two
  // boundaries of the start rule: two free entries accept, one free entry drops.
  task automatic stalled_sectors(int entries[$]);
    ready_hold = 1'b1;
    foreach (entries[i])
      write_sector(4 * entries[i], 0, 0);
  endtask

  task automatic test_overflow();
    stalled_sectors('{50});
    ready_hold = 1'b0;
    ready_percent = 100;
    repeat (24) @(posedge rd_clk);
    repeat (8) @(posedge wr_clk);
    stalled_sectors('{50, 10});
    drain();
    write_sector(40, 1, 3);
    drain();
    stalled_sectors('{30, 2, 8, 2});
    drain();
    stalled_sectors('{31, 2, 2});
    drain();
    write_sector(8, 0, 0);
    drain();
    account();
    $display("closing entries %0d, %0d and %0d", sector_close[0], sector_close[1], sector_close[6]);
    if (sector_close[0] != 33 || sector_close[1] < 1 || !sector_dropped[2] || sector_close[6] != 1 ||
        !sector_dropped[7] || !sector_dropped[10] || complete != 6 || truncated != 3 || dropped != 3)
      fail("overflow sequence differs from the start and closing rules");
  endtask

  task automatic test_resets();
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      fork
        random_traffic(12);
        begin
          #($urandom_range(300, 50));
          pulse_reset(round[0], round[0] ? 12.0 : 8.0);
        end
      join
      settle();
      write_sector(24, 0, 2);
      random_traffic(4);
    end
    drain();
    account();
    if (complete < 20)
      fail("too few complete sectors after resets");
  endtask

  // A reset while one clock is stopped: the running side must stay idle until the
  // stopped side has cleared its pointer, so no entry from before the reset appears.
  task automatic test_stopped();
    for (int round = 0; round < 4; round++) begin
      bit of_rclk;
      of_rclk = round[0];
      ready_hold = 1'b1;
      random_traffic(6);
      repeat (4) @(posedge wr_clk);
      if (of_rclk)
        rd_stop = 1'b1;
      else
        wr_stop = 1'b1;
      #20;
      pulse_reset(of_rclk, of_rclk ? 12.0 : 8.0);
      ready_hold = 1'b0;
      ready_percent = 100;
      #40;
      if (of_rclk) begin
        int probe;
        probe = sector_count;
        write_sector(16, 0, 0);
        repeat (4) @(posedge wr_clk);
        if (!sector_dropped[probe])
          fail("a sector written while the read side was stopped in reset was not dropped");
      end
      #60;
      if (of_rclk)
        rd_stop = 1'b0;
      else
        wr_stop = 1'b0;
      settle();
      random_traffic(6);
      drain();
    end
    account();
    if (complete < 12)
      fail("too few complete sectors after stopped-clock resets");
  endtask

  initial begin
    int wr_ps;
    int rd_ps;
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("wr_ps=%d", wr_ps))
      wr_period = wr_ps / 1000.0;
    if ($value$plusargs("rd_ps=%d", rd_ps))
      rd_period = rd_ps / 1000.0;
    void'($urandom(seed));
    for (int s = 0; s < MAX_SECTORS; s++) begin
      sector_dropped[s] = 1'b0;
      sector_ended[s] = 1'b0;
      sector_cut[s] = 1'b0;
      sector_delivered[s] = 0;
    end
    #10;
    rrst_n = 1'b1;
    crst_n = 1'b1;
    settle();
    case (test)
      "random":   test_random();
      "overflow": test_overflow();
      "resets":   test_resets();
      "stopped":  test_stopped();
      default:    fail({"unknown test ", test});
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
