// Bin power on both lanes and selection of the lane inside the window.
module prs_power (
  input  logic        clk,
  input  logic        rst,

  // TRANSFORM OUTPUT
  input  logic        xb_valid,
  input  logic        xb_first,
  input  logic [31:0] xb_data0,
  input  logic [31:0] xb_data1,
  input  logic [13:0] xb_tag,

  // SELECTED UPDATE
  output logic        update_valid,
  output logic [7:0]  update_offset,
  output logic [2:0]  update_trp,
  output logic [23:0] update_power,
  output logic        update_overwrite
);

  logic [8:0]  pair_count;
  logic [8:0]  pair;
  logic [9:0]  lane_bin;
  logic [9:0]  offset;

  logic signed [15:0] in_phase [2];
  logic signed [15:0] quadrature [2];
  logic signed [30:0] in_phase_product [2];
  logic signed [30:0] quadrature_product [2];

  logic        square_valid;
  logic [9:0]  square_offset;
  logic [2:0]  square_trp;
  logic        square_overwrite;
  logic [29:0] square_in_phase [2];        // bits 30:2 and 0 of the square
  logic [29:0] square_quadrature [2];

  logic        power_valid;
  logic [9:0]  power_offset;               // window offset of lane 0
  logic [2:0]  power_trp;
  logic        power_overwrite;
  logic [23:0] power [2];

  // PAIR COUNT
  assign pair = xb_first ? 9'd0 : pair_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= 9'd0;
    end else if (xb_valid) begin
      pair_count <= pair + 9'd1;
    end
  end

  // LANE 0 OFFSET
  // Lane 0 holds bin bitrev10(2t), which is bitrev9(t), and lane 1 the bin 512 above.
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      lane_bin[i] = pair[8 - i];
    end
    lane_bin[9] = 1'b0;
  end

  assign offset = lane_bin - xb_tag[12:3];

  // SQUARES
  // A square is at most 2^30, so the products are kept to 31 bits. Bit 1 of a
  // square is always zero and is not stored.
  assign in_phase[0] = xb_data0[15:0];
  assign quadrature[0] = xb_data0[31:16];
  assign in_phase[1] = xb_data1[15:0];
  assign quadrature[1] = xb_data1[31:16];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      in_phase_product[lane] = 31'(in_phase[lane]) * 31'(in_phase[lane]);
      quadrature_product[lane] = 31'(quadrature[lane]) * 31'(quadrature[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= xb_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_offset <= offset;
    square_trp <= xb_tag[2:0];
    square_overwrite <= xb_tag[13];
    for (int lane = 0; lane < 2; lane++) begin
      square_in_phase[lane] <= {in_phase_product[lane][30:2], in_phase_product[lane][0]};
      square_quadrature[lane] <= {quadrature_product[lane][30:2], quadrature_product[lane][0]};
    end
  end

  // POWER
  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    power_offset <= square_offset;
    power_trp <= square_trp;
    power_overwrite <= square_overwrite;
    for (int lane = 0; lane < 2; lane++) begin
      power[lane] <= 24'((32'({square_in_phase[lane][29:1], 1'b0, square_in_phase[lane][0]})
                        + 32'({square_quadrature[lane][29:1], 1'b0, square_quadrature[lane][0]})) >> 8);
    end
  end

  // WINDOW SELECT
  // Lane 1 sits at lane 0's offset plus 512, so lane 0 is in the window at offset
  // bits 9:8 of 00 and lane 1 at 10, and neither is at 01 or 11.
  assign update_valid = power_valid & ~power_offset[8];
  assign update_offset = power_offset[7:0];
  assign update_trp = power_trp;
  assign update_overwrite = power_overwrite;
  assign update_power = power_offset[9] ? power[1] : power[0];

endmodule
