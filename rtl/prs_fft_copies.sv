// Control register copies, each driving its own share of the loads.
module prs_fft_copies #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    (* keep *) logic copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        copy <= 1'b0;
      end else begin
        copy <= d;
      end
    end

    assign q[i] = copy;
  end

endmodule
