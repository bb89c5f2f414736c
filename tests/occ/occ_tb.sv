`timescale 1ns/1ps

module occ_tb;

  localparam real RCLK_PERIOD   = 1.0526;
  localparam real CCLK_PERIOD   = 1.25;
  localparam real SCLK_PERIOD   = 10.0;
  localparam int  SHIFT_CYCLES  = 4;
  localparam real CAPTURE_NS    = 60.0;   // scan_en low: sync, 16 waits and two pulses fit twice over
  localparam int  WAIT_CYCLES   = 16;
  localparam real TOLERANCE     = 0.001;

  logic        rclk = 1'b0;
  logic        rrst_n = 1'b1;
  logic [7:0]  rs_sample0 = '0;
  logic [7:0]  rs_sample1 = '0;
  logic        rs_valid = 1'b0;
  logic        rs_sync = 1'b0;
  logic        cclk = 1'b0;
  logic        crst_n = 1'b1;
  wire         cb_valid;
  logic        cb_ready = 1'b0;
  wire  [7:0]  cb_data;
  wire         cb_ta;
  wire         cb_first;
  wire         cb_last;
  logic        regclk = 1'b0;
  logic        regrst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        sclk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_rclk_pulses = 1'b0;
  logic        test_cclk_pulses = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  lakina_rcd dut (.*);

  wire rclk_controller;
  wire cclk_controller;
  `include "occ_probes.svh"

  // FAST CLOCKS
  initial begin
    #0.211;
    forever #(RCLK_PERIOD / 2) rclk = ~rclk;
  end
  initial begin
    #0.397;
    forever #(CCLK_PERIOD / 2) cclk = ~cclk;
  end

  // PULSE CHECKS
  // Each controller output is judged per handoff window: from the scan_en fall
  // to its rise exactly the programmed pulses, each as wide as the fast clock's
  // high phase, back to back for two, the first no earlier than the wait; while
  // shifting one full sclk pulse per shift cycle. No phase anywhere may be
  // narrower than half a fast period.
  int   errors = 0;
  int   handoffs = 0;
  int   expected = 1;
  bit   judging = 0;
  real  scan_en_fall;

  function automatic void error(input string message);
    errors++;
    if (errors <= 30)
      $display("OCC %0t: %s", $realtime, message);
  endfunction

  // Index 0 is the rclk controller, 1 the cclk controller.
  string name [2] = '{"rclk controller", "cclk controller"};
  real   period [2] = '{RCLK_PERIOD, CCLK_PERIOD};
  real   rise_time [2] = '{-1.0, -1.0};
  real   fall_time [2] = '{-1.0, -1.0};
  int    capture_pulses [2];
  int    shift_pulses [2];
  real   first_rise [2];
  real   last_rise [2];
  real   wait_min [2] = '{1.0e9, 1.0e9};
  real   wait_max [2] = '{0.0, 0.0};
  int    pulses_seen [2] = '{0, 0};

  function automatic void open_window();
    for (int n = 0; n < 2; n++) begin
      capture_pulses[n] = 0;
      shift_pulses[n] = 0;
      first_rise[n] = -1.0;
    end
  endfunction

  function automatic void rise(input int n, input real now);
    if (fall_time[n] >= 0.0 && now - fall_time[n] < period[n] / 2 - TOLERANCE)
      error($sformatf("%s low for %.3f ns only", name[n], now - fall_time[n]));
    rise_time[n] = now;
  endfunction

  function automatic void fall(input int n, input real now, input bit capturing);
    real width;
    width = now - rise_time[n];
    fall_time[n] = now;
    if (rise_time[n] < 0.0)
      return;
    if (capturing) begin
      capture_pulses[n]++;
      if (first_rise[n] < 0.0)
        first_rise[n] = rise_time[n];
      else if (rise_time[n] - last_rise[n] > period[n] + TOLERANCE
               || rise_time[n] - last_rise[n] < period[n] - TOLERANCE)
        error($sformatf("%s pulses %.3f ns apart, not one period", name[n], rise_time[n] - last_rise[n]));
      last_rise[n] = rise_time[n];
      if (width > period[n] / 2 + TOLERANCE || width < period[n] / 2 - TOLERANCE)
        error($sformatf("%s capture pulse %.3f ns wide, the source's high phase is %.3f ns",
                        name[n], width, period[n] / 2));
    end else begin
      shift_pulses[n]++;
      if (width > SCLK_PERIOD / 2 + TOLERANCE || width < SCLK_PERIOD / 2 - TOLERANCE)
        error($sformatf("%s shift pulse %.3f ns wide", name[n], width));
    end
  endfunction

  function automatic void close_capture(input int want);
    for (int n = 0; n < 2; n++) begin
      if (capture_pulses[n] != want)
        error($sformatf("%s gave %0d capture pulses, %0d expected", name[n], capture_pulses[n], want));
      pulses_seen[n] += capture_pulses[n];
      if (first_rise[n] >= 0.0) begin
        wait_min[n] = first_rise[n] - scan_en_fall < wait_min[n] ? first_rise[n] - scan_en_fall : wait_min[n];
        wait_max[n] = first_rise[n] - scan_en_fall > wait_max[n] ? first_rise[n] - scan_en_fall : wait_max[n];
        if (first_rise[n] - scan_en_fall < WAIT_CYCLES * period[n])
          error($sformatf("%s first pulse %.3f ns after the scan_en fall, before %0d cycles",
                          name[n], first_rise[n] - scan_en_fall, WAIT_CYCLES));
      end
    end
  endfunction

  function automatic void close_shift(input int want);
    for (int n = 0; n < 2; n++)
      if (shift_pulses[n] != want)
        error($sformatf("%s passed %0d shift pulses, %0d sclk cycles given", name[n], shift_pulses[n], want));
  endfunction

  always @(rclk_controller) begin
    if (judging) begin
      if (rclk_controller === 1'b1)
        rise(0, $realtime);
      else if (rclk_controller === 1'b0)
        fall(0, $realtime, !scan_en);
      else
        error("rclk controller output unknown");
    end
  end

  always @(cclk_controller) begin
    if (judging) begin
      if (cclk_controller === 1'b1)
        rise(1, $realtime);
      else if (cclk_controller === 1'b0)
        fall(1, $realtime, !scan_en);
      else
        error("cclk controller output unknown");
    end
  end

  // HANDOFFS
  task automatic shift(input int cycles);
    open_window();
    repeat (cycles) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
    #0.1;
  endtask

  initial begin
    int count;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("pulses=%d", count))
      count = 1;
    expected = count;
    void'($value$plusargs("expect=%d", expected));
    test_rclk_pulses = count == 2;
    test_cclk_pulses = count == 2;

    // Settle in shift: the controllers leave their unknown start once scan_en
    // has passed their synchronizers.
    repeat (2) begin
      #(SCLK_PERIOD / 2) sclk = 1'b1;
      #(SCLK_PERIOD / 2) sclk = 1'b0;
    end
    judging = 1;

    for (int handoff = 0; handoff < 20; handoff++) begin
      shift(SHIFT_CYCLES);
      close_shift(SHIFT_CYCLES);

      // The scan_en fall moves against both fast clocks from one handoff to the next.
      #(1.9 + 0.173 * handoff);
      open_window();
      scan_en = 1'b0;
      scan_en_fall = $realtime;
      #CAPTURE_NS;
      close_capture(expected);
      scan_en = 1'b1;
      handoffs++;
      #(SCLK_PERIOD / 2 - 0.5);
    end
    shift(SHIFT_CYCLES);
    close_shift(SHIFT_CYCLES);

    for (int n = 0; n < 2; n++)
      $display("OCC %s: %0d capture pulses, first %.3f to %.3f ns (%.1f to %.1f cycles) after the scan_en fall",
               name[n], pulses_seen[n], wait_min[n], wait_max[n], wait_min[n] / period[n], wait_max[n] / period[n]);
    $display("OCC %0d handoffs, %0d pulses programmed, %0d expected, %0d errors",
             handoffs, count, expected, errors);
    if (errors == 0 && handoffs == 20)
      $display("OCC PASS");
    else
      $display("OCC FAIL");
    $finish;
  end

endmodule
