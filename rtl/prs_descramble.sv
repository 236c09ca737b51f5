// Descrambler, each RE times the conjugate of its QPSK sequence symbol.
module prs_descramble
  import prs_pkg::*;
(
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic rst,
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [LANES*2*RE_BITS-1:0]             re_data,        // head beat, {Q1, I1, Q0, I0}
  input  logic [2*LANES-1:0]                     sequence_bits,  // a then b of each lane, 1 for -1
  output logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_i,
  output logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_q
);

  localparam int SUM_BITS = DESCRAMBLED_BITS + 1;

  function automatic logic [DESCRAMBLED_BITS-1:0] saturate(input logic [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1] != sum[SUM_BITS-2]) begin
      return {sum[SUM_BITS-1], {(DESCRAMBLED_BITS-1){!sum[SUM_BITS-1]}}};
    end
    return sum[DESCRAMBLED_BITS-1:0];
  endfunction

  // INPUT REGISTER
  logic [LANES*2*RE_BITS-1:0] beat;

  always_ff @(posedge clk) begin
    beat <= re_data;
  end

  // SUM AND DIFFERENCE
  // Id and Qd are each one of I+Q, I-Q or their negatives, chosen by the sequence bits
  // that arrive one cycle after the beat.
  logic [LANES-1:0][SUM_BITS-1:0] sum;
  logic [LANES-1:0][SUM_BITS-1:0] difference;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire [RE_BITS-1:0] i_value = beat[2*RE_BITS*lane +: RE_BITS];
    wire [RE_BITS-1:0] q_value = beat[2*RE_BITS*lane + RE_BITS +: RE_BITS];
    wire [SUM_BITS-1:0] in_phase = {{(SUM_BITS-RE_BITS){i_value[RE_BITS-1]}}, i_value};
    wire [SUM_BITS-1:0] quadrature = {{(SUM_BITS-RE_BITS){q_value[RE_BITS-1]}}, q_value};

    always_ff @(posedge clk) begin
      sum[lane] <= in_phase + quadrature;
      difference[lane] <= in_phase - quadrature;
    end

    // PRODUCTS
    // With a = 1 - 2 c0 and b = 1 - 2 c1, Id = a I + b Q and Qd = a Q - b I.
    wire a_negative = sequence_bits[2*lane];
    wire b_negative = sequence_bits[2*lane+1];
    wire [SUM_BITS-1:0] i_choice = (a_negative == b_negative) ? sum[lane] : difference[lane];
    wire [SUM_BITS-1:0] q_choice = (a_negative == b_negative) ? difference[lane] : sum[lane];

    always_ff @(posedge clk) begin
      descrambled_i[lane] <= saturate(a_negative ? -i_choice : i_choice);
      descrambled_q[lane] <= saturate(b_negative ? q_choice : -q_choice);
    end
  end

endmodule
