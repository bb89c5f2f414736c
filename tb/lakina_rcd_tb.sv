`timescale 1ns/1ps

module lakina_rcd_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXP_DEPTH  = 8192;
  localparam int REGS_DEPTH = 256;
  localparam int SECT_MAX   = 256;
  localparam int MAX_ERRORS = 8;
  localparam int TA_ENTRIES = 2 * rcd_pkg::TA_STATES;
  localparam int IN_FLIGHT  = 36;        // FIFO entries written and not yet delivered, at most

  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] SECTOR_BYTES = 12'h001;
  localparam logic [11:0] TA_WINDOW    = 12'h002;
  localparam logic [11:0] TA_EXTEND    = 12'h003;
  localparam logic [11:0] TA_THRESH    = 12'h004;
  localparam logic [11:0] GAP_LIMIT    = 12'h005;
  localparam logic [11:0] DELAY        = 12'h006;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] DROP_COUNT   = 12'h009;
  localparam logic [11:0] TA_BYTES     = 12'h00A;
  localparam logic [11:0] ID           = 12'h00F;
  localparam logic [11:0] NORMAL_TGT   = 12'h100;
  localparam logic [11:0] TA_TGT       = 12'h200;
  localparam logic [31:0] ID_VALUE     = 32'h5243_4402;

  localparam int BIT_EARLY    = 8;
  localparam int BIT_OVERFLOW = 12;
  localparam int BIT_DROPPED  = 13;

  // DUT PORTS
  logic        rclk;
  logic        rrst_n;
  logic [7:0]  rs_sample0;
  logic [7:0]  rs_sample1;
  logic        rs_valid;
  logic        rs_sync;
  logic        cclk;
  logic        crst_n;
  logic        cb_valid;
  logic        cb_ready;
  logic [7:0]  cb_data;
  logic        cb_ta;
  logic        cb_first;
  logic        cb_last;
  logic        regclk;
  logic        regrst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        sclk;
  logic        test_mode;
  logic        scan_en;
  logic        test_rclk_pulses;
  logic        test_cclk_pulses;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  lakina_rcd dut (
    .rclk             (rclk),
    .rrst_n           (rrst_n),
    .rs_sample0       (rs_sample0),
    .rs_sample1       (rs_sample1),
    .rs_valid         (rs_valid),
    .rs_sync          (rs_sync),
    .cclk             (cclk),
    .crst_n           (crst_n),
    .cb_valid         (cb_valid),
    .cb_ready         (cb_ready),
    .cb_data          (cb_data),
    .cb_ta            (cb_ta),
    .cb_first         (cb_first),
    .cb_last          (cb_last),
    .regclk           (regclk),
    .regrst_n         (regrst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .sclk             (sclk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_rclk_pulses (test_rclk_pulses),
    .test_cclk_pulses (test_cclk_pulses),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string       test_name;
  int          seed;
  real         rclk_half;
  real         cclk_half;
  real         regclk_half;
  real         rclk_phase;
  real         cclk_phase;
  real         regclk_phase;
  bit          rclk_stop;
  realtime     rclk_stop_time;
  real         watchdog_ns;
  int          errors;

  // CHECK CONTROL
  bit          mon_on;          // protocol monitors armed once reset has acted
  bit          cmp_on;          // delivered bytes belong to a loaded segment
  bit          cmp_framing_only;// bytes are checked for framing only

  // PSEUDO-RANDOM STREAMS
  int unsigned ready_state;
  int unsigned traffic_state;

  function automatic int unsigned step_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned ready_random();
    return step_random(ready_state);
  endfunction

  function automatic int unsigned traffic_random();
    return step_random(traffic_state);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // CLOCKS
  task automatic run_clocks();
    fork
      begin
        #(rclk_phase);
        forever begin
          #(rclk_half);
          if (!rclk_stop || rclk)
            rclk = ~rclk;
        end
      end
      begin
        #(cclk_phase);
        forever begin
          #(cclk_half);
          cclk = ~cclk;
        end
      end
      begin
        #(regclk_phase);
        forever begin
          #(regclk_half);
          regclk = ~regclk;
        end
      end
    join_none
  endtask

  task automatic stop_rclk();
    rclk_stop = 1;
    rclk_stop_time = $realtime;
    wait (rclk == 1'b0);
  endtask

  task automatic start_rclk();
    rclk_stop = 0;
  endtask

  // CASE FILES
  logic [31:0] info_mem [0:15];
  logic [43:0] regs_mem [0:REGS_DEPTH-1];
  logic [19:0] stim_mem [0:STIM_DEPTH-1];
  logic [11:0] exp_mem  [0:EXP_DEPTH-1];

  string       seg_name;
  int          seg_regs;
  int          seg_lines;
  int          seg_bytes;
  int          seg_sectors;
  logic [31:0] seg_status;
  int          seg_delay;
  int          seg_sector_bytes;

  int          sec_first [0:SECT_MAX-1];
  int          sec_len   [0:SECT_MAX-1];
  int          sec_ta    [0:SECT_MAX-1];
  int          n_sect;

  function automatic string case_file(input int seg, input string name);
    return $sformatf("tests/cases/%s/seg%0d/%s", test_name, seg, name);
  endfunction

  // Reads everything but the stimulus, so that a segment's expectation can be armed
  // while the previous segment's stimulus is still being played.
  task automatic load_expect(input int seg);
    int count;
    seg_name = $sformatf("%s/seg%0d", test_name, seg);
    for (int i = 0; i < 16; i++)
      info_mem[i] = '0;
    $readmemh(case_file(seg, "info.mem"), info_mem);
    if (info_mem[0] !== 32'h5243_4443) begin
      fail($sformatf("%s: info.mem missing or unreadable", seg_name));
      return;
    end
    seg_regs = info_mem[1];
    seg_lines = info_mem[2];
    seg_bytes = info_mem[3];
    seg_sectors = info_mem[4];
    seg_status = info_mem[5];
    seg_delay = info_mem[6];
    seg_sector_bytes = info_mem[7];
    if (seg_regs >= REGS_DEPTH || seg_lines >= STIM_DEPTH || seg_bytes >= EXP_DEPTH || seg_sectors > SECT_MAX)
      fail($sformatf("%s: case larger than the bench memories", seg_name));

    $readmemh(case_file(seg, "regs.mem"), regs_mem);
    if (regs_mem[seg_regs] !== {44{1'b1}})
      fail($sformatf("%s: regs.mem does not end after %0d writes", seg_name, seg_regs));

    $readmemh(case_file(seg, "expect.mem"), exp_mem);
    if (exp_mem[seg_bytes] !== 12'h800)
      fail($sformatf("%s: expect.mem does not end after %0d bytes", seg_name, seg_bytes));
    count = 0;
    for (int i = 0; i < seg_bytes; i++) begin
      if (exp_mem[i][11])
        fail($sformatf("%s: end marker inside expect.mem", seg_name));
      if (exp_mem[i][10]) begin
        if (count < SECT_MAX)
          sec_first[count] = i;
        count++;
      end
      if (count > 0 && count <= SECT_MAX)
        sec_len[count-1] = i - sec_first[count-1] + 1;
    end
    n_sect = count;
    for (int j = 0; j < count && j < SECT_MAX; j++) begin
      sec_ta[j] = 0;
      for (int i = 0; i < sec_len[j]; i++)
        sec_ta[j] += exp_mem[sec_first[j] + i][8];
    end
    if (count != seg_sectors)
      fail($sformatf("%s: %0d sectors in expect.mem, info says %0d", seg_name, count, seg_sectors));
    comparator_arm();
  endtask

  task automatic load_stim(input int seg);
    $readmemh(case_file(seg, "stim.mem"), stim_mem);
    if (stim_mem[seg_lines] !== 20'h80000)
      fail($sformatf("%s: stim.mem does not end after %0d cycles", seg_name, seg_lines));
    for (int i = 0; i < seg_lines; i++)
      if (stim_mem[i][19])
        fail($sformatf("%s: end marker inside stim.mem", seg_name));
  endtask

  task automatic load_segment(input int seg);
    load_expect(seg);
    load_stim(seg);
  endtask

  // REGISTER PORT MASTER
  realtime     reg_free_time;
  realtime     req_time;
  bit          reg_abort;
  int          ack_count;
  realtime     last_ack_time;

  task automatic drive_request(input bit we, input logic [11:0] addr, input logic [31:0] wdata);
    req_time = $realtime;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // One access. The request goes up at a falling edge, so the port sees it at the next
  // rising edge; after the acknowledge cycle it is dropped or replaced one cycle later, as
  // a master clocked on regclk does. With immediate set and regclk low, it goes up at once.
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit immediate = 0);
    int cycles;
    done = 0;
    rdata = '0;
    if (!(immediate && regclk == 1'b0) && $realtime != reg_free_time)
      @(negedge regclk);
    drive_request(we, addr, wdata);
    cycles = 0;
    forever begin
      @(negedge regclk);
      if (reg_abort)
        return;
      if (reg_ack === 1'b1)
        break;
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no reg_ack for %s of 0x%03h", we ? "write" : "read", addr));
        drop_request();
        return;
      end
    end
    rdata = reg_rdata;
    done = 1;
    @(negedge regclk);
    if (reg_abort)
      return;
    drop_request();
    reg_free_time = $realtime;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, got, want));
  endtask

  // REGISTER PORT MONITOR
  bit          ack_prev;
  bit          rdata_hold;
  logic [31:0] rdata_held;
  bit          regrst_seen;
  int          regrst_edges;

  // regrst_n reaches the front end logic through the two plain flops of its
  // synchronizer, so an acknowledge already under way may still show in the two cycles
  // after the reset falls. From the third rising edge on, reg_ack must stay low.
  always @(posedge regclk)
    if (!regrst_n && regrst_edges < 100)
      regrst_edges++;

  always @(negedge regclk) begin
    if (mon_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !(regrst_seen && regrst_edges <= 2)) begin
        if (ack_prev)
          fail("reg_ack high for more than one cycle");
        if (reg_req !== 1'b1)
          fail("reg_ack without a request");
        if (!regrst_n)
          fail("reg_ack while regrst_n is asserted");
        if (!reg_we && $isunknown(reg_rdata))
          fail("reg_rdata unknown in the acknowledge cycle of a read");
        if (rclk_stop && req_time > rclk_stop_time)
          fail("reg_ack for a request raised while rclk is stopped");
        ack_count++;
        last_ack_time = $realtime;
        rdata_hold = !reg_we;
        rdata_held = reg_rdata;
        regrst_seen = 0;
      end else if (rdata_hold && !regrst_seen && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h between acknowledges", rdata_held, reg_rdata));
        rdata_hold = 0;
      end
    end
    ack_prev = (reg_ack === 1'b1);
  end

  always @(negedge regrst_n) begin
    regrst_seen = 1;
    regrst_edges = 0;
  end

  // The ack level is masked at once by rrst_n, but a level already caught by the
  // regclk synchronizer still reaches reg_ack within two rising edges.
  int          rrst_edges;

  always @(posedge regclk)
    if (!rrst_n && rrst_edges < 100)
      rrst_edges++;

  always @(negedge rrst_n)
    rrst_edges = 0;

  always @(negedge regclk)
    if (mon_on && reg_ack === 1'b1 && !rrst_n && rrst_edges > 2)
      fail("reg_ack while the rclk domain is in reset");

  // SAMPLE PORT PLAYER
  int          stim_pos;
  bit          play_on;
  bit          play_hold;
  bit          play_done;
  int          marker_count;
  int          marker_pos_done;
  bit [31:0]   pause_mask;
  bit          random_on;
  bit          random_regs;
  int          random_sync_gap;

  bit          figure_on;
  longint      sector_cycles;
  int          sector_left;
  int          beats_since_sync;
  bit          sync_seen;
  int          figure_sector_bytes;

  task automatic drive_idle();
    rs_valid = 1'b0;
    rs_sync = 1'b0;
    rs_sample0 = '0;
    rs_sample1 = '0;
  endtask

  task automatic drive_line(input logic [19:0] line);
    rs_valid = line[17];
    rs_sync = line[16];
    rs_sample0 = line[15:8];
    rs_sample1 = line[7:0];
    if (figure_on && line[17]) begin
      beats_since_sync++;
      if (line[16] && (!sync_seen || beats_since_sync >= rcd_pkg::SYNC_SPACING)) begin
        sync_seen = 1;
        beats_since_sync = 0;
        sector_left = 4 * figure_sector_bytes;
      end
      if (sector_left > 0) begin
        sector_cycles++;
        sector_left--;
      end
    end
  endtask

  task automatic drive_random();
    int unsigned r;
    r = traffic_random();
    rs_valid = (r % 100) < 90;
    random_sync_gap++;
    rs_sync = 1'b0;
    if (rs_valid && random_sync_gap > 260 + (r >> 24)) begin
      rs_sync = 1'b1;
      random_sync_gap = 0;
    end
    r = traffic_random();
    rs_sample0 = r[7:0] % 8'd81 - 8'd40 + ((r[15:8] < 8'd20) ? 8'd50 : 8'd0);
    rs_sample1 = r[23:16] % 8'd81 - 8'd40;
  endtask

  task automatic step_player();
    logic [19:0] line;
    if (random_on) begin
      drive_random();
      return;
    end
    if (!play_on || play_hold) begin
      drive_idle();
      return;
    end
    line = stim_mem[stim_pos];
    if (line[19]) begin
      play_on = 0;
      play_done = 1;
      drive_idle();
    end else if (line[18] && marker_pos_done != stim_pos) begin
      marker_pos_done = stim_pos;
      marker_count++;
      if (pause_mask[marker_count-1]) begin
        play_hold = 1;
        drive_idle();
      end else begin
        drive_line(line);
        stim_pos++;
      end
    end else begin
      drive_line(line);
      stim_pos++;
    end
  endtask

  always @(negedge rclk)
    step_player();

  // Line 0 is presented so that the first rising edge after the call samples it.
  task automatic start_play(input bit [31:0] pauses, input bit immediate = 0);
    stim_pos = 0;
    marker_count = 0;
    marker_pos_done = -1;
    pause_mask = pauses;
    play_hold = 0;
    play_done = 0;
    play_on = 1;
    if (immediate && rclk == 1'b0 && !rclk_stop)
      step_player();
  endtask

  task automatic release_marker();
    play_hold = 0;
  endtask

  task automatic wait_marker(input int count);
    wait (marker_count >= count);
  endtask

  task automatic wait_play_done(input real timeout = 100000.0);
    realtime start;
    start = $realtime;
    while (!play_done) begin
      #10;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: stimulus never finished", seg_name));
        return;
      end
    end
  endtask

  // BYTE PORT SINK
  int          ready_mode;      // 0 always ready, 1 random, 2 held low
  int          ready_pct;
  logic [10:0] sample_byte;
  bit          sample_valid;
  bit          sample_ready;
  bit          reset_edge;      // a reset fell since the last rising cclk edge
  bit          edge_reset;      // a reset fell before the last rising cclk edge
  bit          valid_seen;
  longint      bytes_total;

  always @(posedge cclk) begin
    if (mon_on && sample_valid && sample_ready && !reset_edge) begin
      if (cmp_on)
        deliver(sample_byte);
      else
        fail($sformatf("byte %s delivered where no sector is expected", show_byte(sample_byte)));
    end
    edge_reset = reset_edge;
    reset_edge = 0;
  end

  always @(negedge cclk) begin
    if (mon_on) begin
      if ($isunknown(cb_valid))
        fail("cb_valid unknown");
      if (cb_valid === 1'b1 && $isunknown({cb_first, cb_last, cb_ta, cb_data}))
        fail("cb_data or a flag unknown while cb_valid is high");
      if (cb_valid === 1'b1 && (!crst_n || !rrst_n))
        fail("cb_valid high while a reset is asserted");
      if (sample_valid && !sample_ready && !edge_reset && !reset_edge) begin
        if (cb_valid !== 1'b1)
          fail("cb_valid fell without a transfer");
        else if ({cb_first, cb_last, cb_ta, cb_data} !== sample_byte)
          fail($sformatf("presented byte changed from %03h to %03h without a transfer",
                         sample_byte, {cb_first, cb_last, cb_ta, cb_data}));
      end
      if (cb_valid === 1'b1)
        valid_seen = 1;
    end
    sample_valid = (cb_valid === 1'b1);
    sample_byte = {cb_first, cb_last, cb_ta, cb_data};
    case (ready_mode)
      0: cb_ready = 1'b1;
      1: cb_ready = (ready_random() % 100) < ready_pct;
      default: cb_ready = 1'b0;
    endcase
    sample_ready = cb_ready;
  end

  always @(negedge crst_n or negedge rrst_n) begin
    reset_edge = 1;
    #0.001;
    if (mon_on && cb_valid !== 1'b0)
      fail("cb_valid did not fall at once with the reset");
  end

  // SECTOR COMPARATOR
  bit          pol_skip_any;    // overflow: sectors may be dropped anywhere
  bit          pol_skip_reset;  // a sector after a reset may follow lost ones
  int          pol_max_skip;
  bit          pol_cut;         // a reset may cut a sector short
  bit          pol_trunc;       // overflow may close a sector early with cb_last
  bit          pol_tail;        // a reset may end the segment early

  int          es;
  logic [10:0] cur [0:4095];
  int          cur_n;
  bit          cur_open;
  bit          cur_after_reset;
  bit          reset_pending;
  int          n_opened;
  int          n_complete;
  int          n_skipped;
  int          n_trunc;
  int          n_cut;
  int          n_skip_events;
  int          seg_bytes_seen;
  int          cur_ta;
  int          ta_want;         // TA_BYTES as the last sector with cb_last left it
  bit          ta_known;        // cleared by a crst_n that may have cut a written sector
  int          ta_before;       // ta_want when the segment was armed
  int          last_len;

  task automatic set_policy(input bit skip_any, input bit skip_reset, input int max_skip,
                            input bit cut, input bit trunc, input bit tail);
    pol_skip_any = skip_any;
    pol_skip_reset = skip_reset;
    pol_max_skip = max_skip;
    pol_cut = cut;
    pol_trunc = trunc;
    pol_tail = tail;
  endtask

  task automatic comparator_arm();
    es = 0;
    cur_n = 0;
    cur_open = 0;
    cur_after_reset = 0;
    reset_pending = 0;
    n_opened = 0;
    n_complete = 0;
    n_skipped = 0;
    n_trunc = 0;
    n_cut = 0;
    n_skip_events = 0;
    seg_bytes_seen = 0;
    ta_before = ta_want;
    cmp_on = 1;
  endtask

  function automatic string show_byte(input logic [10:0] b);
    string text;
    text = $sformatf("%02h", b[7:0]);
    if (b[8])
      text = {text, " ta"};
    if (b[10])
      text = {text, " first"};
    if (b[9])
      text = {text, " last"};
    return text;
  endfunction

  // kind 0: ended with cb_last; kind 1: cut by a reset
  function automatic bit sector_matches(input int j, input int kind);
    int len;
    int base;
    logic [10:0] want;
    len = sec_len[j];
    base = sec_first[j];
    if (kind == 0 && cur_n == len) begin
      for (int i = 0; i < cur_n; i++)
        if (cur[i] !== exp_mem[base+i][10:0])
          return 0;
      return 1;
    end
    if (kind == 1 && pol_cut && cur_n < len) begin
      for (int i = 0; i < cur_n; i++)
        if (cur[i] !== exp_mem[base+i][10:0])
          return 0;
      return 1;
    end
    if (kind == 0 && pol_trunc && cur_n < len && cur_n % 4 == 0) begin
      for (int i = 0; i < cur_n - 1; i++)
        if (cur[i] !== exp_mem[base+i][10:0])
          return 0;
      want = exp_mem[base+cur_n-1][10:0] | 11'h200;
      return cur[cur_n-1] === want;
    end
    return 0;
  endfunction

  // Lists the first differing bytes against the next expected sector, which is then
  // taken as delivered so that later sectors are still compared.
  task automatic report_mismatch(input int kind);
    int base;
    int len;
    int shown;
    string cause;
    cause = kind ? ", cut by a reset" : "";
    if (es >= n_sect) begin
      fail($sformatf("%s: delivered sector %0d (%0d bytes, first %s) beyond the %0d expected",
                     seg_name, n_opened - 1, cur_n, show_byte(cur[0]), n_sect));
      return;
    end
    base = sec_first[es];
    len = sec_len[es];
    shown = 0;
    for (int i = 0; i < cur_n && i < len; i++)
      if (cur[i] !== exp_mem[base+i][10:0]) begin
        if (shown < 6)
          $display("  expected sector %0d byte %0d: expected %s, got %s", es, i,
                   show_byte(exp_mem[base+i][10:0]), show_byte(cur[i]));
        shown++;
      end
    if (shown > 0)
      fail($sformatf("%s: expected sector %0d (%0d bytes) differs in %0d of %0d delivered bytes%s", seg_name,
                     es, len, shown, cur_n, cause));
    else
      fail($sformatf("%s: expected sector %0d has %0d bytes, %0d delivered%s", seg_name, es, len, cur_n, cause));
    es++;
  endtask

  task automatic close_sector(input int kind);
    int limit;
    int found;
    limit = es;
    if (pol_skip_any)
      limit = n_sect - 1;
    else if (pol_skip_reset && cur_after_reset)
      limit = es + pol_max_skip;
    found = -1;
    for (int j = es; j <= limit && j < n_sect; j++)
      if (sector_matches(j, kind)) begin
        found = j;
        break;
      end
    if (found < 0)
      report_mismatch(kind);
    else begin
      if (found > es)
        n_skip_events++;
      n_skipped += found - es;
      if (kind == 1)
        n_cut++;
      else if (cur_n < sec_len[found])
        n_trunc++;
      else
        n_complete++;
      es = found + 1;
    end
    cur_open = 0;
    cur_n = 0;
  endtask

  task automatic deliver(input logic [10:0] b);
    bytes_total++;
    seg_bytes_seen++;
    if (!cur_open) begin
      if (!b[10]) begin
        fail($sformatf("%s: byte %s delivered outside a sector (no cb_first)", seg_name, show_byte(b)));
        return;
      end
      cur_open = 1;
      cur_n = 0;
      cur_after_reset = reset_pending;
      reset_pending = 0;
      n_opened++;
    end else if (b[10]) begin
      fail($sformatf("%s: cb_first inside an open sector after %0d bytes", seg_name, cur_n));
      cur_n = 0;
    end
    if (cur_n == 0)
      cur_ta = 0;
    if (cur_n < 4096) begin
      cur[cur_n] = b;
      cur_n++;
    end
    cur_ta += b[8];
    if (b[9]) begin
      ta_want = cur_ta;
      ta_known = 1;
      last_len = cur_n;
      if (cmp_framing_only) begin
        cur_open = 0;
        cur_n = 0;
      end else
        close_sector(0);
    end
  endtask

  // Called where the bench asserts a reset that clears the byte port.
  task automatic note_reset();
    reset_edge = 1;
    reset_pending = 1;
    if (cur_open) begin
      if (cmp_framing_only) begin
        cur_open = 0;
        cur_n = 0;
      end else if (!pol_cut) begin
        fail($sformatf("%s: a reset cut a sector where none may be cut", seg_name));
        cur_open = 0;
      end else
        close_sector(1);
    end
  endtask

  // A segment ended by a reset: what was delivered must be its first sectors in order.
  task automatic close_cut_segment(input int min_complete);
    if (!pol_tail)
      fail($sformatf("%s: segment ended by a reset where it must complete", seg_name));
    if (n_complete < min_complete)
      fail($sformatf("%s: only %0d sectors complete before the reset, the case needs %0d",
                     seg_name, n_complete, min_complete));
    $display("%0.1f ns %s: cut by reset after %0d complete sectors, %0d cut", $realtime, seg_name,
             n_complete, n_cut);
    cmp_on = 0;
  endtask

  task automatic wait_delivered(input real timeout = 30000.0);
    realtime start;
    start = $realtime;
    while (es < n_sect || cur_open) begin
      #10;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: %0d of %0d sectors accounted for after %0.0f ns (%0d bytes of the open one)",
                       seg_name, es, n_sect, timeout, cur_n));
        return;
      end
    end
    $display("%0.1f ns %s: %0d sectors complete, %0d truncated, %0d cut, %0d lost, %0d bytes", $realtime,
             seg_name, n_complete, n_trunc, n_cut, n_skipped, seg_bytes_seen);
  endtask

  // TA_BYTES IN TRAFFIC
  // A read may return the count of the last sector delivered whole before the request,
  // of any later sector whose closing entry can have been written by the acknowledge, or
  // the value before the segment if no sector has been delivered yet. The buffer holds 32
  // entries and the read side a few more, so no sector lies beyond IN_FLIGHT entries of
  // the byte port. For runs without dropped or cut sectors only.
  task automatic poll_ta_bytes();
    logic [31:0] value;
    int low;
    int high;
    int entries;
    int polls;
    int moves;
    logic [31:0] previous;
    bit ok;
    polls = 0;
    moves = 0;
    previous = ta_before;
    while (!(play_done && es >= n_sect && !cur_open)) begin
      low = es - 1;
      reg_read(TA_BYTES, value);
      polls++;
      high = es;
      if (es < n_sect) begin
        entries = (sec_len[es] + 3) / 4 - (cur_open ? cur_n / 4 : 0);
        for (int k = es + 1; k < n_sect; k++) begin
          entries += (sec_len[k] + 3) / 4;
          if (entries > IN_FLIGHT)
            break;
          high = k;
        end
      end
      ok = low < 0 && value == ta_before;
      for (int k = (low < 0 ? 0 : low); k <= high && k < n_sect; k++)
        ok |= value == sec_ta[k];
      if (!ok)
        fail($sformatf("%s: TA_BYTES reads %0d in traffic, sectors %0d to %0d delivered or in flight", seg_name,
                       value, low, high));
      if (value != previous)
        moves++;
      previous = value;
      repeat (2) @(negedge regclk);
    end
    $display("%0.1f ns %s: %0d TA_BYTES reads in traffic, %0d changes seen", $realtime, seg_name, polls, moves);
  endtask

  // BENCH-MADE BEATS
  // Sectors whose bytes no case predicts: random samples, with a shift of 30 per sample
  // on the beats that the TA detector must mark. The byte port is checked for framing,
  // and TA_BYTES against the flags of the bytes delivered.
  int          made_lines;
  bit          made_marker;

  task automatic make_start();
    made_lines = 0;
    made_marker = 0;
  endtask

  task automatic make_beats(input int count, input bit sync, input int shift_from = 0, input int shift_beats = 0,
                            input int sync_at = -1);
    int unsigned r;
    logic [7:0] offset;
    for (int i = 0; i < count; i++) begin
      r = traffic_random();
      offset = (i >= shift_from && i < shift_from + shift_beats) ? 8'd30 : 8'd0;
      stim_mem[made_lines] = {1'b0, made_marker, 1'b1, (sync && i == 0) || i == sync_at,
                              r[7:0] % 8'd61 - 8'd30 + offset, r[15:8] % 8'd61 - 8'd30 + offset};
      made_marker = 0;
      made_lines++;
    end
  endtask

  task automatic make_idle(input int count);
    for (int i = 0; i < count; i++) begin
      stim_mem[made_lines] = {1'b0, made_marker, 18'd0};
      made_marker = 0;
      made_lines++;
    end
  endtask

  task automatic make_marker();
    made_marker = 1;
  endtask

  task automatic play_made(input string name, input bit [31:0] pauses = 0);
    make_idle(1);
    stim_mem[made_lines] = 20'h80000;
    seg_name = name;
    seg_lines = made_lines;
    n_sect = 0;
    comparator_arm();
    cmp_framing_only = 1;
    start_play(pauses);
  endtask

  // At rest after bench-made beats: the input stage has drained, and the byte port holds
  // no open sector.
  task automatic settle_made(input int sectors, input real timeout = 60000.0);
    realtime start;
    wait_play_done(timeout);
    wait_not_busy(timeout);
    start = $realtime;
    while (n_opened < sectors || cur_open) begin
      #10;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: %0d of %0d sectors delivered", seg_name, n_opened, sectors));
        break;
      end
    end
    #100;
    $display("%0.1f ns %s: %0d sectors, the last %0d bytes with %0d flagged", $realtime, seg_name, n_opened, last_len,
             ta_want);
    if (n_opened != sectors)
      fail($sformatf("%s: %0d sectors delivered, %0d expected", seg_name, n_opened, sectors));
    cmp_framing_only = 0;
    cmp_on = 0;
  endtask

  // RESETS
  task automatic assert_resets(input bit r, input bit c, input bit g);
    if (r)
      rrst_n = 1'b0;
    if (c)
      crst_n = 1'b0;
    if (g) begin
      regrst_n = 1'b0;
      reg_abort = 1;
      drop_request();
    end
    if (r) begin
      ta_want = 0;
      ta_known = 1;
    end else if (c)
      ta_known = 0;
    if (r || c)
      note_reset();
  endtask

  task automatic full_reset(input real length);
    mon_on = 0;
    assert_resets(1, 1, 1);
    #(length);
    rrst_n = 1'b1;
    crst_n = 1'b1;
    regrst_n = 1'b1;
    reg_abort = 0;
    repeat (8) @(negedge regclk);
    reg_free_time = 0;
    mon_on = 1;
  endtask

  // REGISTER HELPERS
  function automatic logic [31:0] clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Read value of a register after an accepted write of data.
  function automatic logic [31:0] written_value(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      CTRL:         return {30'd0, data[1:0]};
      SECTOR_BYTES: return clamp(data[12:0], 64, 4096);
      TA_WINDOW:    return clamp(data[6:0], 4, 64);
      TA_EXTEND:    return {6'd0, data[25:16], 16'd0} | clamp(data[9:0], 0, 954);
      TA_THRESH:    return {1'b0, data[30:16], 1'b0, data[14:0]};
      GAP_LIMIT:    return {16'd0, data[15:0]};
      default:      return {{23{data[8]}}, data[8:0]};
    endcase
  endfunction

  function automatic logic [31:0] regs_target(input logic [11:0] addr);
    for (int i = 0; i < seg_regs; i++)
      if (regs_mem[i][43:32] == addr)
        return regs_mem[i][31:0];
    return '0;
  endfunction

  task automatic apply_regs(input bit check);
    logic [43:0] entry;
    logic [31:0] want [0:5];
    bit          seen [0:5];
    for (int i = 0; i < 6; i++)
      seen[i] = 0;
    for (int i = 0; i < seg_regs; i++) begin
      entry = regs_mem[i];
      reg_write(entry[43:32], entry[31:0]);
      if (entry[43:32] <= GAP_LIMIT) begin
        want[entry[43:32]] = written_value(entry[43:32], entry[31:0]);
        seen[entry[43:32]] = 1;
      end
    end
    if (check) begin
      for (int a = 0; a < 6; a++)
        if (seen[a])
          reg_expect(a[11:0], want[a], $sformatf("%s setup", seg_name));
      reg_expect(DELAY, seg_delay, $sformatf("%s setup", seg_name));
    end
    figure_sector_bytes = seg_sector_bytes;
  endtask

  task automatic wait_not_busy(input real timeout = 30000.0);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(STATUS, value);
      if (!value[0])
        return;
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: BUSY still set after %0.0f ns", seg_name, timeout));
        return;
      end
      #200;
    end
  endtask

  // Sticky bits as expected, then cleared by writing ones.
  task automatic check_status(input logic [13:8] want, input logic [13:8] mask = 6'b001111);
    logic [31:0] value;
    reg_read(STATUS, value);
    if ((value[13:8] & mask) !== (want & mask))
      fail($sformatf("%s: STATUS sticky bits %06b, expected %06b (mask %06b)", seg_name, value[13:8],
                     want, mask));
    reg_write(STATUS, 32'h0000_3F00);
    reg_read(STATUS, value);
    if (value[13:8] !== 6'b0)
      fail($sformatf("%s: STATUS sticky bits %06b after writing ones", seg_name, value[13:8]));
  endtask

  // Only at rest: every written sector has reached the byte port.
  task automatic check_ta_bytes(input string what);
    if (!ta_known)
      fail($sformatf("%s: TA_BYTES checked after a crst_n that may have cut a written sector", what));
    else
      reg_expect(TA_BYTES, ta_want, $sformatf("%s: TA_BYTES", what));
  endtask

  task automatic finish_segment(input logic [13:8] mask = 6'b111111);
    wait_play_done();
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);
    check_status(seg_status[13:8], mask);
  endtask

  // Every register and target entry, most of them behind clock gates.
  task automatic expect_reset_values(input string what);
    string text;
    text = $sformatf("%s: reset value", what);
    reg_expect(CTRL, 32'h0, text);
    reg_expect(SECTOR_BYTES, 32'd512, text);
    reg_expect(TA_WINDOW, 32'd32, text);
    reg_expect(TA_EXTEND, 32'h0010_0010, text);
    reg_expect(TA_THRESH, 32'h0400_0800, text);
    reg_expect(GAP_LIMIT, 32'd256, text);
    reg_expect(DELAY, 32'd50, text);
    reg_expect(STATUS, 32'h0, text);
    reg_expect(DROP_COUNT, 32'h0, text);
    reg_expect(TA_BYTES, 32'h0, text);
    reg_expect(ID, ID_VALUE, $sformatf("%s: ID", what));
    for (int n = 0; n < 32; n++)
      reg_expect(NORMAL_TGT + n, 32'h0, $sformatf("%s: reset value of NORMAL_TARGET[%0d]", what, n));
    for (int n = 0; n < TA_ENTRIES; n++)
      reg_expect(TA_TGT + n, 32'h0, $sformatf("%s: reset value of TA_TARGET[%0d]", what, n));
  endtask

  // RUNS
  task automatic run_workload();
    realtime start;
    realtime stop;
    longint bits;
    longint figure;
    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 0;
    apply_regs(1);
    sector_cycles = 0;
    sync_seen = 0;
    sector_left = 0;
    figure_on = 1;
    start = $realtime;
    start_play(0);
    poll_ta_bytes();
    wait_play_done();
    figure_on = 0;
    wait_delivered();
    stop = $realtime;
    wait_not_busy();
    check_ta_bytes(seg_name);
    check_status(seg_status[13:8]);
    bits = 8 * longint'(seg_bytes_seen);
    figure = sector_cycles > 0 ? (1000 * bits) / sector_cycles : 0;
    $display("workload: %0d sector bits delivered over %0d rclk cycles of sector samples", bits, sector_cycles);
    $display("FIGURE bits_per_kcycle %0d", figure);
    $display("FIGURE traffic_start_ns %0.0f", start);
    $display("FIGURE traffic_end_ns %0.0f", stop);
    if (figure != 2000)
      fail($sformatf("throughput %0d bits per 1000 cycles, 2000 required", figure));
  endtask

  task automatic run_gaps();
    logic [31:0] value;
    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 1;
    ready_pct = 70;
    apply_regs(1);
    start_play(0);
    poll_ta_bytes();
    finish_segment();

    full_reset(30.0);
    load_segment(1);
    apply_regs(1);
    start_play(32'b11);
    wait_marker(1);
    reg_write(CTRL, 32'h0);
    reg_read(STATUS, value);
    if (!value[0])
      fail("gaps: BUSY low right after the disable close");
    release_marker();
    wait_marker(2);
    reg_write(CTRL, 32'h1);
    release_marker();
    finish_segment();
  endtask

  task automatic run_early_sync();
    logic [31:0] value;
    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 1;
    ready_pct = 50;
    apply_regs(1);
    start_play(0);
    wait_play_done();
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);
    reg_expect(STATUS, seg_status & 32'h0000_3F00, "early_sync status");

    // one sticky bit at a time; a zero write clears nothing
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, seg_status & 32'h0000_3F00, "STATUS after writing zero");
    value = seg_status & 32'h0000_3F00;
    for (int b = 8; b <= 10; b++) begin
      reg_write(STATUS, 32'h1 << b);
      value[b] = 1'b0;
      reg_expect(STATUS, value, $sformatf("STATUS after clearing bit %0d", b));
    end

    // gap close after 202 beats, with a sync at beat 150 that comes too early to count
    ready_mode = 0;
    make_start();
    make_beats(202, 1, 100, 40, 150);
    make_idle(40);
    play_made("early_sync gap close");
    settle_made(1);
    if (last_len != 50 || ta_want == 0)
      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 50 with some flagged", seg_name, last_len, ta_want));
    check_ta_bytes(seg_name);
    check_status(6'b000110);

    // a sync 300 beats in ends the sector, and the next one ends with no complete byte
    make_start();
    make_beats(300, 1, 40, 40);
    make_beats(3, 1);
    make_idle(40);
    play_made("early_sync sync end");
    settle_made(1);
    if (last_len != 75 || ta_want == 0)
      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 75 with some flagged", seg_name, last_len, ta_want));
    check_ta_bytes(seg_name);
    check_status(6'b000011);

    // ENABLE cleared while the samples pause inside a sector, with the gap close off
    reg_write(GAP_LIMIT, 32'd0);
    make_start();
    make_beats(150, 1, 0, 30);
    make_marker();
    make_idle(20);
    play_made("early_sync disable", 32'b1);
    wait_marker(1);
    reg_write(CTRL, 32'h0);
    reg_write(CTRL, 32'h3);
    release_marker();
    settle_made(1);
    if (last_len != 37 || ta_want == 0)
      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 37 with some flagged", seg_name, last_len, ta_want));
    check_ta_bytes(seg_name);

    // the same with two beats, so that nothing is written
    make_start();
    make_beats(2, 1, 0, 2);
    make_marker();
    make_idle(20);
    play_made("early_sync disable, no byte", 32'b1);
    wait_marker(1);
    reg_write(CTRL, 32'h0);
    reg_write(CTRL, 32'h3);
    release_marker();
    settle_made(0);
    check_ta_bytes(seg_name);
    check_status(6'b000010);
    reg_write(GAP_LIMIT, 32'd16);
  endtask

  task automatic run_overflow();
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] held;
    realtime start;
    load_segment(0);
    set_policy(1, 0, 0, 0, 1, 0);
    ready_mode = 0;
    apply_regs(1);
    valid_seen = 0;
    start_play(0);

    // hold the byte port through the ends of two sectors
    wait (valid_seen);
    ready_mode = 2;
    #1200;
    ready_mode = 1;
    ready_pct = 40;
    wait_play_done();
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);

    reg_read(STATUS, status);
    reg_read(DROP_COUNT, drops);
    $display("overflow: %0d truncated, %0d dropped whole, DROP_COUNT %0d, STATUS 0x%08h", n_trunc,
             n_skipped, drops, status);
    if (n_trunc == 0)
      fail("overflow: no sector was truncated, the case does not reach the overflow rule");
    if (n_skipped == 0)
      fail("overflow: no sector was dropped whole, the case does not reach the drop rule");
    if (drops !== n_skipped)
      fail($sformatf("overflow: DROP_COUNT %0d, %0d sectors missing at the byte port", drops, n_skipped));
    if (status[BIT_OVERFLOW] !== (n_trunc > 0))
      fail($sformatf("overflow: FIFO_OVERFLOW %0b with %0d truncated sectors", status[BIT_OVERFLOW], n_trunc));
    if (status[BIT_DROPPED] !== (n_skipped > 0))
      fail($sformatf("overflow: SECTOR_DROPPED %0b with %0d dropped sectors", status[BIT_DROPPED], n_skipped));
    if (status[11:8] !== seg_status[11:8])
      fail($sformatf("overflow: STATUS bits 11:8 %04b, expected %04b", status[11:8], seg_status[11:8]));

    reg_write(STATUS, 32'h1 << BIT_OVERFLOW);
    reg_expect(STATUS, {18'd0, 1'b1, 13'd0}, "STATUS after clearing FIFO_OVERFLOW");
    reg_write(STATUS, 32'h1 << BIT_DROPPED);
    reg_expect(STATUS, 32'h0, "STATUS after clearing SECTOR_DROPPED");
    reg_write(GAP_LIMIT, 32'd256);
    reg_write(NORMAL_TGT + 7, written_value(NORMAL_TGT, regs_target(NORMAL_TGT + 7)));
    reg_expect(DROP_COUNT, drops, "DROP_COUNT after writes to other registers");
    reg_write(DROP_COUNT, 32'h0000_1234);
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");

    // The segment again with the byte port held throughout. The second sector is cut by
    // overflow and every later one is dropped whole, so TA_BYTES keeps the cut count.
    load_segment(0);
    ready_mode = 2;
    start_play(0);
    wait_play_done();
    wait_not_busy();
    #500.0;
    reg_read(TA_BYTES, held);
    ready_mode = 0;
    start = $realtime;
    while (n_opened < 2 || cur_open) begin
      #10;
      if ($realtime - start > 10000.0) begin
        fail("overflow, port held: the buffered sectors never came out");
        break;
      end
    end
    #200.0;
    reg_read(DROP_COUNT, drops);
    $display("overflow, port held: %0d bytes cut by overflow with %0d flagged, %0d dropped whole", last_len, ta_want,
             drops);
    if (n_complete != 1 || n_trunc != 1 || ta_want == 0)
      fail($sformatf("overflow, port held: %0d complete and %0d truncated sectors, %0d flagged bytes; the case needs 1, 1 and some",
                     n_complete, n_trunc, ta_want));
    if (drops !== n_sect - 2)
      fail($sformatf("overflow, port held: DROP_COUNT %0d, %0d sectors missing at the byte port", drops, n_sect - 2));
    if (held !== ta_want)
      fail($sformatf("overflow, port held: TA_BYTES %0d before the cut sector came out, it has %0d flagged bytes",
                     held, ta_want));
    check_ta_bytes("overflow, port held");
  endtask

  task automatic run_marks();
    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 0;
    apply_regs(1);
    start_play(0);
    wait_play_done();
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);
    reg_expect(STATUS, seg_status & 32'h0000_3F00, "marks status");
    if (!seg_status[11])
      fail("marks: the case does not fill the mark queue");
    reg_write(STATUS, 32'h1 << 11);
    reg_expect(STATUS, 32'h0, "STATUS after clearing MARK_QUEUE_FULL");

    reg_write(TA_BYTES, 32'h0);
    reg_expect(TA_BYTES, ta_want, "TA_BYTES after writing 0");
    reg_write(TA_BYTES, 32'hFFFF_FFFF);
    reg_expect(TA_BYTES, ta_want, "TA_BYTES after writing ones");

    // one sector of 4,096 bytes, every beat marked
    reg_write(CTRL, 32'h0);
    wait_not_busy();
    reg_write(SECTOR_BYTES, 32'd4096);
    reg_write(TA_THRESH, 32'h0);
    reg_write(CTRL, 32'h3);
    make_start();
    make_beats(16384, 1);
    play_made("marks 4096 bytes");
    settle_made(1);
    if (last_len != 4096 || ta_want != 4096)
      fail($sformatf("%s: %0d bytes, %0d flagged", seg_name, last_len, ta_want));
    check_ta_bytes(seg_name);
  endtask

  task automatic run_delays();
    int syncs;
    logic [31:0] value;
    logic [31:0] window;
    logic [31:0] extend;
    logic [31:0] delay;
    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 1;
    ready_pct = 85;
    apply_regs(1);
    start_play(0);
    wait_play_done();
    for (int seg = 1; seg < 4; seg++) begin
      // the last sector is draining: enabled and busy, then disabled and busy
      reg_read(STATUS, value);
      if (!value[0])
        fail($sformatf("%s: BUSY low while the last sector drains", seg_name));
      reg_read(TA_WINDOW, window);
      reg_read(TA_EXTEND, extend);
      reg_read(DELAY, delay);
      reg_write(TA_WINDOW, 32'd20);
      reg_expect(TA_WINDOW, window, "TA_WINDOW written while enabled");
      reg_write(CTRL, 32'h0);
      reg_write(TA_EXTEND, 32'h0005_0005);
      reg_expect(TA_EXTEND, extend, "TA_EXTEND written while busy");
      reg_write(SECTOR_BYTES, 32'd100);
      reg_expect(SECTOR_BYTES, 32'd64, "SECTOR_BYTES written while busy");
      reg_write(TA_WINDOW, 32'd20);
      reg_expect(TA_WINDOW, window, "TA_WINDOW written while busy");
      reg_expect(DELAY, delay, "DELAY after ignored writes");
      reg_read(STATUS, value);
      if (!value[0])
        fail($sformatf("%s: BUSY fell before the ignored writes were checked", seg_name));
      wait_delivered();
      wait_not_busy();
      check_ta_bytes(seg_name);
      check_status(seg_status[13:8]);

      // restart with the new delay, no reset
      load_segment(seg);
      apply_regs(1);
      start_play(0);
      wait_play_done();
    end
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);
    check_status(seg_status[13:8]);

    // Segment 2 again up to its third sync, with the byte port held, so that both sectors
    // wait in the buffer with their closing entries written. A crst_n then clears the
    // buffer, and TA_BYTES keeps the count of the second sector.
    reg_write(CTRL, 32'h0);
    wait_not_busy();
    load_segment(2);
    apply_regs(1);
    syncs = 0;
    for (int i = 0; i < seg_lines && syncs < 3; i++)
      if (stim_mem[i][17:16] == 2'b11) begin
        syncs++;
        if (syncs == 3)
          stim_mem[i] = 20'h80000;
      end
    ready_mode = 2;
    start_play(0);
    wait_play_done();
    wait_not_busy();
    #500.0;
    reg_expect(TA_BYTES, sec_ta[1], "delays, port held: TA_BYTES");
    cmp_on = 0;
    assert_resets(0, 1, 0);
    #8.0;
    crst_n = 1'b1;
    ready_mode = 0;
    #500.0;
    reg_expect(TA_BYTES, sec_ta[1], "delays, crst_n after the closing entries: TA_BYTES");
    ta_want = sec_ta[1];
    ta_known = 1;
  endtask

  // TEST MODES
  // In test modes rclk and cclk reach the logic only as capture pulses, and the register
  // front end only as sclk, which stays low here, so no scan flop of a netlist ever
  // shifts. Pulses are counted at the byte port, where each cclk pulse takes one byte of
  // a waiting sector, and at the sample port, where each rclk pulse is one gap cycle of
  // an open sector, so the gap limit tells whether their number reached a bound.
  bit test_ack_seen;

  always @(posedge regclk)
    if (test_mode === 1'b1 && reg_ack === 1'b1)
      test_ack_seen = 1;

  // A capture pulse is a cycle of cclk itself, so the byte port moves only at a rising
  // cclk edge.
  always @(cb_valid or cb_data or cb_ta or cb_first or cb_last)
    if (test_mode === 1'b1 && cclk !== 1'b1)
      fail("test modes: the byte port changed away from a rising cclk edge");

  task automatic load_beats(input int count, input bit sync);
    int unsigned r;
    for (int i = 0; i < count; i++) begin
      r = traffic_random();
      stim_mem[i] = {3'b001, sync && i == 0, r[7:0] % 8'd61 - 8'd30, r[15:8] % 8'd61 - 8'd30};
    end
    stim_mem[count] = 20'h80000;
  endtask

  // scan_en high until both controllers have armed, then low for 48 rclk cycles, which
  // covers the wait and the pulses.
  task automatic capture(input bit two);
    test_rclk_pulses = two;
    test_cclk_pulses = two;
    scan_en = 1'b1;
    repeat (8)
      @(posedge rclk);
    scan_en = 1'b0;
    repeat (48)
      @(posedge rclk);
  endtask

  // Test mode starts at the falling rclk edge after the 100th beat of a sector, and
  // func returns with both fast clocks low, so neither controller output rises then.
  // The sector's other 156 beats follow from the first rclk edge in func. The return
  // waits until the player has stepped for the falling edge, which would otherwise
  // drive a second line in the same cycle.
  task automatic enter_test_mode();
    load_beats(100, 1);
    start_play(0);
    wait (play_done);
    mon_on = 0;
    test_mode = 1'b1;
  endtask

  task automatic leave_test_mode();
    do begin
      @(negedge rclk);
      #0.01;
    end while (cclk !== 1'b0);
    test_mode = 1'b0;
    test_rclk_pulses = 1'b0;
    test_cclk_pulses = 1'b0;
    load_beats(156, 0);
    start_play(0, 1);
  endtask

  task automatic expect_gap_close(input bit want, input int pulses);
    logic [31:0] value;
    wait_play_done();
    wait_not_busy();
    reg_read(STATUS, value);
    if (value[9] !== want)
      fail($sformatf("test modes: GAP_CLOSE %0b after %0d rclk capture pulses with GAP_LIMIT %0d", value[9],
                     pulses, want ? pulses : pulses + 1));
    reg_write(STATUS, 32'h0000_3F00);
  endtask

  task automatic run_test_modes();
    int left;
    bit first_left;
    bit done;

    // one sector of 64 bytes held in the buffer with cb_ready low
    reg_write(CTRL, 32'h0);
    reg_write(SECTOR_BYTES, 32'd64);
    reg_write(GAP_LIMIT, 32'd13);
    reg_write(STATUS, 32'h0000_3F00);
    reg_write(CTRL, 32'h1);
    load_beats(256, 1);
    ready_mode = 2;
    valid_seen = 0;
    start_play(0);
    wait_play_done();
    wait_not_busy();
    #50.0;
    if (!valid_seen || cb_valid !== 1'b1 || cb_first !== 1'b1)
      fail("test modes: the first byte of the held sector is not presented");

    // Thirteen pulses: three captures of one, then three of two with every reset
    // asserted, which test_mode keeps from the logic, then two more of two. The
    // synchronizers took the resets, and the last four edges release them before func
    // returns. A register read waits throughout and is taken only in func.
    enter_test_mode();
    ready_mode = 0;
    test_ack_seen = 0;
    @(negedge regclk);
    drive_request(1'b0, ID, '0);
    for (int k = 0; k < 3; k++)
      capture(1'b0);
    rrst_n = 1'b0;
    crst_n = 1'b0;
    regrst_n = 1'b0;
    for (int k = 0; k < 3; k++)
      capture(1'b1);
    rrst_n = 1'b1;
    crst_n = 1'b1;
    regrst_n = 1'b1;
    capture(1'b1);
    capture(1'b1);
    if (test_ack_seen)
      fail("test modes: reg_ack for a request while sclk was low");
    leave_test_mode();

    left = 0;
    first_left = 0;
    done = 0;
    fork
      begin
        for (int cycle = 0; cycle < 400 && !done; cycle++) begin
          #0.01;
          if (cb_valid === 1'b1 && cb_ready === 1'b1) begin
            if (left == 0)
              first_left = cb_first;
            left++;
            done = cb_last === 1'b1;
          end
          @(negedge cclk);
        end
      end
      begin
        for (int cycle = 0; cycle < 100; cycle++) begin
          @(negedge regclk);
          if (reg_ack === 1'b1) begin
            if (reg_rdata !== ID_VALUE)
              fail($sformatf("test modes: the waiting read of ID returned 0x%08h", reg_rdata));
            break;
          end
          if (cycle == 99)
            fail("test modes: the waiting read was not acknowledged after func returned");
        end
        @(negedge regclk);
        drop_request();
      end
    join
    if (!done || first_left || left != 64 - 13)
      fail($sformatf("test modes: %0d bytes of the held sector left after 13 cclk capture pulses, expected 51%s",
                     left, first_left ? " (the first again)" : ""));
    else
      $display("%0.1f ns test modes: 13 bytes taken by capture pulses, %0d after", $realtime, left);
    expect_gap_close(1'b1, 13);

    // six pulses against a limit of seven
    reg_write(GAP_LIMIT, 32'd7);
    enter_test_mode();
    for (int k = 0; k < 3; k++)
      capture(1'b1);
    leave_test_mode();
    expect_gap_close(1'b0, 6);

    full_reset(30.0);
    reg_expect(GAP_LIMIT, 32'd256, "GAP_LIMIT after test modes and a reset");
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [11:0] unmapped [0:20];
    logic [8:0]  ideal;

    expect_reset_values("regs");

    // unmapped addresses read 0, also after writes
    unmapped = '{12'h007, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h010, 12'h011,
                 12'h080, 12'h0FF, 12'h120, 12'h1FF, 12'h220, 12'h2FF, 12'h300, 12'h400,
                 12'h800, 12'h900, 12'hA00, 12'hB0F, 12'h301, 12'hFFF};
    for (int i = 0; i < 21; i++) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    for (int n = TA_ENTRIES; n < 32; n++) begin
      reg_write(TA_TGT + n, 32'h0000_00AA);
      reg_expect(TA_TGT + n, 32'h0, "TA_TARGET beyond 2 x TA_STATES");
    end
    reg_expect(CTRL, 32'h0, "CTRL after unmapped writes");
    reg_expect(SECTOR_BYTES, 32'd512, "SECTOR_BYTES after unmapped writes");
    reg_expect(NORMAL_TGT + 0, 32'h0, "NORMAL_TARGET[0] after unmapped writes");
    reg_expect(NORMAL_TGT + 1, 32'h0, "NORMAL_TARGET[1] after unmapped writes");
    reg_expect(TA_TGT + 0, 32'h0, "TA_TARGET[0] after unmapped writes");
    reg_expect(TA_TGT + 15, 32'h0, "TA_TARGET[15] after unmapped writes");

    // read-only registers
    reg_write(ID, 32'h0);
    reg_expect(ID, ID_VALUE, "ID after a write");
    reg_write(DELAY, 32'h0000_0123);
    reg_expect(DELAY, 32'd50, "DELAY after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones");
    reg_write(DROP_COUNT, 32'hFFFF_FFFF);
    reg_expect(DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    reg_write(TA_BYTES, 32'hFFFF_FFFF);
    reg_expect(TA_BYTES, 32'h0, "TA_BYTES after a write");

    // clamps and unused bits, each written and read back to back
    begin
      logic [31:0] sector_values [0:8];
      logic [31:0] window_values [0:8];
      logic [31:0] extend_values [0:6];
      logic [31:0] other_values [0:4];
      sector_values = '{32'd0, 32'd63, 32'd64, 32'd65, 32'd4096, 32'd4097, 32'h1FFF, 32'h0000_2100, 32'hFFFF_FFFF};
      window_values = '{32'd0, 32'd3, 32'd4, 32'd5, 32'd64, 32'd65, 32'h7F, 32'h85, 32'hFFFF_FFFF};
      extend_values = '{32'h0000_03BA, 32'h0000_03BB, 32'h03FF_03FF, 32'h0400_0400, 32'h0155_0000,
                        32'hFFFF_FFFF, 32'h0000_0000};
      other_values = '{32'hFFFF_FFFF, 32'h1234_5678, 32'h8000_8000, 32'h0000_0001, 32'h0001_2345};
      for (int i = 0; i < 9; i++) begin
        reg_write(SECTOR_BYTES, sector_values[i]);
        reg_expect(SECTOR_BYTES, written_value(SECTOR_BYTES, sector_values[i]),
                   $sformatf("SECTOR_BYTES written 0x%08h", sector_values[i]));
      end
      for (int i = 0; i < 9; i++) begin
        reg_write(TA_WINDOW, window_values[i]);
        reg_expect(TA_WINDOW, written_value(TA_WINDOW, window_values[i]),
                   $sformatf("TA_WINDOW written 0x%08h", window_values[i]));
        reg_expect(DELAY, written_value(TA_WINDOW, window_values[i]) + 32'd16 + 32'd2, "DELAY");
      end
      for (int i = 0; i < 7; i++) begin
        reg_write(TA_EXTEND, extend_values[i]);
        reg_expect(TA_EXTEND, written_value(TA_EXTEND, extend_values[i]),
                   $sformatf("TA_EXTEND written 0x%08h", extend_values[i]));
        reg_expect(DELAY, 32'd64 + written_value(TA_EXTEND, extend_values[i]) % 1024 + 32'd2, "DELAY");
      end
      for (int i = 0; i < 5; i++) begin
        reg_write(TA_THRESH, other_values[i]);
        reg_expect(TA_THRESH, written_value(TA_THRESH, other_values[i]),
                   $sformatf("TA_THRESH written 0x%08h", other_values[i]));
        reg_write(GAP_LIMIT, other_values[i]);
        reg_expect(GAP_LIMIT, written_value(GAP_LIMIT, other_values[i]),
                   $sformatf("GAP_LIMIT written 0x%08h", other_values[i]));
        reg_write(CTRL, other_values[i] & 32'hFFFF_FFFE);
        reg_expect(CTRL, written_value(CTRL, other_values[i] & 32'hFFFF_FFFE),
                   $sformatf("CTRL written 0x%08h", other_values[i] & 32'hFFFF_FFFE));
      end
    end

    // targets: every entry, with junk in the unused bits
    for (int n = 0; n < 32; n++) begin
      ideal = 9'(n * 37 + 200);
      reg_write(NORMAL_TGT + n, {23'h5A5A5A, ideal});
    end
    for (int n = 0; n < TA_ENTRIES; n++) begin
      ideal = 9'(n * 53 + 311);
      reg_write(TA_TGT + n, {23'h2B2B2B, ideal});
    end
    for (int n = 0; n < 32; n++) begin
      ideal = 9'(n * 37 + 200);
      reg_expect(NORMAL_TGT + n, {{23{ideal[8]}}, ideal}, $sformatf("NORMAL_TARGET[%0d]", n));
    end
    for (int n = 0; n < TA_ENTRIES; n++) begin
      ideal = 9'(n * 53 + 311);
      reg_expect(TA_TGT + n, {{23{ideal[8]}}, ideal}, $sformatf("TA_TARGET[%0d]", n));
    end

    // writes while enabled: restricted registers hold, the others take the write
    reg_write(SECTOR_BYTES, 32'd200);
    reg_write(TA_WINDOW, 32'd10);
    reg_write(TA_EXTEND, 32'h0020_0030);
    reg_write(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, "CTRL enabled");
    reg_expect(STATUS, 32'h0, "STATUS enabled with no samples");
    reg_write(SECTOR_BYTES, 32'd300);
    reg_expect(SECTOR_BYTES, 32'd200, "SECTOR_BYTES written while enabled");
    reg_write(TA_WINDOW, 32'd40);
    reg_expect(TA_WINDOW, 32'd10, "TA_WINDOW written while enabled");
    reg_write(TA_EXTEND, 32'h0001_0001);
    reg_expect(TA_EXTEND, 32'h0020_0030, "TA_EXTEND written while enabled");
    reg_expect(DELAY, 32'd60, "DELAY while enabled");
    reg_write(GAP_LIMIT, 32'd77);
    reg_expect(GAP_LIMIT, 32'd77, "GAP_LIMIT written while enabled");
    reg_write(TA_THRESH, 32'h0111_0222);
    reg_expect(TA_THRESH, 32'h0111_0222, "TA_THRESH written while enabled");
    reg_write(NORMAL_TGT + 5, 32'h0000_0155);
    reg_expect(NORMAL_TGT + 5, 32'hFFFF_FF55, "NORMAL_TARGET written while enabled");
    reg_write(TA_TGT + 3, 32'h0000_0033);
    reg_expect(TA_TGT + 3, 32'h0000_0033, "TA_TARGET written while enabled");
    reg_write(CTRL, 32'h3);
    reg_expect(CTRL, 32'h3, "CTRL with TA_ENABLE");
    reg_write(CTRL, 32'h2);
    reg_write(SECTOR_BYTES, 32'd300);
    reg_expect(SECTOR_BYTES, 32'd300, "SECTOR_BYTES written with only TA_ENABLE set");
    reg_write(CTRL, 32'h0);
    reg_write(TA_WINDOW, 32'd40);
    reg_expect(TA_WINDOW, 32'd40, "TA_WINDOW written while disabled");
    reg_expect(DELAY, 32'd40 + 32'h30 + 32'd2, "DELAY after re-enabled writes");

    // read, write and read again with no idle cycle between requests
    reg_read(GAP_LIMIT, value);
    reg_write(GAP_LIMIT, value ^ 32'h0000_A5A5);
    reg_expect(GAP_LIMIT, value ^ 32'h0000_A5A5, "GAP_LIMIT back to back");
    reg_write(NORMAL_TGT + 31, 32'h0000_0101);
    reg_write(NORMAL_TGT + 30, 32'h0000_00FE);
    reg_expect(NORMAL_TGT + 31, 32'hFFFF_FF01, "NORMAL_TARGET[31] back to back");
    reg_expect(NORMAL_TGT + 30, 32'h0000_00FE, "NORMAL_TARGET[30] back to back");
    reg_expect(ID, ID_VALUE, "ID back to back");
    reg_expect(NORMAL_TGT + 31, 32'hFFFF_FF01, "NORMAL_TARGET[31] back to back");
    // rclk stopped at points across a handshake, the next request back to back: it can
    // only complete once rclk runs again
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          reg_write(GAP_LIMIT, 32'h0000_3000 + k);
          reg_write(GAP_LIMIT, 32'h0000_4000 + k);
          reg_expect(GAP_LIMIT, 32'h0000_4000 + k, $sformatf("regs: GAP_LIMIT after rclk stop point %0d", k));
        end
        begin
          #(1.0 + 1.5 * k);
          stop_rclk();
          #60.0;
          start_rclk();
        end
      join
    end

    if (ack_count < 200)
      fail($sformatf("regs: only %0d acknowledges counted", ack_count));

    run_test_modes();
  endtask

  task automatic run_reset_rclk();
    logic [31:0] value;
    bit done;
    realtime release_time;
    int acks;

    // mid-traffic, with the last sync still inside the realignment delay
    load_segment(0);
    set_policy(0, 0, 0, 1, 0, 1);
    ready_mode = 0;
    apply_regs(1);
    start_play(0);
    wait_marker(1);
    assert_resets(1, 0, 0);
    close_cut_segment(2);
    load_expect(1);
    #12.0;
    rrst_n = 1'b1;
    load_stim(1);
    start_play(32'b01, 1);

    // nothing may come out of the disabled sector in the first cycle after it
    wait_marker(1);
    apply_regs(1);
    release_marker();

    // rclk stopped, rrst_n low, a write waiting for the reset to end
    wait_marker(2);
    stop_rclk();
    assert_resets(1, 0, 0);
    close_cut_segment(1);
    play_on = 0;
    acks = ack_count;
    fork
      reg_access(1'b1, GAP_LIMIT, 32'h0000_1234, value, done);
      begin
        #60.0;
        if (ack_count != acks)
          fail("reset_rclk: register write acknowledged with rclk stopped in reset");
        start_rclk();
        #10.0;
        rrst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (!done)
      fail("reset_rclk: the write waiting on the reset never completed");
    else if (last_ack_time < release_time)
      fail("reset_rclk: the waiting write was acknowledged before the reset ended");
    reg_expect(GAP_LIMIT, 32'h0000_1234, "write carried out after the reset");
    reg_expect(CTRL, 32'h0, "CTRL after rrst_n");
    reg_expect(SECTOR_BYTES, 32'd512, "SECTOR_BYTES after rrst_n");
    reg_expect(DELAY, 32'd50, "DELAY after rrst_n");
    reg_expect(TA_BYTES, 32'd0, "TA_BYTES after rrst_n");

    // rclk stopped and rrst_n asserted at points across one register handshake
    for (int k = 0; k < 24; k++) begin
      realtime ack_time;
      int cycles;
      repeat (4) @(negedge regclk);
      drive_request(1'b1, GAP_LIMIT, 32'h0000_2000 + k);
      done = 0;
      fork
        begin
          cycles = 0;
          forever begin
            @(negedge regclk);
            if (reg_ack === 1'b1) begin
              done = 1;
              ack_time = $realtime;
              @(negedge regclk);
              drop_request();
              break;
            end
            cycles++;
            if (cycles > 400) begin
              fail($sformatf("reset_rclk handshake point %0d: no reg_ack", k));
              drop_request();
              break;
            end
          end
        end
        begin
          #(2.0 + 1.0 * k);
          stop_rclk();
          assert_resets(1, 0, 0);
          #60.0;
          start_rclk();
          #10.0;
          rrst_n = 1'b1;
          release_time = $realtime;
        end
      join
      reg_free_time = $realtime;
      // an acknowledge before the release belongs to a write that the reset then cleared
      if (done && ack_time < release_time)
        reg_expect(GAP_LIMIT, 32'd256, $sformatf("reset_rclk handshake point %0d, acknowledged before the reset", k));
      else
        reg_expect(GAP_LIMIT, 32'h0000_2000 + k, $sformatf("reset_rclk handshake point %0d, acknowledged after the reset", k));
    end

    // rrst_n swept over an entry period of the byte port, the setup starting in the
    // first cycle after each reset
    for (int p = 0; p < 16; p++) begin
      load_segment(2 + p % 2);
      apply_regs(p == 0);
      start_play(0);
      wait (n_opened >= 1);
      #(20.0 + 1.2 * p);
      assert_resets(1, 0, 0);
      close_cut_segment(0);
      play_on = 0;
      #12.0;
      rrst_n = 1'b1;
    end

    load_segment(2);
    apply_regs(1);
    start_play(0);
    finish_segment();

    // rrst_n while the third sector of segment 3 is at the byte port, with the count of
    // a marked sector in TA_BYTES; the count of sector 1, 2 or 3 may be in place
    load_segment(3);
    set_policy(0, 0, 0, 1, 0, 1);
    start_play(0);
    wait (n_opened >= 3);
    #20.0;
    reg_read(TA_BYTES, value);
    if (value != sec_ta[1] && value != sec_ta[2] && value != sec_ta[3])
      fail($sformatf("reset_rclk: TA_BYTES reads %0d in the third sector of segment 3", value));
    if (value == 0)
      fail("reset_rclk: TA_BYTES reads 0 before the reset, the case does not test its clearing");
    assert_resets(1, 0, 0);
    close_cut_segment(2);
    #12.0;
    rrst_n = 1'b1;
    wait_play_done();
    wait_not_busy();
    check_ta_bytes("reset_rclk after rrst_n in a sector");

    // 0 until the first sector of segment 2 is complete
    load_segment(2);
    apply_regs(1);
    start_play(0);
    poll_ta_bytes();
    finish_segment();
  endtask

  task automatic run_reset_cclk();
    int target;
    bit stale;
    load_segment(0);
    set_policy(0, 1, 2, 1, 0, 0);
    ready_mode = 0;
    apply_regs(1);
    start_play(0);

    // one crst_n per second sector, swept over an entry period of the write side
    for (int p = 0; p < 24; p++) begin
      target = 2 + 2 * p;
      wait (n_opened >= target);
      #(40.0 + 0.8 * p);
      assert_resets(0, 1, 0);
      #8.0;
      crst_n = 1'b1;
    end

    // crst_n with rclk stopped and entries waiting in the buffer
    wait (n_opened >= 50);
    #40.0;
    ready_mode = 2;
    #30.0;
    stop_rclk();
    #5.0;
    assert_resets(0, 1, 0);
    #8.0;
    crst_n = 1'b1;
    ready_mode = 0;
    valid_seen = 0;
    #150.0;
    if (valid_seen)
      fail("reset_cclk: a byte was presented after crst_n while rclk was stopped");
    start_rclk();

    wait_play_done();
    wait_delivered();
    wait_not_busy();
    check_ta_bytes(seg_name);
    check_status(seg_status[13:8], 6'b001111);
    if (n_cut < 12)
      fail($sformatf("reset_cclk: only %0d sectors cut by crst_n, the sweep missed its sectors", n_cut));

    // crst_n early in a marked sector, then a whole sector after a pause
    make_start();
    make_beats(256, 1, 0, 100);
    make_idle(10);
    make_marker();
    make_beats(256, 1, 150, 60);
    play_made("reset_cclk crst_n in a sector", 32'b1);
    wait (n_opened >= 1 && cur_n >= 8);
    do
      @(negedge cclk);
    while (cb_valid !== 1'b0);

    // With cb_ready high, cb_valid low means that the write side is at most two entries
    // beyond the bytes delivered. The closing entry is then at least ten entries away,
    // 190 ns at full rate, so the reset cuts the sector before it is written.
    if (cur_n > 16)
      fail($sformatf("%s: first gap after %0d bytes, too close to the closing entry", seg_name, cur_n));
    $display("%0.1f ns %s: crst_n after %0d bytes", $realtime, seg_name, cur_n);
    assert_resets(0, 1, 0);
    ta_known = 1;
    #8.0;
    crst_n = 1'b1;
    wait_marker(1);
    wait_not_busy();
    #200.0;
    if (n_opened != 1)
      fail($sformatf("%s: %0d sectors delivered", seg_name, n_opened));
    check_ta_bytes(seg_name);

    seg_name = "reset_cclk sector after the cut";
    release_marker();
    settle_made(2);
    if (last_len != 64 || ta_want == 0)
      fail($sformatf("%s: %0d bytes, %0d flagged; the case needs 64 with some flagged", seg_name, last_len, ta_want));
    check_ta_bytes(seg_name);
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] next;
    logic [31:0] rd;
    bit          done;
    bit          first_done;
    real         offset;
    realtime     take;
    logic [8:0]  ideal;
    int          points;

    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    ready_mode = 0;
    apply_regs(1);
    start_play(0);

    scratch = 32'd256;
    reg_read(GAP_LIMIT, scratch);
    points = 44;
    for (int j = 0; j < points; j++) begin
      // offsets from the rising edge that takes the request
      case (j)
        0: offset = -2.0;
        1: offset = -0.001;
        2: offset = 0.0;
        3: offset = 0.001;
        default: offset = 0.5 + 1.25 * (j - 4);
      endcase
      next = 32'h0000_1000 + j * 32'h0101;
      repeat (10) @(negedge regclk);
      drive_request(1'b1, GAP_LIMIT, next);
      take = $realtime + regclk_half;
      done = 0;
      fork
        begin
          forever begin
            @(negedge regclk);
            if (reg_abort)
              break;
            if (reg_ack === 1'b1) begin
              done = 1;
              @(negedge regclk);
              if (!reg_abort)
                drop_request();
              break;
            end
          end
        end
        begin
          #(take + offset - $realtime);
          assert_resets(0, 0, 1);
          #24.0;
          regrst_n = 1'b1;
          reg_abort = 0;
          if (j % 2 == 0)
            reg_access(1'b0, GAP_LIMIT, '0, rd, first_done, 1);
          else
            reg_access(1'b1, GAP_LIMIT, next ^ 32'h0000_00F0, rd, first_done, 1);
          if (!first_done)
            fail($sformatf("reset_reg: access in the first cycle after regrst_n (point %0d) never completed", j));
        end
      join

      if (j % 2 == 0) begin
        if (done && rd !== next)
          fail($sformatf("reset_reg point %0d: acknowledged write of 0x%08h reads 0x%08h", j, next, rd));
        else if (rd !== next && rd !== scratch)
          fail($sformatf("reset_reg point %0d: GAP_LIMIT 0x%08h is neither 0x%08h nor 0x%08h", j, rd, scratch, next));
        scratch = rd;
        reg_write(GAP_LIMIT, next ^ 32'h0000_000F);
        scratch = next ^ 32'h0000_000F;
      end else
        scratch = next ^ 32'h0000_00F0;
      reg_expect(GAP_LIMIT, scratch, $sformatf("reset_reg point %0d: GAP_LIMIT", j));
      ideal = 9'(j * 29 + 3);
      reg_write(TA_TGT + j % TA_ENTRIES, {23'd0, ideal});
      reg_expect(TA_TGT + j % TA_ENTRIES, {{23{ideal[8]}}, ideal}, $sformatf("reset_reg point %0d: TA_TARGET", j));
      reg_expect(ID, ID_VALUE, $sformatf("reset_reg point %0d: ID", j));
    end
    reg_expect(SECTOR_BYTES, seg_sector_bytes, "SECTOR_BYTES after regrst_n");
    reg_expect(DELAY, seg_delay, "DELAY after regrst_n");
    reg_expect(CTRL, 32'h1, "CTRL after regrst_n");
    if (play_done)
      fail("reset_reg: traffic ended before the sweep, so the sweep was not mid-traffic");
    finish_segment();
  endtask

  // The case writes neither the window nor the extension, so no restart clears the
  // moving-sum history after a reset. Its thresholds sit one above the largest window sum
  // of its data, so a history that a reset missed marks beats outside the shift region.
  task automatic run_reset_all();
    logic [31:0] value;
    int unsigned r;
    real wait_ns;
    bit done;

    // power-on reset with rs_valid low
    expect_reset_values("reset_all power-on");
    load_segment(0);
    set_policy(0, 0, 0, 1, 0, 1);
    ready_mode = 1;
    ready_pct = 90;
    apply_regs(1);

    // The marker pauses the samples inside an open sector just after the shift region,
    // where no drain beat follows, so the history gate stays closed through the resets.
    start_play(32'b1);
    wait_marker(1);
    repeat (8)
      @(negedge rclk);
    assert_resets(1, 1, 1);
    close_cut_segment(0);
    play_on = 0;
    #8.0;
    crst_n = 1'b1;
    #4.0;
    rrst_n = 1'b1;
    #12.0;
    regrst_n = 1'b1;
    reg_abort = 0;
    reg_free_time = 0;
    expect_reset_values("reset_all in a paused sector");

    load_segment(0);
    set_policy(0, 0, 0, 0, 0, 0);
    apply_regs(1);
    start_play(0);
    finish_segment();

    for (int round = 0; round < 3; round++) begin
      // random configuration and traffic
      cmp_framing_only = 1;
      cmp_on = 1;
      ready_mode = 1;
      ready_pct = 60 + traffic_random() % 40;
      reg_write(CTRL, 32'h0);
      reg_write(SECTOR_BYTES, 64 + traffic_random() % 40);
      reg_write(TA_WINDOW, 4 + traffic_random() % 61);
      reg_write(TA_EXTEND, (traffic_random() % 200) | (traffic_random() % 1024) << 16);
      reg_write(TA_THRESH, (100 + traffic_random() % 400) | (50 + traffic_random() % 100) << 16);
      reg_write(GAP_LIMIT, traffic_random() % 40);
      for (int n = 0; n < 32; n++)
        reg_write(NORMAL_TGT + n, traffic_random());
      reg_write(CTRL, 32'h3);
      random_on = 1;
      random_regs = 1;
      wait_ns = 500.0 + (traffic_random() % 3000);
      fork
        begin
          while (random_regs) begin
            r = traffic_random();
            reg_access(r[0], r[0] ? TA_TGT + r[8:4] : r[27:16], r, value, done);
            if (r[31:28] == 0 && random_regs)
              #(r[15:8]);
          end
        end
        begin
          #(wait_ns);

          // every byte from here on belongs to the traffic after the reset
          assert_resets(1, 1, 1);
          random_regs = 0;
          random_on = 0;
          cmp_framing_only = 0;
          load_expect(0);
          set_policy(0, 0, 0, 0, 0, 0);
          #8.0;
          crst_n = 1'b1;
          #4.0;
          rrst_n = 1'b1;
          #12.0;
          regrst_n = 1'b1;
          reg_abort = 0;
        end
      join
      $display("%0.1f ns reset_all: all resets together after %0.0f ns of random traffic", $realtime, wait_ns);

      // normal traffic after it
      expect_reset_values($sformatf("reset_all round %0d", round));
      load_stim(0);
      ready_mode = 1;
      ready_pct = 90;
      reg_free_time = 0;
      apply_regs(1);
      start_play(0);
      finish_segment();
    end
  endtask

  // MAIN
  initial begin
    real period;
    errors = 0;
    test_name = "workload";
    seed = 1;
    period = 1.176;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    rclk_half = period / 2.0;
    cclk_half = 0.625;
    regclk_half = 2.5;
    rclk_phase = 0.31;
    cclk_phase = 0.77;
    regclk_phase = 1.93;
    ready_state = 32'h1234_5678 ^ seed;
    traffic_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (ready_state == 0)
      ready_state = 1;
    if (traffic_state == 0)
      traffic_state = 1;
    if (test_name == "reset_all") begin
      rclk_phase = 0.05 + (traffic_random() % 1000) / 1000.0;
      cclk_phase = 0.05 + (traffic_random() % 1000) / 1000.0;
      regclk_phase = 0.05 + (traffic_random() % 4000) / 1000.0;
    end
    watchdog_ns = 200000.0;

    // quiet inputs, test pins off
    sclk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_rclk_pulses = 1'b0;
    test_cclk_pulses = 1'b0;
    scan_in = '0;
    rclk_stop = 0;
    rclk_stop_time = 0;
    req_time = 0;
    mon_on = 0;
    cmp_on = 0;
    cmp_framing_only = 0;
    reg_abort = 0;
    reg_free_time = -1.0;
    ack_count = 0;
    ack_prev = 0;
    rdata_hold = 0;
    regrst_seen = 0;
    regrst_edges = 0;
    rrst_edges = 0;
    last_ack_time = 0;
    play_on = 0;
    play_hold = 0;
    play_done = 0;
    random_on = 0;
    random_regs = 0;
    random_sync_gap = 0;
    figure_on = 0;
    marker_count = 0;
    marker_pos_done = -1;
    pause_mask = 0;
    ready_mode = 0;
    ready_pct = 100;
    cb_ready = 1'b1;
    sample_valid = 0;
    sample_ready = 0;
    sample_byte = '0;
    reset_edge = 0;
    edge_reset = 0;
    valid_seen = 0;
    bytes_total = 0;
    ta_want = 0;
    ta_known = 1;
    cur_ta = 0;
    set_policy(0, 0, 0, 0, 0, 0);
    comparator_arm();
    cmp_on = 0;
    drive_idle();
    drop_request();
    rrst_n = 1'b0;
    crst_n = 1'b0;
    regrst_n = 1'b0;
    rclk = 1'b0;
    cclk = 1'b0;
    regclk = 1'b0;

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // The RTL assertions are qualified by the synchronous reset, which reaches the logic
    // only at the third rclk edge of a reset, since the synchronizer's plain flops power
    // up with any value. They are armed when the power-on reset ends, by which time it
    // has got there.
    $assertoff;
    run_clocks();

    // power-on reset at the minimum lengths for reset_all, longer otherwise
    if (test_name == "reset_all") begin
      #8.0;
      crst_n = 1'b1;
      #4.0;
      rrst_n = 1'b1;
      $asserton;
      #12.0;
      regrst_n = 1'b1;
    end else begin
      #30.0;
      rrst_n = 1'b1;
      crst_n = 1'b1;
      regrst_n = 1'b1;
      $asserton;
    end
    repeat (8) @(negedge regclk);
    mon_on = 1;
    $display("%0.1f ns lakina_rcd_tb: +test=%s +seed=%0d rclk %0.3f ns", $realtime, test_name, seed, 2.0 * rclk_half);

    if (test_name == "workload")
      run_workload();
    else if (test_name == "gaps")
      run_gaps();
    else if (test_name == "early_sync")
      run_early_sync();
    else if (test_name == "overflow")
      run_overflow();
    else if (test_name == "marks")
      run_marks();
    else if (test_name == "delays")
      run_delays();
    else if (test_name == "regs")
      run_regs();
    else if (test_name == "reset_rclk")
      run_reset_rclk();
    else if (test_name == "reset_cclk")
      run_reset_cclk();
    else if (test_name == "reset_reg")
      run_reset_reg();
    else if (test_name == "reset_all")
      run_reset_all();
    else
      fail($sformatf("unknown test %s", test_name));

    #50.0;
    $display("%0.1f ns %s: %0d bytes delivered, %0d register acknowledges", $realtime, test_name, bytes_total, ack_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
