// Operand swaps and signs of the second column of a radix-4 stage.
module prs_fft_column_control #(
  parameter int STAGE = 0                    // radix-4 stage, 0 to 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [8:0]       count,            // pair index at the column input next cycle
  output logic [1:0][5:0]  swap_u,
  output logic [1:0][5:0]  swap_v,
  output logic [1:0][1:0]  negate_u_i,
  output logic [1:0][1:0]  negate_u_q,
  output logic [1:0][1:0]  negate_v_i,
  output logic [1:0][1:0]  negate_v_q
);

  // On the pairs of differences (p1, p3) the second operand takes j, and lane 1
  // takes the quarter turns of its twiddle, so that the twiddle ROM holds one
  // octant. Folding these into the sums keeps +32768 out of the buffers.
  localparam int HIGH_BIT = 8 - 2 * STAGE;

  logic       differences;
  logic [1:0] quadrant;

  assign differences = count[HIGH_BIT];

  if (STAGE < 4) begin : g_quadrant
    logic [HIGH_BIT-1:0] n;
    logic [HIGH_BIT+1:0] exponent;

    assign n = count[HIGH_BIT-1:0];
    assign exponent = differences ? (HIGH_BIT+2)'(n) + (HIGH_BIT+2)'({n, 1'b0}) : (HIGH_BIT+2)'({n, 1'b0});
    assign quadrant = exponent[HIGH_BIT+1:HIGH_BIT];

    logic unused;
    assign unused = ^exponent[HIGH_BIT-1:0];
  end else begin : g_no_quadrant
    assign quadrant = 2'd0;
  end

  logic quarter;
  logic half;

  assign quarter = (quadrant == 2'd1);
  assign half = (quadrant == 2'd2);

  // LANE 0: u + v, or u + jv
  assign swap_u[0] = '0;
  assign negate_u_i[0] = '0;
  assign negate_u_q[0] = '0;
  assign negate_v_q[0] = '0;

  prs_fft_copies #(.COPIES(6)) u_lane0_swap_v (
    .clk(clk),
    .rst(rst),
    .d(differences),
    .q(swap_v[0])
  );

  prs_fft_copies #(.COPIES(2)) u_lane0_negate_v_i (
    .clk(clk),
    .rst(rst),
    .d(differences),
    .q(negate_v_i[0])
  );

  // LANE 1: j^quadrant (u - v), or j^quadrant (u - jv)
  prs_fft_copies #(.COPIES(6)) u_lane1_swap_v (
    .clk(clk),
    .rst(rst),
    .d(differences ^ quarter),
    .q(swap_v[1])
  );

  prs_fft_copies #(.COPIES(2)) u_lane1_negate_v_i (
    .clk(clk),
    .rst(rst),
    .d((~differences & ~quarter & ~half) | half),
    .q(negate_v_i[1])
  );

  if (STAGE < 4) begin : g_rotate
    prs_fft_copies #(.COPIES(6)) u_lane1_swap_u (
      .clk(clk),
      .rst(rst),
      .d(quarter),
      .q(swap_u[1])
    );

    prs_fft_copies #(.COPIES(2)) u_lane1_negate_u_i (
      .clk(clk),
      .rst(rst),
      .d(quarter | half),
      .q(negate_u_i[1])
    );

    prs_fft_copies #(.COPIES(2)) u_lane1_negate_u_q (
      .clk(clk),
      .rst(rst),
      .d(half),
      .q(negate_u_q[1])
    );

    prs_fft_copies #(.COPIES(2)) u_lane1_negate_v_q (
      .clk(clk),
      .rst(rst),
      .d(~(differences & (quarter | half))),
      .q(negate_v_q[1])
    );
  end else begin : g_last
    assign swap_u[1] = '0;
    assign negate_u_i[1] = '0;
    assign negate_u_q[1] = '0;
    assign negate_v_q[1] = '1;
  end

endmodule
