`timescale 1ns/1ps
module occ_tb;

  import rcd_pkg::*;

  localparam int HANDOFFS = 20;
  localparam real SCLK_PERIOD = 10.0;

  real  fast_period = 1.0526;
  logic fast_clk = 1'b0;
  logic sclk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic two_pulses = 1'b0;
  logic clk_out;
  int   errors = 0;

  always begin
    #(fast_period / 2.0);
    fast_clk = ~fast_clk;
  end

  rcd_occ dut (
    .fast_clk   (fast_clk),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .two_pulses (two_pulses),
    .clk_out    (clk_out)
  );

  task automatic fail(string what);
    errors++;
    $display("BENCH FAIL at %0t: %s", $time, what);
  endtask

  // PULSE MONITOR
  // Every high pulse at the output must be a whole sclk or fast clock high phase,
  // and consecutive fast pulses must be one fast period apart.
  realtime rise_time;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  int      shift_pulses = 0;
  int      fast_pulses = 0;
  realtime first_fast_rise;
  realtime fast_gap;
  real     lead_min = 1.0e9;
  real     lead_max = 0.0;

  function automatic bit near(real a, real b);
    return (a - b < 0.002) && (b - a < 0.002);
  endfunction

  always @(posedge clk_out) begin
    if (last_fall >= 0.0 && test_mode && !near($realtime - last_fall, fast_period / 2.0) &&
        $realtime - last_fall < fast_period / 2.0)
      fail($sformatf("low phase of %0.3f ns before a pulse", $realtime - last_fall));
    rise_time = $realtime;
  end

  always @(negedge clk_out) begin
    real width;
    width = $realtime - rise_time;
    last_fall = $realtime;
    if (near(width, SCLK_PERIOD / 2.0)) begin
      shift_pulses++;
    end else if (near(width, fast_period / 2.0)) begin
      if (fast_pulses == 0)
        first_fast_rise = rise_time;
      else
        fast_gap = rise_time - last_rise;
      fast_pulses++;
    end else begin
      fail($sformatf("pulse of %0.3f ns, neither a full sclk nor a full fast phase", width));
    end
    last_rise = rise_time;
  end

  // SHIFT AND CAPTURE
  task automatic shift(int cycles);
    for (int i = 0; i < cycles; i++) begin
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b1;
      #(SCLK_PERIOD / 2.0);
      sclk = 1'b0;
    end
  endtask

  task automatic handoff(int round, bit two);
    int      shifts;
    realtime fall_time;
    real     lead;
    int      want;
    two_pulses = two;
    want = two ? 2 : 1;
    shifts = $urandom_range(12, 3);
    shift_pulses = 0;
    fast_pulses = 0;
    scan_en = 1'b1;
    #($urandom_range(3000, 500) / 1000.0);
    shift(shifts);
    #($urandom_range(4000, 100) / 1000.0);
    scan_en = 1'b0;
    fall_time = $realtime;
    if (shift_pulses != shifts)
      fail($sformatf("handoff %0d: %0d shift pulses, want %0d", round, shift_pulses, shifts));
    #(fast_period * (OCC_WAIT_CYCLES + 12) + $urandom_range(20000, 0) / 1000.0);
    if (fast_pulses != want) begin
      fail($sformatf("handoff %0d: %0d capture pulses, want %0d", round, fast_pulses, want));
    end else begin
      lead = (first_fast_rise - fall_time) / fast_period;
      lead_min = (lead < lead_min) ? lead : lead_min;
      lead_max = (lead > lead_max) ? lead : lead_max;
      if (lead < OCC_WAIT_CYCLES || lead > OCC_WAIT_CYCLES + 5)
        fail($sformatf("handoff %0d: first pulse %0.2f fast cycles after the scan_en fall", round, lead));
      if (two && !near(fast_gap, fast_period))
        fail($sformatf("handoff %0d: pulses %0.3f ns apart", round, fast_gap));
    end
    if (shift_pulses != shifts)
      fail($sformatf("handoff %0d: sclk passed during capture", round));
  endtask

  // Mode changes are made in the low phase of both clocks, as the tester does, since
  // the output mux select is static by design.
  task automatic run_func();
    int count;
    @(negedge fast_clk);
    test_mode = 1'b0;
    scan_en = 1'b0;
    fast_pulses = 0;
    shift_pulses = 0;
    #(fast_period * 100.0);
    count = fast_pulses;
    if (count < 99 || count > 101 || shift_pulses != 0)
      fail($sformatf("func: %0d fast pulses in 100 periods", count));
  endtask

  initial begin
    int fast_ps;
    int seed = 1;
    if ($value$plusargs("fast_ps=%d", fast_ps))
      fast_period = fast_ps / 1000.0;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    #20;
    run_func();
    @(negedge fast_clk);
    test_mode = 1'b1;
    #20;
    for (int round = 0; round < HANDOFFS; round++)
      handoff(round, 1'b0);
    for (int round = 0; round < HANDOFFS; round++)
      handoff(round, 1'b1);
    scan_en = 1'b1;
    shift(4);
    #5;
    run_func();
    $display("%0d handoffs with one pulse and %0d with two at %0.3f ns, first pulse %0.2f to %0.2f cycles after the fall",
             HANDOFFS, HANDOFFS, fast_period, lead_min, lead_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
