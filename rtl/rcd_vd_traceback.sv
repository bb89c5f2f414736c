// Merge and decode pointers: trace two beats of survivor decisions per read.
module rcd_vd_traceback #(
  parameter int STATES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             trace_rd,
  input  logic [9:0]       trace_beat,
  input  logic [3:0][63:0] bank_rdata,
  output logic             word_write,   // a reversal word is complete in this cycle
  output logic             word_buffer,
  output logic [5:0]       word_addr,
  output logic [7:0]       word_data
);

  localparam int M  = (STATES == 16) ? 4 : 3;
  localparam int DW = 2 * STATES;

  // One read of two beats: the odd beat is the newer and is traced first.
  function automatic logic [M+3:0] trace_word(input logic [M-1:0] state, input logic [2*DW-1:0] word);
    logic [M-1:0] older;
    logic [M-1:0] oldest;
    older      = {state[M-3:0], word[DW + 2*state +: 2]};
    oldest     = {older[M-3:0], word[2*older +: 2]};
    trace_word = {oldest, state[M-2], state[M-1], older[M-2], older[M-1]};
  endfunction

  // BANK OUTPUT REGISTERS
  logic [1:0]      read_q;
  logic [1:0][9:0] beat_q;
  logic [1:0]      read_period;
  logic [63:0]     merge_rdata;
  logic [63:0]     decode_rdata;
  logic [2*DW-1:0] merge_word_q;
  logic [2*DW-1:0] decode_word_q;
  logic            first_q;

  // Read tags follow the macro's output cycle and the output register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= '0;
    else
      read_q <= {read_q[0], trace_rd};
  end

  always_ff @(posedge clk) begin
    beat_q <= {beat_q[0], trace_beat};
  end

  // The banks are selected ahead of the output register, with the period of the read
  // that the macros answer in this cycle, so the trace step starts at a register.
  assign read_period  = beat_q[0][9:8];
  assign merge_rdata  = bank_rdata[read_period - 2'd1];
  assign decode_rdata = bank_rdata[read_period + 2'd1];

  always_ff @(posedge clk) begin
    merge_word_q  <= {merge_rdata[32 +: DW], merge_rdata[DW-1:0]};
    decode_word_q <= {decode_rdata[32 +: DW], decode_rdata[DW-1:0]};
    first_q       <= (beat_q[0][7:0] == 8'd0);
  end

  // TRACE STEP
  logic [1:0]   period;
  logic [7:0]   offset;
  logic [M-1:0] merge_state;
  logic [M-1:0] decode_state;
  logic [M+3:0] merge_step;
  logic [M+3:0] decode_step;
  logic [3:0]   newer_bits;

  assign period = beat_q[1][9:8];
  assign offset = beat_q[1][7:0];

  // The merge starts each period from state 0. The decode starts from the merge's end
  // state of the previous period, which the merge register still holds in this cycle.
  assign merge_step  = trace_word(first_q ? '0 : merge_state, merge_word_q);
  assign decode_step = trace_word(first_q ? merge_state : decode_state, decode_word_q);

  always_ff @(posedge clk) begin
    if (read_q[1]) begin
      merge_state  <= merge_step[M+3:4];
      decode_state <= decode_step[M+3:4];
    end
  end

  always_ff @(posedge clk) begin
    if (read_q[1] && !offset[1])
      newer_bits <= decode_step[3:0];
  end

  // REVERSAL WORD
  // Word a holds beats 4a to 4a+3 of the bank, beat 4a+q in bits 2q+1:2q.
  assign word_write  = read_q[1] & offset[1];
  assign word_buffer = period[0];
  assign word_addr   = ~offset[7:2];
  assign word_data   = {newer_bits, decode_step[3:0]};

endmodule
