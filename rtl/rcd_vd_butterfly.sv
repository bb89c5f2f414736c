// Four states that share one set of predecessors, with their metric and decision registers.
module rcd_vd_butterfly (
  input  logic                                          clk,       // gated path-metric clock
  input  logic                                          rst_n,
  input  logic [1:0][3:0][rcd_pkg::PM_WIDTH-1:0]        pm_pred,   // [copy][predecessor d]
  input  logic [3:0][3:0][10:0]                         bm,        // [successor t][predecessor d]
  output logic [1:0][3:0][rcd_pkg::PM_WIDTH-1:0]        pm,        // [copy][successor t]
  output logic [3:0][1:0]                               dec
);

  localparam int W = rcd_pkg::PM_WIDTH;

  // Candidate a wins over b when (b - a) mod 2^W is below 2^(W-1), so ties go to a.
  function automatic logic wins(input logic [W-1:0] a, input logic [W-1:0] b);
    logic [W-1:0] diff;
    diff = b - a;
    wins = ~diff[W-1];
  endfunction

  logic [3:0][W-1:0]      pm_next;
  logic [3:0][1:0]        dec_next;
  logic [1:0][3:0][W-1:0] pm_copy_q;

  for (genvar t = 0; t < 4; t++) begin : g_acs
    logic [3:0][W-1:0] cand;
    logic              c01;
    logic              c02;
    logic              c03;
    logic              c12;
    logic              c13;
    logic              c23;
    logic              win0;
    logic              win1;
    logic              win2;
    logic              win3;

    // ADD
    // Copy 0 of each predecessor metric feeds successors 0 and 1, copy 1 feeds 2 and 3.
    for (genvar d = 0; d < 4; d++) begin : g_add
      assign cand[d] = pm_pred[t / 2][d] + W'(bm[t][d]);
    end

    // COMPARE
    assign c01 = wins(cand[0], cand[1]);
    assign c02 = wins(cand[0], cand[2]);
    assign c03 = wins(cand[0], cand[3]);
    assign c12 = wins(cand[1], cand[2]);
    assign c13 = wins(cand[1], cand[3]);
    assign c23 = wins(cand[2], cand[3]);

    // SELECT
    assign win0 = c01 & c02 & c03;
    assign win1 = ~c01 & c12 & c13;
    assign win2 = ~c02 & ~c12 & c23;
    assign win3 = ~(win0 | win1 | win2);

    assign pm_next[t] = ({W{win0}} & cand[0])
                      | ({W{win1}} & cand[1])
                      | ({W{win2}} & cand[2])
                      | ({W{win3}} & cand[3]);
    assign dec_next[t] = {win2 | win3, win1 | win3};
  end

  // REGISTERS
  // Two equal copies of every metric halve the load on each register output.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pm_copy_q <= '0;
    else
      pm_copy_q <= {pm_next, pm_next};
  end

  assign pm = pm_copy_q;

  always_ff @(posedge clk) begin
    dec <= dec_next;
  end

endmodule
