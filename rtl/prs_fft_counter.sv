// Pair counter of one transform column, started once per profile.
module prs_fft_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic [8:0] count,
  output logic [8:0] count_next,
  output logic       active
);

  assign count_next = start ? 9'd0 : count + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
      active <= 1'b0;
    end else begin
      count <= count_next;
      active <= start | (active & (count != 9'd511));
    end
  end

endmodule
