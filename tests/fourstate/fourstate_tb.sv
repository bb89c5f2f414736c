`timescale 1ns/1ps

module fourstate_tb;

  localparam real RCLK_HALF   = 0.588;
  localparam real CCLK_HALF   = 0.625;
  localparam real REGCLK_HALF = 2.5;
  localparam real RRST_NS     = 12.0;  // minimum reset lengths of the specification
  localparam real CRST_NS     = 8.0;
  localparam real REGRST_NS   = 24.0;
  localparam int  SECTOR_BYTES = 64;
  localparam int  WATCHDOG_RCLK = 6000;

  logic        rclk = 1'b0;
  logic        rrst_n = 1'b0;
  logic [7:0]  rs_sample0 = '0;
  logic [7:0]  rs_sample1 = '0;
  logic        rs_valid = 1'b0;
  logic        rs_sync = 1'b0;
  logic        cclk = 1'b0;
  logic        crst_n = 1'b0;
  wire         cb_valid;
  logic        cb_ready = 1'b1;
  wire  [7:0]  cb_data;
  wire         cb_ta;
  wire         cb_first;
  wire         cb_last;
  logic        regclk = 1'b0;
  logic        regrst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        sclk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_rclk_pulses = 1'b0;
  logic        test_cclk_pulses = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  lakina_rcd dut (.*);

  // CLOCKS
  // Phases are offset so that no two clocks share an edge.
  initial begin
    #0.13;
    forever #RCLK_HALF rclk = ~rclk;
  end
  initial begin
    #0.41;
    forever #CCLK_HALF cclk = ~cclk;
  end
  initial begin
    #0.77;
    forever #REGCLK_HALF regclk = ~regclk;
  end

  // UNKNOWN MONITORS
  // scan_out is not watched: in func a stitched netlist drives it from the last flop
  // of each chain, which may hold data that no reset clears.
  int errors = 0;
  int checks = 0;
  bit checking = 0;

  task automatic unknown(input string name, input string edge_name);
    errors++;
    if (errors <= 20)
      $display("FOURSTATE %0t: %s is unknown at %s", $realtime, name, edge_name);
  endtask

  always @(posedge cclk) begin
    if (checking) begin
      checks++;
      if ($isunknown(cb_valid)) unknown("cb_valid", "cclk");
      if ($isunknown(cb_first)) unknown("cb_first", "cclk");
      if ($isunknown(cb_last)) unknown("cb_last", "cclk");
      if ($isunknown(cb_ta)) unknown("cb_ta", "cclk");
      if (cb_valid === 1'b1 && $isunknown(cb_data)) unknown("cb_data with cb_valid", "cclk");
    end
  end

  always @(posedge regclk) begin
    if (checking) begin
      checks++;
      if ($isunknown(reg_ack)) unknown("reg_ack", "regclk");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata with reg_ack", "regclk");
    end
  end

  // BYTE PORT
  int bytes = 0;
  int sectors = 0;
  int ta_bytes = 0;
  int ready_phase = 0;

  always @(posedge cclk) begin
    if (cb_valid === 1'b1 && cb_ready === 1'b1) begin
      bytes++;
      ta_bytes += cb_ta === 1'b1;
      sectors += cb_last === 1'b1;
    end
  end

  // The decoder stalls one cycle in three, so held bytes are sampled too.
  always @(negedge cclk) begin
    ready_phase = (ready_phase + 1) % 3;
    cb_ready = ready_phase != 0;
  end

  // REGISTER MASTER
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles;
    @(negedge regclk);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    do begin
      @(negedge regclk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) begin
      $display("FOURSTATE no reg_ack for address 0x%03h", addr);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  // STIMULUS
  initial begin
    logic [31:0] data;
    logic [15:0] lfsr;

    $timeformat(-9, 3, " ns", 0);

    // Resets together, each for its minimum length, with rs_valid low.
    fork
      #RRST_NS rrst_n = 1'b1;
      #CRST_NS crst_n = 1'b1;
      #REGRST_NS regrst_n = 1'b1;
    join
    checking = 1;

    // CONFIGURATION
    reg_access(1'b0, 12'h00F, '0, data);
    if (data !== 32'h5243_4402) begin
      $display("FOURSTATE ID reads 0x%08h", data);
      errors++;
    end
    reg_access(1'b1, 12'h001, SECTOR_BYTES, data);
    reg_access(1'b1, 12'h000, 32'h3, data);

    // ONE SECTOR
    // Small samples keep the moving sum under the TA threshold, so an unreset
    // history shows as an unknown mark on cb_ta.
    lfsr = 16'hace1;
    @(negedge rclk);
    for (int beat = 0; beat < 4 * SECTOR_BYTES; beat++) begin
      rs_valid = 1'b1;
      rs_sync = beat == 0;
      rs_sample0 = {{4{lfsr[3]}}, lfsr[3:0]};
      rs_sample1 = {{4{lfsr[7]}}, lfsr[7:4]};
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      @(negedge rclk);
    end
    rs_valid = 1'b0;
    rs_sync = 1'b0;
    rs_sample0 = '0;
    rs_sample1 = '0;

    // DRAIN
    for (int cycle = 0; cycle < WATCHDOG_RCLK && sectors == 0; cycle++)
      @(negedge rclk);
    repeat (20) @(negedge cclk);
    reg_access(1'b0, 12'h008, '0, data);

    $display("FOURSTATE %0d checks, %0d bytes (%0d with cb_ta), %0d sectors, %0d unknown",
             checks, bytes, ta_bytes, sectors, errors);
    if (sectors == 0) begin
      $display("FOURSTATE no sector reached the byte port");
      errors++;
    end
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
