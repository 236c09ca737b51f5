// Twiddle rotation of both lanes after a radix-4 stage, with the halving.
module prs_fft_twiddle #(
  parameter int STAGE = 0                    // radix-4 stage, 0 to 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,                 // pair 0 is at the column input in two cycles
  input  logic [35:0] lane0_in,              // column register, {Q, I} of 18 bits
  input  logic [35:0] lane1_in,
  output logic [31:0] lane0_out,             // {Q, I} of 16 bits
  output logic [31:0] lane1_out
);

  localparam int HIGH_BIT = 8 - 2 * STAGE;
  localparam int SHIFT = 2 * STAGE;
  localparam int SLICES = (STAGE == 0) ? 15 : (STAGE == 1) ? 8 : (STAGE == 2) ? 2 : 1;
  localparam int SLICE_BITS = (15 + SLICES - 1) / SLICES;
  localparam int HALF_BITS = 26;             // q times a byte of the twiddle
  localparam int PRODUCT_BITS = 34;          // |q T| < 2^33

  logic [1:0][31:0] rotated;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // PAIR COUNTER
    // Each lane keeps its own copy of the column's counter, to split the loads.
    logic [8:0] count;                       // pair index at the column input next cycle

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 9'd0;
      end else if (start) begin
        count <= 9'd0;
      end else begin
        count <= count + 9'd1;
      end
    end

    // EXPONENT
    // Lane 0 takes e = n on the pairs of differences and e = 0 otherwise, lane 1
    // takes 3n or 2n. Lane 1's quarter turns are applied by the column before.
    logic                differences;
    logic [HIGH_BIT-1:0] n;
    logic [HIGH_BIT-1:0] exponent;
    logic [7:0]          angle;
    logic                trivial;

    assign differences = count[HIGH_BIT];
    assign n = count[HIGH_BIT-1:0];

    if (lane == 0) begin : g_lane0_exponent
      assign exponent = differences ? n : '0;
      assign trivial = ~differences | (n == '0);
    end else begin : g_lane1_exponent
      assign exponent = differences ? n + {n[HIGH_BIT-2:0], 1'b0} : {n[HIGH_BIT-2:0], 1'b0};
      assign trivial = (n == '0);
    end

    if (STAGE == 0) begin : g_angle_full
      assign angle = exponent;
    end else begin : g_angle_shifted
      assign angle = {exponent, SHIFT'(0)};
    end

    // ROM ADDRESS
    // Angles past the octant read the mirror entry with cosine and sine swapped.
    logic       fold;
    logic [7:0] address;

    assign fold = angle[7] & (angle[6:0] != 7'd0);
    assign address = fold ? 8'd0 - angle : angle;

    if (STAGE > 0) begin : g_unused_address
      logic unused_zeros;
      assign unused_zeros = ^address[SHIFT-1:0];
    end

    logic [3:0] fold_copy;
    logic [3:0] trivial_copy;

    prs_fft_copies #(.COPIES(4)) u_fold_copies (
      .clk(clk),
      .rst(rst),
      .d(fold),
      .q(fold_copy)
    );

    prs_fft_copies #(.COPIES(4)) u_trivial_copies (
      .clk(clk),
      .rst(rst),
      .d(trivial),
      .q(trivial_copy)
    );

    // ROM
    // Each slice of the table has its own copy of the address register, which
    // holds only the bits that this stage can set.
    logic [14:0] cosine_raw;
    logic [14:0] sine_raw;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int HIGH = (LOW + SLICE_BITS > 15) ? 14 : LOW + SLICE_BITS - 1;

      (* keep *) logic [7:SHIFT] address_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          address_q <= '0;
        end else begin
          address_q <= address[7:SHIFT];
        end
      end

      logic [7:0] address_full;

      if (STAGE == 0) begin : g_full
        assign address_full = address_q;
      end else begin : g_zeros
        assign address_full = {address_q, SHIFT'(0)};
      end

      prs_fft_twiddle_rom #(
        .LOW(LOW),
        .HIGH(HIGH)
      ) u_rom (
        .address(address_full),
        .cosine(cosine_raw[HIGH:LOW]),
        .sine(sine_raw[HIGH:LOW])
      );
    end

    // TWIDDLE REGISTERS
    // Copy 0 feeds the products of qI and copy 1 those of qQ, to halve the load on each bit.
    logic [1:0][15:0] cosine;
    logic [1:0][14:0] sine;

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      for (genvar b = 0; b < 15; b++) begin : g_bit
        always_ff @(posedge clk) begin
          cosine[copy][b] <= ~trivial_copy[b / 4] & (fold_copy[b / 4] ? sine_raw[b] : cosine_raw[b]);
          sine[copy][b] <= ~trivial_copy[b / 4] & (fold_copy[b / 4] ? cosine_raw[b] : sine_raw[b]);
        end
      end

      always_ff @(posedge clk) begin
        cosine[copy][15] <= trivial_copy[3];
      end
    end

    // PRODUCTS
    logic signed [HALF_BITS-1:0] q_i;
    logic signed [HALF_BITS-1:0] q_q;
    logic signed [1:0][HALF_BITS-1:0] cosine_low;
    logic signed [1:0][HALF_BITS-1:0] cosine_high;
    logic signed [1:0][HALF_BITS-1:0] sine_low;
    logic signed [1:0][HALF_BITS-1:0] sine_high;

    if (lane == 0) begin : g_lane0_in
      assign q_i = HALF_BITS'($signed(lane0_in[17:0]));
      assign q_q = HALF_BITS'($signed(lane0_in[35:18]));
    end else begin : g_lane1_in
      assign q_i = HALF_BITS'($signed(lane1_in[17:0]));
      assign q_q = HALF_BITS'($signed(lane1_in[35:18]));
    end

    for (genvar copy = 0; copy < 2; copy++) begin : g_byte
      assign cosine_low[copy] = HALF_BITS'(cosine[copy][7:0]);
      assign cosine_high[copy] = HALF_BITS'(cosine[copy][15:8]);
      assign sine_low[copy] = HALF_BITS'(sine[copy][7:0]);
      assign sine_high[copy] = HALF_BITS'(sine[copy][14:8]);
    end

    logic signed [HALF_BITS-1:0] i_cosine_low;
    logic signed [HALF_BITS-1:0] i_cosine_high;
    logic signed [HALF_BITS-1:0] i_sine_low;
    logic signed [HALF_BITS-1:0] i_sine_high;
    logic signed [HALF_BITS-1:0] q_cosine_low;
    logic signed [HALF_BITS-1:0] q_cosine_high;
    logic signed [HALF_BITS-1:0] q_sine_low;
    logic signed [HALF_BITS-1:0] q_sine_high;

    always_ff @(posedge clk) begin
      i_cosine_low <= q_i * cosine_low[0];
      i_cosine_high <= q_i * cosine_high[0];
      i_sine_low <= q_i * sine_low[0];
      i_sine_high <= q_i * sine_high[0];
      q_cosine_low <= q_q * cosine_low[1];
      q_cosine_high <= q_q * cosine_high[1];
      q_sine_low <= q_q * sine_low[1];
      q_sine_high <= q_q * sine_high[1];
    end

    // SUMS AND ROUNDING DECISION
    // Round half to even at bit 16 of the product sum.
    logic signed [PRODUCT_BITS-1:0] total_i;
    logic signed [PRODUCT_BITS-1:0] total_q;

    assign total_i = ((PRODUCT_BITS'(i_cosine_high) - PRODUCT_BITS'(q_sine_high)) <<< 8)
                   + PRODUCT_BITS'(i_cosine_low) - PRODUCT_BITS'(q_sine_low);
    assign total_q = ((PRODUCT_BITS'(i_sine_high) + PRODUCT_BITS'(q_cosine_high)) <<< 8)
                   + PRODUCT_BITS'(i_sine_low) + PRODUCT_BITS'(q_cosine_low);

    logic [17:0] whole_i;
    logic [17:0] whole_q;
    logic        round_i;
    logic        round_q;

    always_ff @(posedge clk) begin
      whole_i <= total_i[33:16];
      whole_q <= total_q[33:16];
      round_i <= total_i[15] & (total_i[16] | (total_i[14:0] != 15'd0));
      round_q <= total_q[15] & (total_q[16] | (total_q[14:0] != 15'd0));
    end

    // ROUND AND SATURATE
    logic signed [18:0] rounded_i;
    logic signed [18:0] rounded_q;
    logic [15:0]        result_i;
    logic [15:0]        result_q;

    assign rounded_i = 19'($signed(whole_i)) + 19'(round_i);
    assign rounded_q = 19'($signed(whole_q)) + 19'(round_q);

    always_ff @(posedge clk) begin
      result_i <= saturate(rounded_i);
      result_q <= saturate(rounded_q);
    end

    assign rotated[lane] = {result_q, result_i};
  end

  assign lane0_out = rotated[0];
  assign lane1_out = rotated[1];

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
