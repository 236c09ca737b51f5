// Coherent combiner, read-modify-write of the per-subcarrier sums of a slot.
module prs_combiner
  import prs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // BEAT TAKEN
  input  logic       beat_valid,
  input  logic       beat_first,               // first beat of a symbol
  input  logic [3:0] beat_symbol,
  input  logic       beat_half,

  // SLOT
  input  logic [3:0]  slot_comb,
  input  logic [47:0] slot_symbol_comb,

  // DESCRAMBLED RES, TWO CYCLES AFTER THE BEAT
  input  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_i,
  input  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_q,

  // READ REQUESTS
  output logic [LANES-1:0]      read_valid,
  output logic                  read_half,
  output logic [LANES-1:0][1:0] read_bank,
  output logic [LANES-1:0][6:0] read_word,

  // READ DATA OF ALL BANKS, {Q, I}
  input  logic [1:0][3:0][2*COMBINED_BITS-1:0] bank_data,

  // WRITE REQUESTS
  output logic [LANES-1:0]                      write_valid,
  output logic                                  write_half,
  output logic [LANES-1:0][1:0]                 write_bank,
  output logic [LANES-1:0][6:0]                 write_word,
  output logic [LANES-1:0][2*COMBINED_BITS-1:0] write_sum
);

  localparam int WORD_BITS = 2 * COMBINED_BITS;
  localparam int EXTENSION = COMBINED_BITS - DESCRAMBLED_BITS;
  localparam int SELECT_SHARE = 12;         // word bits per select copy, about 24 gate loads
  localparam int SELECT_COPIES = WORD_BITS / SELECT_SHARE;

  function automatic logic [3:0] entry_offset(input logic [47:0] entries, input logic [3:0] symbol);
    logic [3:0] offset;
    offset = '0;
    for (int k = 0; k < SYMBOLS_MAX; k++) begin
      if (symbol == 4'(k)) begin
        offset = entries[4*k +: 4];
      end
    end
    return offset;
  endfunction

  // STAGE 1, BEAT
  logic       valid_1;
  (* keep *) logic [2*LANES-1:0] count_1; // valid_1, two copies per lane's counter
  (* keep *) logic [LANES-1:0] first_1;   // one copy per lane
  logic [3:0] symbol_1;
  logic       half_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      count_1 <= '0;
      first_1 <= '0;
      symbol_1 <= '0;
      half_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
      count_1 <= {(2*LANES){beat_valid}};
      first_1 <= {LANES{beat_first}};
      symbol_1 <= beat_symbol;
      half_1 <= beat_half;
    end
  end

  // STAGE 2, SUBCARRIERS
  // RE m of a symbol lies on subcarrier comb*m + o, and a beat carries m = 2b and 2b+1.
  logic                   valid_2;
  logic                   half_2;
  logic [LANES-1:0][8:0]  subcarrier;

  wire [3:0] offset = entry_offset(slot_symbol_comb, symbol_1);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      half_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      half_2 <= half_1;
    end
  end

  logic [LANES-1:0][8:0] subcarrier_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_1[lane]) begin
        subcarrier_next[lane] = 9'(offset) + 9'(lane) * 9'(slot_comb);
      end else begin
        subcarrier_next[lane] = subcarrier[lane] + 9'(LANES) * 9'(slot_comb);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (count_1[2*lane]) begin
        subcarrier[lane][4:0] <= subcarrier_next[lane][4:0];
      end
      if (count_1[2*lane+1]) begin
        subcarrier[lane][8:5] <= subcarrier_next[lane][8:5];
      end
    end
  end

  // Bank n[2:1] keeps the two REs of a beat apart for comb 2, 4, 6 and 12.
  always_comb begin
    read_half = half_2;
    for (int lane = 0; lane < LANES; lane++) begin
      read_valid[lane] = valid_2;
      read_bank[lane] = subcarrier[lane][2:1];
      read_word[lane] = {subcarrier[lane][8:3], subcarrier[lane][0]};
    end
  end

  // STAGE 3, ADDRESS REGISTERS
  logic                                  valid_3;
  logic                                  half_3;
  logic [LANES-1:0][1:0]                 bank_3;
  logic [LANES-1:0][6:0]                 word_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      half_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      half_3 <= half_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_3 <= read_bank;
    word_3 <= read_word;
  end

  // STAGE 4, MACRO READ
  logic                                  valid_4;
  logic                                  half_4;
  logic [LANES-1:0][1:0]                 bank_4;
  logic [LANES-1:0][6:0]                 word_4;
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] value_i_4;
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] value_q_4;
  (* keep *) logic [7:0]                 select_4 [LANES][SELECT_COPIES];   // one-hot {half, bank}

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
      half_4 <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          select_4[lane][copy] <= '0;
        end
      end
    end else begin
      valid_4 <= valid_3;
      half_4 <= half_3;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          select_4[lane][copy] <= 8'(1) << {half_3, bank_3[lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_4 <= bank_3;
    word_4 <= word_3;
    value_i_4 <= descrambled_i;
    value_q_4 <= descrambled_q;
  end

  // STAGE 5, OLD SUMS
  logic                                  valid_5;
  logic                                  half_5;
  logic [LANES-1:0][1:0]                 bank_5;
  logic [LANES-1:0][6:0]                 word_5;
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] value_i_5;
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] value_q_5;
  logic [LANES-1:0][WORD_BITS-1:0]       old_5;

  logic [LANES-1:0][WORD_BITS-1:0] selected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected[lane] = '0;
      for (int bit_index = 0; bit_index < WORD_BITS; bit_index++) begin
        for (int macro = 0; macro < 8; macro++) begin
          selected[lane][bit_index] = selected[lane][bit_index]
              | (select_4[lane][bit_index / SELECT_SHARE][macro]
                 & bank_data[macro / 4][macro % 4][bit_index]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
      half_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      half_5 <= half_4;
    end
  end

  always_ff @(posedge clk) begin
    bank_5 <= bank_4;
    word_5 <= word_4;
    value_i_5 <= value_i_4;
    value_q_5 <= value_q_4;
    old_5 <= selected;
  end

  // SUMS
  // Twelve symbols of 17-bit values stay within 24 bits, so the adders wrap.
  always_comb begin
    write_half = half_5;
    for (int lane = 0; lane < LANES; lane++) begin
      write_valid[lane] = valid_5;
      write_bank[lane] = bank_5[lane];
      write_word[lane] = word_5[lane];
      write_sum[lane][COMBINED_BITS-1:0] = old_5[lane][COMBINED_BITS-1:0]
          + {{EXTENSION{value_i_5[lane][DESCRAMBLED_BITS-1]}}, value_i_5[lane]};
      write_sum[lane][WORD_BITS-1:COMBINED_BITS] = old_5[lane][WORD_BITS-1:COMBINED_BITS]
          + {{EXTENSION{value_q_5[lane][DESCRAMBLED_BITS-1]}}, value_q_5[lane]};
    end
  end

endmodule
