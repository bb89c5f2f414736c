`timescale 1ps/1ps

module magnitude_tb;

  localparam int SAT = rcd_pkg::ERR_SAT;

  // The unit is here only for its function, so its ports are tied off.
  rcd_vd_bmu #(
    .STATES  (8),
    .TA_PATH (1'b0)
  ) dut (
    .clk      (1'b0),
    .rst_n    (1'b0),
    .ra_valid (1'b0),
    .ra_erase (1'b0),
    .ra_s0    (8'd0),
    .ra_s1    (8'd0),
    .ideal    ('0),
    .bm_valid (),
    .bm       ()
  );

  // RELEASE 1.1 FORM
  // Subtract, one's complement and a +1 on negative errors.
  function automatic logic [4:0] serial_magnitude(input logic [8:0] y, input logic [8:0] g, input logic silent);
    logic [9:0] error;
    logic [8:0] ones;
    logic       over;
    error = {y[8], y} - {g[8], g};
    ones  = error[9] ? ~error[8:0] : error[8:0];
    over  = (|ones[8:5]) | (error[9] & (&ones[4:0]));
    if (silent)
      serial_magnitude = '0;
    else if (over)
      serial_magnitude = 5'(SAT);
    else if (error[9])
      serial_magnitude = ones[4:0] + 5'd1;
    else
      serial_magnitude = ones[4:0];
  endfunction

  // Integer definition: min(|y - g|, SAT), 0 when silenced.
  function automatic int defined_magnitude(int y, int g, int silent);
    int error;
    error = y - g;
    if (silent != 0)
      return 0;
    if (error < 0)
      error = -error;
    return (error > SAT) ? SAT : error;
  endfunction

  // EVERY INPUT
  initial begin
    int checked = 0;
    int failures = 0;
    for (int y = -256; y < 256; y++) begin
      for (int g = -256; g < 256; g++) begin
        for (int silent = 0; silent < 2; silent++) begin
          logic [4:0] parallel;
          logic [4:0] serial;
          int         defined;
          parallel = dut.error_magnitude(9'(y), 9'(g), silent[0]);
          serial   = serial_magnitude(9'(y), 9'(g), silent[0]);
          defined  = defined_magnitude(y, g, silent);
          if (parallel !== serial || int'(parallel) != defined) begin
            if (failures < 5)
              $display("BENCH FAIL: y %0d g %0d silent %0d gives %0d, release 1.1 form %0d, defined %0d",
                       y, g, silent, parallel, serial, defined);
            failures++;
          end
          checked++;
        end
      end
    end
    $display("magnitude: %0d cases checked, %0d differ", checked, failures);
    if (checked != 2 * 512 * 512)
      $display("BENCH FAIL: %0d cases, expected %0d", checked, 2 * 512 * 512);
    else if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
