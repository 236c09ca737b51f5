// Two-lane commutator with a delay line of LENGTH on each side of its switch.
module prs_fft_commutator #(
  parameter int LENGTH = 256,
  parameter int BITS = 16,                   // I or Q
  parameter int SELECT_COPIES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [2*BITS-1:0]        lane0_in,
  input  logic [2*BITS-1:0]        lane1_in,
  input  logic [SELECT_COPIES-1:0] select,   // bit log2(LENGTH) of the pair index
  output logic [2*BITS-1:0]        lane0_out,
  output logic [2*BITS-1:0]        lane1_out
);

  localparam int SLICE = (4 * BITS + SELECT_COPIES - 1) / SELECT_COPIES;

  logic [2*BITS-1:0] lane1_delayed;
  logic [2*BITS-1:0] lane0_switched;

  // LANE 1 BEFORE THE SWITCH
  prs_fft_delay_line #(
    .LENGTH(LENGTH),
    .WIDTH(2 * BITS)
  ) u_lane1_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(lane1_in),
    .out_data(lane1_delayed)
  );

  // SWITCH
  for (genvar b = 0; b < 2 * BITS; b++) begin : g_switch
    assign lane0_switched[b] = select[b / SLICE] ? lane1_delayed[b] : lane0_in[b];
    assign lane1_out[b] = select[(2 * BITS + b) / SLICE] ? lane0_in[b] : lane1_delayed[b];
  end

  // LANE 0 AFTER THE SWITCH
  prs_fft_delay_line #(
    .LENGTH(LENGTH),
    .WIDTH(2 * BITS)
  ) u_lane0_line (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(lane0_switched),
    .out_data(lane0_out)
  );

endmodule
