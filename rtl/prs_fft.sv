// Two-lane radix-2^2 feedforward transform of 1,024 points from 512 input samples.
module prs_fft (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SAMPLES FROM THE FRONT END
  input  logic        xf_valid,
  input  logic        xf_first,
  input  logic [31:0] xf_data,               // {Q, I} of x[n]
  input  logic [13:0] xf_tag,

  // BIN PAIRS TO THE BACK END
  output logic        xb_valid,
  output logic        xb_first,
  output logic [31:0] xb_data0,              // bin bitrev(2t)
  output logic [31:0] xb_data1,              // bin bitrev(2t) + 512
  output logic [13:0] xb_tag
);

  // Pair t of a profile leaves 534 + t cycles after its first sample: 511
  // cycles in the delay lines and 23 register stages.

  // Counter c counts the pairs at the input of column c one cycle ahead, and
  // counter 1 the samples in the column 1 register. Each counter is started
  // by the one before it, START_AT cycles into that counter's profile.
  localparam int START_AT [2:10] = '{253, 130, 63, 34, 15, 10, 3, 4, 0};

  // CLOCK GATE
  // The clock runs while a sample is offered and until the last pair has
  // left, and always in reset so that the control registers clear.
  logic gated_clk;
  logic busy;

  prs_clock_gate u_clock_gate (
    .clk(clk),
    .enable(rst | xf_valid | busy),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // STAGE COUNTERS
  logic [8:0] count [1:10];
  logic [8:0] count_next [1:10];
  logic       active [1:10];
  logic       start [1:10];

  assign start[1] = xf_valid & xf_first;

  for (genvar c = 1; c <= 10; c++) begin : g_counter
    prs_fft_counter u_counter (
      .clk(gated_clk),
      .rst(rst),
      .start(start[c]),
      .count(count[c]),
      .count_next(count_next[c]),
      .active(active[c])
    );
  end

  for (genvar c = 2; c <= 10; c++) begin : g_start
    logic start_q;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        start_q <= 1'b0;
      end else begin
        start_q <= active[c-1] & (count[c-1] == 9'(START_AT[c]));
      end
    end

    assign start[c] = start_q;
  end

  // COMMUTATOR SELECTS
  // Commutator c switches on bit 9 - c of the index of the pair leaving the
  // register before it: the column register of odd columns and column 1, or
  // the last twiddle register of even columns.
  logic [7:0] select [1:9];

  prs_fft_copies #(.COPIES(8)) u_select1 (
    .clk(gated_clk),
    .rst(rst),
    .d(count_next[1][8]),
    .q(select[1])
  );

  for (genvar c = 2; c <= 9; c++) begin : g_select
    localparam int DEPTH = (c % 2 == 0) ? 4 : 1;

    logic [DEPTH-1:0] pipe;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        pipe <= '0;
      end else begin
        pipe <= DEPTH'({pipe, count[c][9-c]});
      end
    end

    prs_fft_copies #(.COPIES(8)) u_select (
      .clk(gated_clk),
      .rst(rst),
      .d(pipe[DEPTH-1]),
      .q(select[c])
    );
  end

  // RADIX-4 STAGE 0
  // With x[n + 512] = 0, both outputs of column 1 are x[n].
  logic [31:0] column1;

  always_ff @(posedge gated_clk) begin
    column1 <= xf_data;
  end

  logic [31:0] column2_lane0_in;
  logic [31:0] column2_lane1_in;

  prs_fft_commutator #(
    .LENGTH(256),
    .BITS(16),
    .SELECT_COPIES(8)
  ) u_commutator1 (
    .clk(gated_clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane0_in(column1),
    .lane1_in(column1),
    .select(select[1]),
    .lane0_out(column2_lane0_in),
    .lane1_out(column2_lane1_in)
  );

  logic [4:0][1:0][5:0] swap_u;
  logic [4:0][1:0][5:0] swap_v;
  logic [4:0][1:0][1:0] negate_u_i;
  logic [4:0][1:0][1:0] negate_u_q;
  logic [4:0][1:0][1:0] negate_v_i;
  logic [4:0][1:0][1:0] negate_v_q;

  for (genvar r = 0; r < 5; r++) begin : g_control
    prs_fft_column_control #(.STAGE(r)) u_column_control (
      .clk(gated_clk),
      .rst(rst),
      .count(count[2*r+2]),
      .swap_u(swap_u[r]),
      .swap_v(swap_v[r]),
      .negate_u_i(negate_u_i[r]),
      .negate_u_q(negate_u_q[r]),
      .negate_v_i(negate_v_i[r]),
      .negate_v_q(negate_v_q[r])
    );
  end

  logic [35:0] column2_lane0;
  logic [35:0] column2_lane1;

  prs_fft_column #(
    .IN_BITS(16),
    .OUT_BITS(18)
  ) u_column2 (
    .clk(gated_clk),
    .lane0_in(column2_lane0_in),
    .lane1_in(column2_lane1_in),
    .swap_u(swap_u[0]),
    .swap_v(swap_v[0]),
    .negate_u_i(negate_u_i[0]),
    .negate_u_q(negate_u_q[0]),
    .negate_v_i(negate_v_i[0]),
    .negate_v_q(negate_v_q[0]),
    .lane0_out(column2_lane0),
    .lane1_out(column2_lane1)
  );

  // STAGES 1 TO 4
  logic [31:0] stage_lane0 [4];
  logic [31:0] stage_lane1 [4];
  logic [31:0] halved_lane0;
  logic [31:0] halved_lane1;

  prs_fft_twiddle #(.STAGE(0)) u_twiddle0 (
    .clk(gated_clk),
    .rst(rst),
    .start(start[2]),
    .lane0_in(column2_lane0),
    .lane1_in(column2_lane1),
    .lane0_out(stage_lane0[0]),
    .lane1_out(stage_lane1[0])
  );

  for (genvar r = 1; r < 5; r++) begin : g_stage
    localparam int ODD = 2 * r + 1;
    localparam int EVEN = 2 * r + 2;

    // FIRST COLUMN
    logic [31:0] odd_lane0_in;
    logic [31:0] odd_lane1_in;
    logic [33:0] odd_lane0;
    logic [33:0] odd_lane1;

    prs_fft_commutator #(
      .LENGTH(1 << (10 - ODD)),
      .BITS(16),
      .SELECT_COPIES(8)
    ) u_commutator_in (
      .clk(gated_clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane0_in(stage_lane0[r-1]),
      .lane1_in(stage_lane1[r-1]),
      .select(select[ODD-1]),
      .lane0_out(odd_lane0_in),
      .lane1_out(odd_lane1_in)
    );

    prs_fft_column #(
      .IN_BITS(16),
      .OUT_BITS(17)
    ) u_column_odd (
      .clk(gated_clk),
      .lane0_in(odd_lane0_in),
      .lane1_in(odd_lane1_in),
      .swap_u('0),
      .swap_v('0),
      .negate_u_i('0),
      .negate_u_q('0),
      .negate_v_i({2'b11, 2'b00}),
      .negate_v_q({2'b11, 2'b00}),
      .lane0_out(odd_lane0),
      .lane1_out(odd_lane1)
    );

    // SECOND COLUMN
    logic [33:0] even_lane0_in;
    logic [33:0] even_lane1_in;
    logic [35:0] even_lane0;
    logic [35:0] even_lane1;

    prs_fft_commutator #(
      .LENGTH(1 << (10 - EVEN)),
      .BITS(17),
      .SELECT_COPIES(8)
    ) u_commutator_mid (
      .clk(gated_clk),
      .rst(rst),
      .scan_en(scan_en),
      .lane0_in(odd_lane0),
      .lane1_in(odd_lane1),
      .select(select[ODD]),
      .lane0_out(even_lane0_in),
      .lane1_out(even_lane1_in)
    );

    prs_fft_column #(
      .IN_BITS(17),
      .OUT_BITS(18)
    ) u_column_even (
      .clk(gated_clk),
      .lane0_in(even_lane0_in),
      .lane1_in(even_lane1_in),
      .swap_u(swap_u[r]),
      .swap_v(swap_v[r]),
      .negate_u_i(negate_u_i[r]),
      .negate_u_q(negate_u_q[r]),
      .negate_v_i(negate_v_i[r]),
      .negate_v_q(negate_v_q[r]),
      .lane0_out(even_lane0),
      .lane1_out(even_lane1)
    );

    // TWIDDLE, OR THE HALVING ALONE AFTER THE LAST COLUMN
    if (r < 4) begin : g_twiddle
      prs_fft_twiddle #(.STAGE(r)) u_twiddle (
        .clk(gated_clk),
        .rst(rst),
        .start(start[EVEN]),
        .lane0_in(even_lane0),
        .lane1_in(even_lane1),
        .lane0_out(stage_lane0[r]),
        .lane1_out(stage_lane1[r])
      );
    end else begin : g_halving
      always_ff @(posedge gated_clk) begin
        halved_lane0 <= {halve(even_lane0[35:18]), halve(even_lane0[17:0])};
        halved_lane1 <= {halve(even_lane1[35:18]), halve(even_lane1[17:0])};
      end
    end
  end

  assign xb_data0 = halved_lane0;
  assign xb_data1 = halved_lane1;

  // OUTPUT FLAGS
  // The last column register holds a pair two cycles after counter 10 shows
  // it, and the halving register three.
  logic [1:0] valid_pipe;
  logic [1:0] first_pipe;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_pipe <= 2'b00;
      first_pipe <= 2'b00;
      xb_valid <= 1'b0;
      xb_first <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], active[10]};
      first_pipe <= {first_pipe[0], active[10] & (count[10] == 9'd0)};
      xb_valid <= valid_pipe[1];
      xb_first <= first_pipe[1];
    end
  end

  // TAG FIFO
  // Two profiles can be in flight behind the one leaving, whose tag is held
  // in xb_tag, so two entries suffice. The read pointer and the load of xb_tag
  // have a copy for each half of the tag.
  logic [13:0] tag_entry [2];
  logic        write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  tag_load;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ start[1];
    end
  end

  prs_fft_copies #(.COPIES(2)) u_read_pointer (
    .clk(gated_clk),
    .rst(rst),
    .d(read_pointer[0] ^ first_pipe[1]),
    .q(read_pointer)
  );

  prs_fft_copies #(.COPIES(2)) u_tag_load (
    .clk(gated_clk),
    .rst(rst),
    .d(first_pipe[0]),
    .q(tag_load)
  );

  always_ff @(posedge gated_clk) begin
    if (start[1]) begin
      tag_entry[write_pointer] <= xf_tag;
    end
  end

  for (genvar b = 0; b < 14; b++) begin : g_tag
    always_ff @(posedge gated_clk) begin
      if (tag_load[b / 7]) begin
        xb_tag[b] <= tag_entry[read_pointer[b / 7]][b];
      end
    end
  end

  // BUSY
  logic busy_next;

  always_comb begin
    busy_next = |valid_pipe | xb_valid;
    for (int c = 1; c <= 10; c++) begin
      busy_next = busy_next | active[c] | start[c];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // sat16(rhe(q / 2)) of an 18-bit value
  function automatic logic [15:0] halve(input logic [17:0] value);
    logic signed [17:0] rounded;
    rounded = $signed(value) >>> 1;
    rounded = rounded + 18'(value[0] & value[1]);
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
