// Branch-metric unit: beat filter, saturated squared errors and radix-4 sums.
module rcd_vd_bmu #(
  parameter int STATES  = 16,
  parameter bit TA_PATH = 1'b0
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          ra_valid,
  input  logic                                          ra_erase,
  input  logic [7:0]                                    ra_s0,
  input  logic [7:0]                                    ra_s1,
  input  logic [2*STATES-1:0][rcd_pkg::IDEAL_WIDTH-1:0] ideal,
  output logic                                          bm_valid,
  output logic [4*STATES-1:0][10:0]                     bm        // into state T from predecessor d at 4T+d
);

  localparam int M            = (STATES == 16) ? 4 : 3;
  localparam int ENTRIES      = 2 * STATES;
  localparam int GROUPS       = STATES / 4;
  localparam int COPY_ENTRIES = 8;      // error entries on one copy of the filter registers
  localparam int COPIES       = (ENTRIES + COPY_ENTRIES - 1) / COPY_ENTRIES;

  // Saturated magnitude of the error against one ideal value, 0 on a silenced beat.
  // Both differences are formed side by side and the sign of one picks the other when
  // it is negative, so no increment follows the subtract.
  function automatic logic [4:0] error_magnitude(input logic [8:0] y, input logic [8:0] g, input logic silent);
    logic [9:0] up;
    logic [9:0] down;
    logic [9:0] magnitude;
    up        = {y[8], y} - {g[8], g};
    down      = {g[8], g} - {y[8], y};
    magnitude = up[9] ? down : up;
    if (silent)
      error_magnitude = '0;
    else if (magnitude > 10'(rcd_pkg::ERR_SAT))
      error_magnitude = 5'(rcd_pkg::ERR_SAT);
    else
      error_magnitude = magnitude[4:0];
  endfunction

  // FILTER STAGE
  logic [8:0]             lane0;
  logic [8:0]             lane1;
  logic                   silent;
  logic [COPIES-1:0][8:0] f_lane0_copy_q;
  logic [COPIES-1:0][8:0] f_lane1_copy_q;
  logic [COPIES-1:0]      f_silent_copy_q;
  logic                   f_valid;

  if (TA_PATH) begin : g_bandpass
    logic [7:0] last_s0;
    logic [7:0] last_s1;
    logic       last_erase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_s0    <= '0;
        last_s1    <= '0;
        last_erase <= 1'b0;
      end else if (ra_valid) begin
        last_s0    <= ra_s0;
        last_s1    <= ra_s1;
        last_erase <= ra_erase;
      end
    end

    // The beat after an erased one is silenced too, because its difference reaches back into it.
    assign lane0  = {ra_s0[7], ra_s0} - {last_s0[7], last_s0};
    assign lane1  = {ra_s1[7], ra_s1} - {last_s1[7], last_s1};
    assign silent = ra_erase | last_erase;
  end else begin : g_plain
    assign lane0  = {ra_s0[7], ra_s0};
    assign lane1  = {ra_s1[7], ra_s1};
    assign silent = ra_erase;
  end

  // The filter registers are copied to cut the fanout ahead of the error subtractors.
  // Each copy has a process of its own, because synthesis folds equal bits of one
  // register as a sign extension.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk) begin
      f_lane0_copy_q[c]  <= lane0;
      f_lane1_copy_q[c]  <= lane1;
      f_silent_copy_q[c] <= silent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      f_valid <= 1'b0;
    else
      f_valid <= ra_valid;
  end

  // ERROR STAGE
  logic [ENTRIES-1:0][4:0] q_mag0;
  logic [ENTRIES-1:0][4:0] q_mag1;
  logic                    q_valid;

  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      q_mag0[n] <= error_magnitude(f_lane0_copy_q[n / COPY_ENTRIES], ideal[n], f_silent_copy_q[n / COPY_ENTRIES]);
      q_mag1[n] <= error_magnitude(f_lane1_copy_q[n / COPY_ENTRIES], ideal[n], f_silent_copy_q[n / COPY_ENTRIES]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      q_valid <= 1'b0;
    else
      q_valid <= f_valid;
  end

  // SUM STAGE
  logic [ENTRIES-1:0][9:0] square0;
  logic [ENTRIES-1:0][9:0] square1;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_square
    assign square0[n] = q_mag0[n] * q_mag0[n];
    assign square1[n] = q_mag1[n] * q_mag1[n];
  end

  // Sample 2k is indexed {T[M-2], P} and sample 2k+1 {T[M-1], T[M-2], P[M-1:1]}, with P = {T[M-3:0], d}.
  for (genvar state = 0; state < STATES; state++) begin : g_state
    for (genvar d = 0; d < 4; d++) begin : g_pred
      localparam int P    = (state % GROUPS) * 4 + d;
      localparam int IDX0 = ((state >> (M - 2)) % 2) * STATES + P;
      localparam int IDX1 = (state >> (M - 2)) * (STATES / 2) + (P >> 1);

      always_ff @(posedge clk) begin
        bm[4*state+d] <= {1'b0, square0[IDX0]} + {1'b0, square1[IDX1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bm_valid <= 1'b0;
    else
      bm_valid <= q_valid;
  end

endmodule
