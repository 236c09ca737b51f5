// TRP contexts and the decoding of configuration packets.
module prs_config
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // HEAD OF THE STREAM
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic [1:0]  head_kind,
  input  logic        head_last,
  input  logic        head_take,

  // REQUESTS
  output logic        head_re,            // RE beat
  output logic        head_context,       // any beat of a context packet
  output logic        head_start,         // first beat of a start packet
  output logic        head_readout,       // first beat of a readout packet
  output logic [2:0]  request_trp,
  output logic        request_clear,
  output logic [7:0]  request_slot,

  // CONTEXTS
  output context_t    run_context,        // context of the TRP named by the last start
  output logic [6:0]  request_noise_word, // of the TRP named by the head
  output logic [7:0]  request_factor
);

  localparam int SELECT_SHARE = 11;        // context bits per select copy, about 24 gate loads
  localparam int SELECT_COPIES = (CONTEXT_BITS + SELECT_SHARE - 1) / SELECT_SHARE;

  // PACKET POSITION
  logic [1:0] position;                   // beats taken of this packet, saturating at 3

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 2'd0;
    end else if (head_take) begin
      if (head_last) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  wire first = position == 2'd0;

  assign head_re = head_valid && head_kind == KIND_RE;
  assign head_context = head_valid && head_kind == KIND_CONTEXT;
  assign head_start = head_valid && head_kind == KIND_START && first;
  assign head_readout = head_valid && head_kind == KIND_READOUT && first;
  assign request_trp = head_data[2:0];
  assign request_clear = head_data[3];
  assign request_slot = head_data[15:8];

  // CONTEXT WRITES
  wire context_beat = head_take && head_context;
  logic [2:0] packet_trp;                 // TRP named by beat 0 of this context packet

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_trp <= 3'd0;
    end else if (context_beat && first) begin
      packet_trp <= head_data[2:0];
    end
  end

  context_t contexts [TRPS];

  for (genvar trp = 0; trp < TRPS; trp++) begin : g_context
    wire write_first = context_beat && first && head_data[2:0] == trp;
    wire write_second = context_beat && position == 2'd1 && packet_trp == trp;
    wire write_third = context_beat && position == 2'd2 && packet_trp == trp;

    always_ff @(posedge clk) begin
      if (rst) begin
        contexts[trp] <= '0;
      end else begin
        if (write_first) begin
          contexts[trp].nr <= head_data[3];
          contexts[trp].n_id <= head_data[15:4];
          contexts[trp].comb <= head_data[19:16];
          contexts[trp].symbols <= head_data[23:20];
          contexts[trp].subcarriers <= head_data[33:24];
          contexts[trp].seq_offset <= head_data[45:34];
          contexts[trp].window_start <= head_data[55:46];
          contexts[trp].shift <= head_data[59:56];
        end

        if (write_second) begin
          contexts[trp].frame_slots <= head_data[7:0];
          contexts[trp].noise_word <= head_data[14:8];
          contexts[trp].factor <= head_data[23:16];
          for (int entry = 0; entry < 5; entry++) begin
            contexts[trp].symbol_index[4*entry +: 4] <= head_data[24 + 8*entry +: 4];
            contexts[trp].symbol_comb[4*entry +: 4] <= head_data[28 + 8*entry +: 4];
          end
        end

        if (write_third) begin
          for (int entry = 5; entry < SYMBOLS_MAX; entry++) begin
            contexts[trp].symbol_index[4*entry +: 4] <= head_data[8*(entry-5) +: 4];
            contexts[trp].symbol_comb[4*entry +: 4] <= head_data[8*(entry-5) + 4 +: 4];
          end
        end
      end
    end
  end

  // RUN SELECT
  // One copy of the one-hot select for every 11 context bits that it switches.
  (* keep *) logic [TRPS-1:0] run_select [SELECT_COPIES];

  wire start_beat = head_take && head_start;

  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_select
    always_ff @(posedge clk) begin
      if (rst) begin
        run_select[copy] <= '0;
      end else if (start_beat) begin
        run_select[copy] <= TRPS'(1) << head_data[2:0];
      end
    end
  end

  logic [CONTEXT_BITS-1:0] run_bits;

  always_comb begin
    run_bits = '0;
    for (int i = 0; i < CONTEXT_BITS; i++) begin
      for (int trp = 0; trp < TRPS; trp++) begin
        run_bits[i] = run_bits[i] | (run_select[i / SELECT_SHARE][trp] & contexts[trp][i]);
      end
    end
  end

  assign run_context = context_t'(run_bits);

  // READOUT SETTINGS
  assign request_noise_word = contexts[head_data[2:0]].noise_word;
  assign request_factor = contexts[head_data[2:0]].factor;

endmodule
