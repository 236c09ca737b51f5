// Four-word report onto the result stream.
module prs_egress (
  input  logic        clk,
  input  logic        rst,

  // REPORT
  input  logic        report_valid,
  input  logic [63:0] report_word0,
  input  logic [63:0] report_word1,
  input  logic [63:0] report_word2,
  input  logic [63:0] report_word3,
  output logic        busy,

  // RESULT STREAM
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready
);

  localparam int COPIES = 4;               // 16 data bits each, the last copy also runs the state
  localparam int STATE_COPY = COPIES - 1;

  (* keep *) logic [COPIES-1:0][3:0] pending;   // one-hot, the word to show next
  (* keep *) logic [COPIES-1:0] shown;          // copies of res_tvalid

  // Kept, so that res_tready selects between them in one mux level and synthesis does not fold
  // the select into the gates of the candidates.
  (* keep *) logic [63:0] advance_data;
  (* keep *) logic [63:0] hold_data;
  (* keep *) logic        advance_valid;
  (* keep *) logic        advance_last;
  (* keep *) logic        hold_valid;
  (* keep *) logic        hold_last;
  (* keep *) logic [COPIES-1:0][3:0] advance_pending;
  (* keep *) logic [COPIES-1:0][3:0] hold_pending;

  // NEXT WORD
  // Both candidates come from registers, so res_tready passes through a buffer tree
  // and one mux level to the output registers, within its input budget.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    localparam int COPY = bit_index * COPIES / 64;
    assign advance_data[bit_index] = (pending[COPY][0] & report_word0[bit_index])
                                   | (pending[COPY][1] & report_word1[bit_index])
                                   | (pending[COPY][2] & report_word2[bit_index])
                                   | (pending[COPY][3] & report_word3[bit_index]);
    assign hold_data[bit_index] = shown[COPY] ? res_tdata[bit_index] : advance_data[bit_index];
  end

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      advance_pending[copy] = {pending[copy][2:0], 1'b0};
      hold_pending[copy] = shown[copy] ? pending[copy] : advance_pending[copy];
    end
  end

  assign advance_valid = |pending[STATE_COPY];
  assign advance_last = pending[STATE_COPY][3];
  assign hold_valid = shown[STATE_COPY] | advance_valid;
  assign hold_last = shown[STATE_COPY] ? res_tlast : advance_last;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    res_tdata <= res_tready ? advance_data : hold_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
      shown <= '0;
      pending <= '0;
    end else begin
      res_tvalid <= res_tready ? advance_valid : hold_valid;
      res_tlast <= res_tready ? advance_last : hold_last;
      shown <= {COPIES{res_tready ? advance_valid : hold_valid}};
      for (int copy = 0; copy < COPIES; copy++) begin
        pending[copy] <= (res_tready ? advance_pending[copy] : hold_pending[copy]) | {3'd0, report_valid};
      end
    end
  end

  assign busy = shown[STATE_COPY] | advance_valid;

endmodule
