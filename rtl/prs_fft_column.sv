// Radix-2 butterfly column whose operands are swapped and negated per pair.
module prs_fft_column #(
  parameter int IN_BITS = 16,
  parameter int OUT_BITS = 17
) (
  input  logic                  clk,
  input  logic [2*IN_BITS-1:0]  lane0_in,      // u, {Q, I}
  input  logic [2*IN_BITS-1:0]  lane1_in,      // v, {Q, I}

  // Per output lane. Swaps have a copy for each third of I and Q, signs for each half of the sum.
  input  logic [1:0][5:0]       swap_u,
  input  logic [1:0][5:0]       swap_v,
  input  logic [1:0][1:0]       negate_u_i,
  input  logic [1:0][1:0]       negate_u_q,
  input  logic [1:0][1:0]       negate_v_i,
  input  logic [1:0][1:0]       negate_v_q,

  output logic [2*OUT_BITS-1:0] lane0_out,
  output logic [2*OUT_BITS-1:0] lane1_out
);

  localparam int OUT_HALF = OUT_BITS / 2;

  logic [IN_BITS-1:0] u_i;
  logic [IN_BITS-1:0] u_q;
  logic [IN_BITS-1:0] v_i;
  logic [IN_BITS-1:0] v_q;

  assign u_i = lane0_in[IN_BITS-1:0];
  assign u_q = lane0_in[2*IN_BITS-1:IN_BITS];
  assign v_i = lane1_in[IN_BITS-1:0];
  assign v_q = lane1_in[2*IN_BITS-1:IN_BITS];

  logic [1:0][2*OUT_BITS-1:0] sums;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // OPERAND SELECTION
    logic [IN_BITS-1:0] x_i;
    logic [IN_BITS-1:0] x_q;
    logic [IN_BITS-1:0] y_i;
    logic [IN_BITS-1:0] y_q;

    for (genvar b = 0; b < IN_BITS; b++) begin : g_bit
      localparam int THIRD = b * 3 / IN_BITS;
      assign x_i[b] = swap_u[lane][THIRD] ? u_q[b] : u_i[b];
      assign x_q[b] = swap_u[lane][3+THIRD] ? u_i[b] : u_q[b];
      assign y_i[b] = swap_v[lane][THIRD] ? v_q[b] : v_i[b];
      assign y_q[b] = swap_v[lane][3+THIRD] ? v_i[b] : v_q[b];
    end

    // SIGNS
    // A negated operand is inverted here and its +1 enters the sum as a carry.
    logic [OUT_BITS-1:0] mask_x_i;
    logic [OUT_BITS-1:0] mask_x_q;
    logic [OUT_BITS-1:0] mask_y_i;
    logic [OUT_BITS-1:0] mask_y_q;

    for (genvar b = 0; b < OUT_BITS; b++) begin : g_mask
      localparam int HALF = (b < OUT_HALF) ? 0 : 1;
      assign mask_x_i[b] = negate_u_i[lane][HALF];
      assign mask_x_q[b] = negate_u_q[lane][HALF];
      assign mask_y_i[b] = negate_v_i[lane][HALF];
      assign mask_y_q[b] = negate_v_q[lane][HALF];
    end

    // SUMS
    logic [OUT_BITS-1:0] sum_i;
    logic [OUT_BITS-1:0] sum_q;

    assign sum_i = (OUT_BITS'($signed(x_i)) ^ mask_x_i) + (OUT_BITS'($signed(y_i)) ^ mask_y_i)
                 + OUT_BITS'(negate_u_i[lane][0]) + OUT_BITS'(negate_v_i[lane][0]);
    assign sum_q = (OUT_BITS'($signed(x_q)) ^ mask_x_q) + (OUT_BITS'($signed(y_q)) ^ mask_y_q)
                 + OUT_BITS'(negate_u_q[lane][0]) + OUT_BITS'(negate_v_q[lane][0]);

    assign sums[lane] = {sum_q, sum_i};
  end

  // COLUMN REGISTER
  always_ff @(posedge clk) begin
    lane0_out <= sums[0];
    lane1_out <= sums[1];
  end

endmodule
