// Combine buffer of two halves of four banks, its drain and the transform input shift.
module prs_combine_buffer
  import prs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // COMBINER READS
  input  logic [LANES-1:0]      read_valid,
  input  logic                  read_half,
  input  logic [LANES-1:0][1:0] read_bank,
  input  logic [LANES-1:0][6:0] read_word,
  output logic [1:0][3:0][2*COMBINED_BITS-1:0] bank_data,

  // COMBINER WRITES
  input  logic [LANES-1:0]                      write_valid,
  input  logic                                  write_half,
  input  logic [LANES-1:0][1:0]                 write_bank,
  input  logic [LANES-1:0][6:0]                 write_word,
  input  logic [LANES-1:0][2*COMBINED_BITS-1:0] write_sum,

  // DRAIN CONTROL
  input  logic        drain_start,
  input  logic        drain_half,
  input  logic [9:0]  drain_subcarriers,
  input  logic [3:0]  drain_shift,
  input  logic [13:0] drain_tag,
  output logic        drain_active,
  output logic [8:0]  drain_position,
  output logic        drain_reading,      // read-address registers hold a drain address
  output logic        initialized,

  // TRANSFORM INPUT
  output logic        xf_valid,
  output logic        xf_first,
  output logic [31:0] xf_data,
  output logic [13:0] xf_tag
);

  localparam int WORD_BITS = 2 * COMBINED_BITS;
  localparam int MACRO_BITS = 64;
  localparam int SHIFT_BITS = COMBINED_BITS + 1;    // sum and its rounding bit
  localparam int SHIFT_SHARE = 9;                   // shifter bits per shift copy

  // INPUT SHIFT
  // x = sat16(floor(C / 2^s) + bit s-1 of C), which is round half up. The rounding bit comes
  // out of the same shifter, and the range is judged from C beside the shifter. Each of the
  // first three shift copies switches a third of the shifter, the fourth the range check.
  function automatic logic [SAMPLE_BITS-1:0] scale(input logic [COMBINED_BITS-1:0] sum,
                                                   input logic [3:0][3:0] amount);
    logic [SHIFT_BITS-1:0]  value;
    logic [SHIFT_BITS-1:0]  next;
    logic [SAMPLE_BITS-1:0] quotient;
    logic                   round;
    logic                   fits;
    value = {sum, 1'b0};
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < SHIFT_BITS; i++) begin
        logic moved;
        moved = sum[COMBINED_BITS-1];
        if (i + (1 << level) < SHIFT_BITS) begin
          moved = value[i + (1 << level)];
        end
        next[i] = amount[i / SHIFT_SHARE][level] ? moved : value[i];
      end
      value = next;
    end
    quotient = value[SAMPLE_BITS:1];
    round = value[0];

    fits = 1'b1;
    for (int k = SAMPLE_BITS - 1; k < COMBINED_BITS - 1; k++) begin
      if (amount[3] <= 4'(k - SAMPLE_BITS + 1) && sum[k] != sum[COMBINED_BITS-1]) begin
        fits = 1'b0;
      end
    end

    if (!fits) begin
      return {sum[COMBINED_BITS-1], {(SAMPLE_BITS-1){!sum[COMBINED_BITS-1]}}};
    end
    if (!quotient[SAMPLE_BITS-1] && (&quotient[SAMPLE_BITS-2:0]) && round) begin
      return {1'b0, {(SAMPLE_BITS-1){1'b1}}};
    end
    return quotient + {{(SAMPLE_BITS-1){1'b0}}, round};
  endfunction

  // INITIALIZATION
  // Every word of both halves is written with zero after each reset.
  logic       initializing;
  (* keep *) logic [1:0] clearing_all;      // initializing, for the enables and the addresses
  logic [6:0] init_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      initializing <= 1'b1;
      clearing_all <= '1;
      init_word <= '0;
    end else if (initializing) begin
      init_word <= init_word + 7'd1;
      if (init_word == 7'd127) begin
        initializing <= 1'b0;
        clearing_all <= '0;
      end
    end
  end

  assign initialized = !initializing;

  // DRAIN COUNTER
  logic        draining;
  logic [8:0]  position;
  logic [6:0]  drain_word;                  // {position[8:3], position[0]}, for the macros
  logic        half;
  logic [9:0]  subcarriers;
  logic [3:0]  shift;
  logic [13:0] tag;

  wire [8:0] position_next = position + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      position <= '0;
      drain_word <= '0;
      half <= 1'b0;
      subcarriers <= '0;
      shift <= '0;
      tag <= '0;
    end else if (drain_start) begin
      draining <= 1'b1;
      position <= '0;
      drain_word <= '0;
      half <= drain_half;
      subcarriers <= drain_subcarriers;
      shift <= drain_shift;
      tag <= drain_tag;
    end else if (draining) begin
      position <= position_next;
      drain_word <= {position_next[8:3], position_next[0]};
      if (position == 9'd511) begin
        draining <= 1'b0;
      end
    end
  end

  assign drain_active = draining;
  assign drain_position = position;

  wire in_range = {1'b0, position} < subcarriers;

  // ADDRESS STAGE
  // Subcarriers at or above the slot's bandwidth are never written, so they read as zero
  // without a macro read.
  logic        valid_address;
  logic        first_address;
  logic        in_range_address;
  logic        half_address;
  logic [1:0]  bank_address;
  logic [6:0]  word_address;
  logic [3:0]  shift_address;
  logic [13:0] tag_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_address <= 1'b0;
      first_address <= 1'b0;
      in_range_address <= 1'b0;
      half_address <= 1'b0;
      bank_address <= '0;
    end else begin
      valid_address <= draining;
      first_address <= draining && position == 9'd0;
      in_range_address <= draining && in_range;
      half_address <= half;
      bank_address <= position[2:1];
    end
  end

  always_ff @(posedge clk) begin
    word_address <= drain_word;
    shift_address <= shift;
    tag_address <= tag;
  end

  assign drain_reading = valid_address;

  // READ STAGE
  localparam int SELECT_SHARE = 12;         // word bits per select copy, about 24 gate loads
  localparam int SELECT_COPIES = WORD_BITS / SELECT_SHARE;

  logic        valid_read;
  logic        first_read;
  logic        in_range_read;
  logic        half_read;
  logic [1:0]  bank_read;
  logic [6:0]  word_read;
  logic [3:0]  shift_read;
  logic [13:0] tag_read;
  (* keep *) logic [7:0] select_read [SELECT_COPIES];    // one-hot {half, bank}, 0 out of range

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_read <= 1'b0;
      first_read <= 1'b0;
      in_range_read <= 1'b0;
      half_read <= 1'b0;
      bank_read <= '0;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        select_read[copy] <= '0;
      end
    end else begin
      valid_read <= valid_address;
      first_read <= first_address;
      in_range_read <= in_range_address;
      half_read <= half_address;
      bank_read <= bank_address;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        select_read[copy] <= in_range_address ? 8'(1) << {half_address, bank_address} : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_read <= word_address;
    shift_read <= shift_address;
    tag_read <= tag_address;
  end

  // OUTPUT STAGE
  logic                 valid_output;
  logic                 first_output;
  logic                 in_range_output;
  logic                 half_output;
  logic [1:0]           bank_output;
  logic [6:0]           word_output;
  logic [13:0]          tag_output;
  logic [WORD_BITS-1:0] sum_output;
  (* keep *) logic [1:0][3:0][3:0] shift_output;   // four copies for I, four for Q

  logic [WORD_BITS-1:0] drained;

  always_comb begin
    drained = '0;
    for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
      for (int macro = 0; macro < 8; macro++) begin
        drained[bit_index] = drained[bit_index] | (select_read[bit_index / SELECT_SHARE][macro]
                                                   & bank_data[macro / 4][macro % 4][bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_output <= 1'b0;
      first_output <= 1'b0;
      in_range_output <= 1'b0;
      half_output <= 1'b0;
      bank_output <= '0;
    end else begin
      valid_output <= valid_read;
      first_output <= first_read;
      in_range_output <= in_range_read;
      half_output <= half_read;
      bank_output <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    word_output <= word_read;
    tag_output <= tag_read;
    sum_output <= drained;
    shift_output <= {8{shift_read}};
  end

  // SHIFT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      xf_valid <= 1'b0;
      xf_first <= 1'b0;
    end else begin
      xf_valid <= valid_output;
      xf_first <= first_output;
    end
  end

  always_ff @(posedge clk) begin
    xf_tag <= tag_output;
    xf_data[SAMPLE_BITS-1:0] <= scale(sum_output[COMBINED_BITS-1:0], shift_output[0]);
    xf_data[2*SAMPLE_BITS-1:SAMPLE_BITS] <= scale(sum_output[WORD_BITS-1:COMBINED_BITS],
                                                  shift_output[1]);
  end

  // MACROS
  // The filling half serves the combiner. The draining half serves the drain, and its write
  // port clears each word three cycles after the read, when the combiner's last write to
  // that half has passed.
  wire [6:0] clear_word = clearing_all[1] ? init_word : word_output;

  for (genvar macro_half = 0; macro_half < 2; macro_half++) begin : g_half
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [LANES-1:0] fill_read;
      logic [LANES-1:0] fill_write;
      logic             drain_read;
      logic             clear;

      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          fill_read[lane] = read_valid[lane] && read_half == macro_half && read_bank[lane] == bank;
          fill_write[lane] = write_valid[lane] && write_half == macro_half
                             && write_bank[lane] == bank;
        end
      end

      assign drain_read = draining && in_range && half == macro_half && position[2:1] == bank;
      assign clear = in_range_output && half_output == macro_half && bank_output == bank;

      // REGISTERS BESIDE THE MACRO
      logic                 read_enable;
      logic [6:0]           read_address;
      logic                 write_enable;
      logic [6:0]           write_address;
      logic [WORD_BITS-1:0] write_data;

      always_ff @(posedge clk) begin
        if (rst) begin
          read_enable <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          read_enable <= (|fill_read) || drain_read;
          write_enable <= (|fill_write) || clear || clearing_all[0];
        end
      end

      // The address and data registers load only for an access of their port, each port
      // behind a clock gate of its own. The macro ignores them in other cycles.
      logic read_clk;
      logic write_clk;

      prs_clock_gate u_read_clock_gate (
        .clk(clk),
        .enable((|fill_read) || drain_read),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      prs_clock_gate u_write_clock_gate (
        .clk(clk),
        .enable((|fill_write) || clear || clearing_all[0]),
        .test_enable(scan_en),
        .gated_clk(write_clk)
      );

      always_ff @(posedge read_clk) begin
        read_address <= drain_word;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (fill_read[lane]) begin
            read_address <= read_word[lane];
          end
        end
      end

      always_ff @(posedge write_clk) begin
        write_address <= clear_word;
        write_data <= '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (fill_write[lane]) begin
            write_address <= write_word[lane];
            write_data <= write_sum[lane];
          end
        end
      end

      logic [MACRO_BITS-1:0] read_data;

      prs_sram_2p #(
        .DEPTH(128),
        .WIDTH(MACRO_BITS)
      ) u_bank (
        .clk(clk),
        .read_en(read_enable),
        .read_addr(read_address),
        .read_data(read_data),
        .write_en(write_enable),
        .write_addr(write_address),
        .write_data({{(MACRO_BITS-WORD_BITS){1'b0}}, write_data})
      );

      assign bank_data[macro_half][bank] = read_data[WORD_BITS-1:0];

      // verilator lint_off UNUSEDSIGNAL
      wire [MACRO_BITS-WORD_BITS-1:0] unused_bits = read_data[MACRO_BITS-1:WORD_BITS];
      // verilator lint_on UNUSEDSIGNAL

      // CHECKS
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!((|fill_read) && drain_read));
          assert (!((|fill_write) && (clear || clearing_all[0])));
          assert ((fill_write & (fill_write - 1'b1)) == '0);
          assert ((fill_read & (fill_read - 1'b1)) == '0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drain_start && draining && position != 9'd511));
    end
  end

endmodule
