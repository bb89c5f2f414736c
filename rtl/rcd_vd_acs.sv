// Add-compare-select array of one detector, one beat per rclk cycle.
module rcd_vd_acs #(
  parameter int STATES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       bm_valid,
  input  logic [4*STATES-1:0][10:0]  bm,
  output logic                       dec_valid,
  output logic [STATES-1:0][1:0]     dec
);

  localparam int GROUPS = STATES / 4;

  logic                                          pm_clk;
  logic [1:0][STATES-1:0][rcd_pkg::PM_WIDTH-1:0] pm;       // [copy][state]

  // Metrics and decisions change only on a beat, or in reset.
  rcd_clock_gate u_gate (
    .clk     (clk),
    .en      (bm_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (pm_clk)
  );

  // Butterfly j takes predecessors 4j to 4j+3 and gives states t*GROUPS+j.
  for (genvar j = 0; j < GROUPS; j++) begin : g_bfly
    logic [3:0][3:0][10:0]                  bm_group;
    logic [1:0][3:0][rcd_pkg::PM_WIDTH-1:0] pm_pred;
    logic [1:0][3:0][rcd_pkg::PM_WIDTH-1:0] pm_group;
    logic [3:0][1:0]                        dec_group;

    for (genvar t = 0; t < 4; t++) begin : g_succ
      for (genvar d = 0; d < 4; d++) begin : g_pred
        assign bm_group[t][d] = bm[4*(t*GROUPS+j)+d];
      end
      assign pm[0][t*GROUPS+j] = pm_group[0][t];
      assign pm[1][t*GROUPS+j] = pm_group[1][t];
      assign dec[t*GROUPS+j]   = dec_group[t];
    end

    assign pm_pred[0] = pm[0][4*j +: 4];
    assign pm_pred[1] = pm[1][4*j +: 4];

    rcd_vd_butterfly u_bfly (
      .clk     (pm_clk),
      .rst_n   (rst_n),
      .pm_pred (pm_pred),
      .bm      (bm_group),
      .pm      (pm_group),
      .dec     (dec_group)
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= bm_valid;
  end

endmodule
