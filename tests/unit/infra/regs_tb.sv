`timescale 1ns/1ps
module regs_tb;

  import rcd_pkg::*;

  // CLOCKS AND RESETS
  real  rclk_period = 1.0526;
  real  regclk_period = 5.0;
  logic rclk = 1'b0;
  logic regclk = 1'b0;
  bit   rclk_stop = 1'b0;
  logic rrst_n = 1'b0;
  logic regrst_n = 1'b0;

  always begin
    #(rclk_period / 2.0);
    if (!(rclk_stop && !rclk))
      rclk = ~rclk;
  end

  always begin
    #(regclk_period / 2.0);
    regclk = ~regclk;
  end

  logic rst_n;
  logic rst_n_direct;

  rcd_rst_sync u_rst_rclk (
    .clk          (rclk),
    .arst_n       (rrst_n),
    .test_mode    (1'b0),
    .rst_n_direct (rst_n_direct),
    .rst_n        (rst_n)
  );

  // DUT
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
  logic        busy = 1'b0;
  logic [5:0]  events = '0;        // EARLY_SYNC .. SECTOR_DROPPED, one rclk cycle each
  logic [5:0]  events_at_write;    // fired in the cycle of the status write itself
  bit   [5:0]  fire_at_write = '0;
  bit          drop_at_clear = 1'b0;
  logic        drop_pulse;

  // The serve strobe of the register file marks the rclk cycle in which the bench's
  // current request is carried out.
  bit          current_valid = 1'b0;
  bit          current_we;
  bit   [11:0] current_addr;
  bit   [31:0] current_wdata;
  logic        serving;

  assign serving = dut.u_file.serve & rst_n & current_valid;
  assign events_at_write = fire_at_write & {6{serving & current_we & (current_addr == ADDR_STATUS)}};
  assign drop_pulse = events[5] | events_at_write[5] | (drop_at_clear & serving & current_we & (current_addr == ADDR_DROP_COUNT));

  // TA byte count from the FIFO write side: a pulse at any cycle, or one placed exactly
  // in the serve cycle of a read of TA_BYTES.
  logic        ta_done;
  logic [12:0] ta_count;
  logic        ta_pulse = 1'b0;
  logic [12:0] ta_value = '0;
  bit          ta_at_serve = 1'b0;
  bit   [12:0] ta_serve_value;
  logic        ta_serve_fire;

  assign ta_serve_fire = ta_at_serve & serving & ~current_we & (current_addr == ADDR_TA_BYTES);
  assign ta_done = ta_pulse | ta_serve_fire;
  assign ta_count = ta_serve_fire ? ta_serve_value : ta_value;

  rcd_regs dut (
    .reg_clk          (regclk),
    .regrst_n         (regrst_n),
    .clk              (rclk),
    .rst_n            (rst_n),
    .rst_n_direct     (rst_n_direct),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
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
    .st_early_sync    (events[0] | events_at_write[0]),
    .st_gap_close     (events[1] | events_at_write[1]),
    .st_sync_ignored  (events[2] | events_at_write[2]),
    .st_mark_full     (events[3] | events_at_write[3]),
    .st_overflow      (events[4] | events_at_write[4]),
    .st_dropped       (drop_pulse),
    .ta_done          (ta_done),
    .ta_count         (ta_count)
  );

  // TARGET TABLES OF THE DETECTORS
  logic [8:0] normal_table [32];
  logic [8:0] ta_table [32];

  always @(posedge rclk) begin
    if (!rst_n) begin
      for (int n = 0; n < 32; n++) begin
        normal_table[n] <= '0;
        ta_table[n] <= '0;
      end
    end else begin
      if (tgt_normal_we)
        normal_table[tgt_addr] <= tgt_wdata;
      if (tgt_ta_we)
        ta_table[tgt_addr] <= tgt_wdata;
    end
  end

  assign tgt_normal_rdata = normal_table[tgt_addr];
  assign tgt_ta_rdata = (32'(tgt_addr) < 2 * TA_STATES) ? ta_table[tgt_addr] : 9'd0;

  // REFERENCE MODEL
  int errors = 0;
  bit [31:0] model [int];
  bit [8:0]  model_normal [32];
  bit [8:0]  model_ta [32];
  bit [5:0]  model_status;
  int        model_drops;
  int        restarts = 0;
  int        restarts_expected = 0;
  bit [12:0] model_ta_bytes;
  bit [12:0] served_ta;
  bit        ta_updated_last;
  int        served_in_update = 0;
  int        served_after_update = 0;
  bit        ta_new_in_update = 1'b0;   // bad input: expects the new count in the update cycle

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, what);
  endtask

  task automatic model_reset();
    model[ADDR_CTRL] = 0;
    model[ADDR_SECTOR_BYTES] = RESET_SECTOR_BYTES;
    model[ADDR_TA_WINDOW] = RESET_WINDOW;
    model[ADDR_TA_EXTEND] = (RESET_POST << 16) | RESET_PRE;
    model[ADDR_TA_THRESH] = (RESET_T_OFF << 16) | RESET_T_ON;
    model[ADDR_GAP_LIMIT] = RESET_GAP_LIMIT;
    model_status = '0;
    model_drops = 0;
    model_ta_bytes = '0;
    ta_updated_last = 1'b0;
    for (int n = 0; n < 32; n++) begin
      model_normal[n] = '0;
      model_ta[n] = '0;
    end
  endtask

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic bit [31:0] sign9(bit [8:0] value);
    return {{23{value[8]}}, value};
  endfunction

  function automatic bit [31:0] model_read(bit [11:0] addr);
    if (addr[11:5] == ADDR_NORMAL_TGT[11:5])
      return sign9(model_normal[addr[4:0]]);
    if (addr[11:5] == ADDR_TA_TGT[11:5])
      return (addr[4:0] < 2 * TA_STATES) ? sign9(model_ta[addr[4:0]]) : 0;
    case (addr)
      ADDR_CTRL, ADDR_SECTOR_BYTES, ADDR_TA_WINDOW, ADDR_TA_EXTEND, ADDR_TA_THRESH, ADDR_GAP_LIMIT:
        return model[addr];
      ADDR_DELAY:      return model[ADDR_TA_WINDOW] + (model[ADDR_TA_EXTEND] & 32'h3FF) + DELAY_EXTRA;
      ADDR_STATUS:     return {18'd0, model_status, 7'd0, busy};
      ADDR_DROP_COUNT: return model_drops;
      ADDR_TA_BYTES:   return model_ta_bytes;
      ADDR_ID:         return ID_VALUE;
      default:         return 0;
    endcase
  endfunction

  task automatic model_write(bit [11:0] addr, bit [31:0] data);
    bit idle;
    idle = !model[ADDR_CTRL][0] && !busy;
    if (addr[11:5] == ADDR_NORMAL_TGT[11:5]) begin
      model_normal[addr[4:0]] = data[8:0];
    end else if (addr[11:5] == ADDR_TA_TGT[11:5]) begin
      if (addr[4:0] < 2 * TA_STATES)
        model_ta[addr[4:0]] = data[8:0];
    end else begin
      case (addr)
        ADDR_CTRL:         model[addr] = data & 32'h3;
        ADDR_SECTOR_BYTES: if (idle) model[addr] = clamp(data[12:0], SECTOR_MIN_BYTES, SECTOR_MAX_BYTES);
        ADDR_TA_WINDOW:    if (idle) model[addr] = clamp(data[6:0], WINDOW_MIN, WINDOW_MAX);
        ADDR_TA_EXTEND:    if (idle) model[addr] = (data[25:16] << 16) | clamp(data[9:0], 0, PRE_MAX);
        ADDR_TA_THRESH:    model[addr] = data & 32'h7FFF_7FFF;
        ADDR_GAP_LIMIT:    model[addr] = data & 32'hFFFF;
        default: begin
        end
      endcase
      if (idle && (addr == ADDR_TA_WINDOW || addr == ADDR_TA_EXTEND))
        restarts_expected++;
    end
  endtask

  // Every configuration output follows the model once a write has been acknowledged.
  task automatic check_outputs(string where);
    if (cfg_enable !== model[ADDR_CTRL][0] || cfg_ta_enable !== model[ADDR_CTRL][1] ||
        cfg_sector_bytes !== model[ADDR_SECTOR_BYTES][12:0] || cfg_window !== model[ADDR_TA_WINDOW][6:0] ||
        cfg_pre !== model[ADDR_TA_EXTEND][9:0] || cfg_post !== model[ADDR_TA_EXTEND][25:16] ||
        cfg_t_on !== model[ADDR_TA_THRESH][14:0] || cfg_t_off !== model[ADDR_TA_THRESH][30:16] ||
        cfg_gap_limit !== model[ADDR_GAP_LIMIT][15:0] || cfg_delay !== model_read(ADDR_DELAY)[10:0])
      fail({where, ": configuration outputs differ from the model"});
    for (int n = 0; n < 32; n++) begin
      if (normal_table[n] !== model_normal[n] || ta_table[n] !== model_ta[n])
        fail($sformatf("%s: target entry %0d differs", where, n));
    end
  endtask

  // MODEL TIMING
  // Writes enter the model in the cycle the register file serves them, and the
  // model is held at reset values while the rclk domain is in reset.
  always @(posedge rclk) begin
    bit [5:0] set;
    set = {drop_pulse, dut.st_overflow, dut.st_mark_full, dut.st_sync_ignored, dut.st_gap_close, dut.st_early_sync};
    if (!rst_n) begin
      model_reset();
    end else begin
      if (serving && current_we)
        model_write(current_addr, current_wdata);
      if (serving && current_we && current_addr == ADDR_STATUS)
        model_status = (model_status & ~current_wdata[13:8]) | set;
      else
        model_status = model_status | set;
      if (serving && current_we && current_addr == ADDR_DROP_COUNT)
        model_drops = drop_pulse;
      else if (drop_pulse && model_drops < 65535)
        model_drops++;

      // A read served in the cycle of an update sees the count from before it.
      if (serving && !current_we && current_addr == ADDR_TA_BYTES) begin
        served_ta = (ta_done && ta_new_in_update) ? ta_count : model_ta_bytes;
        if (ta_done)
          served_in_update++;
        else if (ta_updated_last)
          served_after_update++;
      end
      ta_updated_last = ta_done;
      if (ta_done)
        model_ta_bytes = ta_count;
    end
  end

  // RESTART MONITOR
  always @(posedge rclk) begin
    if (restart) begin
      restarts++;
      if (cfg_delay !== 11'(model_read(ADDR_DELAY)))
        fail($sformatf("restart with D %0d, want %0d", cfg_delay, model_read(ADDR_DELAY)));
    end
  end

  // PORT MONITOR
  // reg_ack is one cycle wide and reg_rdata holds between acknowledges.
  bit          ack_last = 1'b0;
  logic [31:0] rdata_last;
  bit          rdata_known = 1'b0;
  int          acks = 0;

  always @(posedge regclk) begin
    if (reg_ack && ack_last)
      fail("reg_ack high for two cycles");
    if (!reg_ack && rdata_known && regrst_n && reg_rdata !== rdata_last)
      fail("reg_rdata changed without reg_ack");
    if (reg_ack)
      acks++;
    ack_last = reg_ack;
    rdata_last = reg_rdata;
    rdata_known = regrst_n;
  end

  // MASTER
  task automatic access(bit we, bit [11:0] addr, bit [31:0] data, output bit [31:0] rdata);
    current_valid = 1'b1;
    current_we = we;
    current_addr = addr;
    current_wdata = data;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    do begin
      @(posedge regclk);
    end while (!reg_ack);
    rdata = reg_rdata;
    #0.2;
    current_valid = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    access(1'b1, addr, data, ignored);
    if (restarts != restarts_expected)
      fail($sformatf("%0d restart pulses by the acknowledge, want %0d", restarts, restarts_expected));
  endtask

  task automatic read_check(bit [11:0] addr);
    bit [31:0] value;
    access(1'b0, addr, $urandom, value);
    if (value !== model_read(addr))
      fail($sformatf("read %03h: got %08h, want %08h", addr, value, model_read(addr)));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge regclk);
    #0.2;
  endtask

  task automatic pulse_events(bit [5:0] which);
    @(posedge rclk);
    #0.1;
    events = which;
    @(posedge rclk);
    #0.1;
    events = '0;
  endtask

  // TESTS
  bit [11:0] mapped [] = '{ADDR_CTRL, ADDR_SECTOR_BYTES, ADDR_TA_WINDOW, ADDR_TA_EXTEND, ADDR_TA_THRESH,
                           ADDR_GAP_LIMIT, ADDR_DELAY, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_ID};

  task automatic read_all(string where);
    foreach (mapped[i])
      read_check(mapped[i]);
    for (int n = 0; n < 32; n++) begin
      read_check(ADDR_NORMAL_TGT + 12'(n));
      read_check(ADDR_TA_TGT + 12'(n));
    end
    check_outputs(where);
  endtask

  task automatic test_map();
    read_all("after reset");
    write(ADDR_SECTOR_BYTES, 32'hFFFF_FFFF);
    write(ADDR_TA_WINDOW, 2);
    write(ADDR_TA_EXTEND, 32'h03FF_03FF);
    read_all("at the upper clamps");
    write(ADDR_SECTOR_BYTES, 3);
    write(ADDR_TA_WINDOW, 100);
    write(ADDR_TA_EXTEND, 32'h0001_0000);
    read_all("at the other clamps");
    for (int i = 0; i < 300; i++) begin
      bit [11:0] addr;
      int pick;
      pick = $urandom_range(9, 0);
      case (pick)
        0, 1, 2: addr = mapped[$urandom_range(mapped.size() - 1, 0)];
        3, 4:    addr = ADDR_NORMAL_TGT + 12'($urandom_range(31, 0));
        5, 6:    addr = ADDR_TA_TGT + 12'($urandom_range(31, 0));
        7:       addr = 12'($urandom);
        default: addr = 12'($urandom_range(15, 0));
      endcase
      if (addr == ADDR_CTRL || $urandom_range(3, 0) == 0)
        busy = $urandom_range(1, 0);
      if ($urandom_range(1, 0))
        write(addr, $urandom);
      else
        read_check(addr);
      if ($urandom_range(3, 0) == 0)
        idle_cycles($urandom_range(3, 0));
    end
    busy = 1'b0;
    read_all("after random traffic");
    idle_cycles(4);
    if (restarts != restarts_expected)
      fail($sformatf("%0d restart pulses, want %0d", restarts, restarts_expected));
  endtask

  task automatic test_status();
    read_check(ADDR_STATUS);
    pulse_events(6'b111111);
    read_check(ADDR_STATUS);
    write(ADDR_STATUS, 32'h0000_0500);
    read_check(ADDR_STATUS);
    write(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS);
    // Set wins over a clearing write in the same cycle.
    pulse_events(6'b001001);
    fire_at_write = 6'b001001;
    write(ADDR_STATUS, 32'h0000_3F00);
    fire_at_write = '0;
    if (model_status != 6'b001001)
      fail("model: set did not win");
    read_check(ADDR_STATUS);
    fire_at_write = 6'b110110;
    write(ADDR_STATUS, 32'h0000_3F00);
    fire_at_write = '0;
    if (model_status != 6'b110110)
      fail("model: set did not win");
    read_check(ADDR_STATUS);
    // Drop count: counts, clears on any write, reads 1 after a clear that meets a drop.
    for (int i = 0; i < 5; i++)
      pulse_events(6'b100000);
    read_check(ADDR_DROP_COUNT);
    write(ADDR_DROP_COUNT, 0);
    read_check(ADDR_DROP_COUNT);
    drop_at_clear = 1'b1;
    write(ADDR_DROP_COUNT, 32'h1234);
    drop_at_clear = 1'b0;
    if (model_drops != 1)
      fail("model: the drop at the clear was lost");
    read_check(ADDR_DROP_COUNT);
    @(posedge rclk);
    #0.1;
    events = 6'b100000;
    repeat (70000) @(posedge rclk);
    #0.1;
    events = '0;
    if (model_drops != 65535)
      fail("model: drop count did not saturate");
    read_check(ADDR_DROP_COUNT);
    read_check(ADDR_STATUS);
  endtask

  int acks_mark;

  // A write requested with rclk stopped in reset waits for rclk and the end of the
  // reset, then lands. Round 1, repeated at random phases of the restart, leaves
  // the rclk ack flop high from a stopped clock,
  // and round 2 stops rclk in reset just after the write was served, before its
  // acknowledge has crossed, so the write must be carried out again after the reset.
  task automatic test_stopped();
    bit [31:0] value;
    for (int step = 0; step < 16; step++) begin
      int round;
      round = (step < 2) ? 0 : (step < 12 ? 1 : 2);
      write(ADDR_GAP_LIMIT, 32'h1111 * (round + 1));
      if (round == 1) begin
        fork
          write(ADDR_TA_THRESH, 32'h0123_0456);
          begin
            @(negedge dut.u_port.req);
            #0.05;
            rclk_stop = 1'b1;
          end
        join
        #30;
        if (dut.u_file.ack_q !== 1'b1)
          fail("setup: the rclk ack flop was not left high");
        regrst_n = 1'b0;
        #24;
        regrst_n = 1'b1;
        idle_cycles(1);
      end else if (round == 0) begin
        @(posedge rclk);
        rclk_stop = 1'b1;
        #10;
      end
      acks_mark = acks;
      fork
        begin
          if (round == 2)
            access(1'b1, ADDR_GAP_LIMIT, 32'h0000_6666, value);
        end
        begin
          if (round == 2) begin
            @(posedge dut.u_file.ack_q);
            #0.05;
            rclk_stop = 1'b1;
          end
          rrst_n = 1'b0;
          #8;
        end
      join_any
      fork
        begin
          if (round != 2)
            access(1'b1, ADDR_GAP_LIMIT, 32'h0000_7777, value);
        end
        begin
          #200;
          if (acks != acks_mark)
            fail("a write completed while rclk was stopped in reset");
          rrst_n = 1'b1;
          #(200 + $urandom_range(5000, 0) / 1000.0);
          if (acks != acks_mark)
            fail("a write completed after the reset while rclk was stopped");
          rclk_stop = 1'b0;
        end
      join
      wait (acks != acks_mark);
      if (cfg_gap_limit !== (round == 2 ? 16'h6666 : 16'h7777))
        fail($sformatf("round %0d: acknowledged before the write took effect", round));
      idle_cycles(2);
      access(1'b0, ADDR_GAP_LIMIT, 0, value);
      if (value !== (round == 2 ? 32'h6666 : 32'h7777))
        fail($sformatf("round %0d: GAP_LIMIT reads %h after the reset, the write did not land", round, value));
      read_all("after a stopped-clock reset");
    end
  endtask

  // Each reset alone in the middle of traffic, then an access in the first cycle
  // after it ends. A request held through regrst_n is taken again afterwards, and
  // one held through rrst_n is carried out once the reset has ended.
  task automatic test_resets();
    for (int round = 0; round < 8; round++) begin
      bit port_reset;
      port_reset = round[0];
      fork
        begin
          for (int i = 0; i < 10; i++)
            write(ADDR_NORMAL_TGT + 12'(i + round), 32'h100 + i + round);
        end
        begin
          #($urandom_range(200, 20) + $urandom_range(5000, 0) / 1000.0);
          if (port_reset) begin
            regrst_n = 1'b0;
            #24;
            regrst_n = 1'b1;
          end else begin
            rrst_n = 1'b0;
            #12;
            rrst_n = 1'b1;
          end
        end
      join
      read_all(port_reset ? "after regrst_n" : "after rrst_n");
    end
    @(posedge regclk);
    #0.2;
    regrst_n = 1'b0;
    #24;
    @(posedge regclk);
    regrst_n = 1'b1;
    #0.2;
    write(ADDR_GAP_LIMIT, 32'h0000_4321);
    read_check(ADDR_GAP_LIMIT);
    @(posedge regclk);
    #0.2;
    rrst_n = 1'b0;
    #12;
    rrst_n = 1'b1;
    write(ADDR_GAP_LIMIT, 32'h0000_5678);
    read_check(ADDR_GAP_LIMIT);
    read_all("after the first-cycle accesses");
  endtask

  task automatic ta_read_check(string where);
    bit [31:0] value;
    access(1'b0, ADDR_TA_BYTES, $urandom, value);
    if (value !== {19'd0, served_ta})
      fail($sformatf("%s: TA_BYTES reads %0d, the count in its serve cycle was %0d", where, value, served_ta));
  endtask

  task automatic ta_pulse_at(bit [12:0] value);
    @(posedge rclk);
    #0.1;
    ta_pulse = 1'b1;
    ta_value = value;
    @(posedge rclk);
    #0.1;
    ta_pulse = 1'b0;
    ta_value = 'x;
  endtask

  task automatic test_ta_bytes();
    bit [12:0] counts [] = '{13'h1000, 13'h0FFF, 13'h1555, 13'h0AAA, 13'd0, 13'd1};
    bit        stop;
    read_check(ADDR_TA_BYTES);

    // every bit, and writes that change nothing
    foreach (counts[i]) begin
      ta_pulse_at(counts[i]);
      idle_cycles(1);
      read_check(ADDR_TA_BYTES);
      write(ADDR_TA_BYTES, ~32'(counts[i]));
      read_check(ADDR_TA_BYTES);
    end

    // a new count in the serve cycle itself, then the read after it
    for (int i = 0; i < 20; i++) begin
      ta_serve_value = 13'($urandom);
      ta_at_serve = 1'b1;
      ta_read_check($sformatf("update in the serve cycle %0d", i));
      ta_at_serve = 1'b0;
      ta_read_check($sformatf("read after the update %0d", i));
      if (model_ta_bytes !== ta_serve_value)
        fail("model: the count placed in the serve cycle was not taken");
    end

    // random pulses while reads run back to back, so that updates fall at every
    // distance from the serve cycle
    stop = 1'b0;
    fork
      begin
        while (!stop) begin
          @(posedge rclk);
          #0.1;
          ta_pulse = $urandom_range(2, 0) == 0;
          ta_value = 13'($urandom);
        end
        ta_pulse = 1'b0;
      end
      begin
        for (int i = 0; i < 200; i++)
          ta_read_check($sformatf("random pulses, read %0d", i));
        stop = 1'b1;
      end
    join
    if (served_in_update < 20 || served_after_update < 10)
      fail($sformatf("only %0d reads served in an update cycle and %0d in the cycle after one", served_in_update,
                     served_after_update));

    // rrst_n clears the count and a pulse inside the reset is lost; regrst_n keeps it
    ta_pulse_at(13'h0123);
    regrst_n = 1'b0;
    #24;
    regrst_n = 1'b1;
    idle_cycles(2);
    read_check(ADDR_TA_BYTES);
    if (model_ta_bytes != 13'h0123)
      fail("model: the count did not survive regrst_n");
    rrst_n = 1'b0;
    repeat (4) @(posedge rclk);
    ta_pulse_at(13'h0456);
    rrst_n = 1'b1;
    read_check(ADDR_TA_BYTES);
    if (model_ta_bytes != 13'd0)
      fail("model: rrst_n did not clear the count");
    $display("TA_BYTES: %0d reads served in an update cycle, %0d in the cycle after one", served_in_update,
             served_after_update);
  endtask

  string test = "map";

  initial begin
    int rclk_ps;
    int seed = 1;
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("rclk_ps=%d", rclk_ps))
      rclk_period = rclk_ps / 1000.0;
    ta_new_in_update = $test$plusargs("ta_new_in_update");
    void'($urandom(seed));
    model_reset();
    #30;
    rrst_n = 1'b1;
    regrst_n = 1'b1;
    idle_cycles(4);
    case (test)
      "map":     test_map();
      "status":  test_status();
      "stopped": test_stopped();
      "resets":  test_resets();
      "ta_bytes": test_ta_bytes();
      default:   fail({"unknown test ", test});
    endcase
    $display("%0d acknowledges, %0d restarts", acks, restarts);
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
