// Gold sequence generator for the PRS, four sequence bits a cycle.
module prs_gold
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // EVENTS
  input  logic        restart,            // configuration beat taken
  input  logic        slot_start,         // first RE beat of a slot taken
  input  logic        symbol_start,       // first RE beat of a symbol taken
  input  logic        advance,            // RE beat of a slot taken

  // NEXT SYMBOL
  input  logic        target_in_slot,     // next symbol belongs to the open slot
  input  logic [3:0]  target_symbol,
  input  logic [7:0]  target_slot,
  // verilator lint_off UNUSEDSIGNAL
  input  context_t    run_context,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        slot_nr,
  input  logic [11:0] slot_n_id,
  input  logic [47:0] slot_symbol_index,

  output logic        ready,              // next symbol prepared
  output logic [3:0]  sequence_bits       // c(2(m+O)) to c(2(m+O)+3) of the beat taken
);

  localparam logic [3:0] X1_TAPS = 4'b1001;     // x^31 = x^3 + 1
  localparam logic [3:0] X2_TAPS = 4'b1111;     // x^31 = x^3 + x^2 + x + 1
  localparam int SKIPPED = 1600;                // Nc of the Gold sequence
  localparam int POWER_STEPS = 7;               // two exponent bits a step

  // POLYNOMIAL ARITHMETIC
  // x^E modulo the LFSR polynomial gives the E-step jump as a combination of the first 31 shifts.
  function automatic logic [30:0] square(input logic [30:0] value, input logic [3:0] taps);
    logic [61:0] wide;
    wide = '0;
    for (int i = 0; i < 31; i++) begin
      wide[2*i] = value[i];
    end
    for (int d = 60; d >= 31; d--) begin
      wide[d-31 +: 4] = wide[d-31 +: 4] ^ (taps & {4{wide[d]}});
    end
    return wide[30:0];
  endfunction

  function automatic logic [30:0] times_x(input logic [30:0] value, input logic [3:0] taps);
    return {value[29:0], 1'b0} ^ ({27'd0, taps} & {31{value[30]}});
  endfunction

  function automatic logic [3:0][30:0] power_candidates(input logic [30:0] value,
                                                         input logic [3:0] taps);
    logic [3:0][30:0] candidates;
    candidates[0] = square(square(value, taps), taps);
    for (int i = 1; i < 4; i++) begin
      candidates[i] = times_x(candidates[i-1], taps);
    end
    return candidates;
  endfunction

  function automatic logic [60:0] extend(input logic [30:0] state);
    logic [60:0] window;
    window = {30'd0, state};
    for (int j = 0; j < 30; j++) begin
      window[31+j] = window[j] ^ window[j+1] ^ window[j+2] ^ window[j+3];
    end
    return window;
  endfunction

  function automatic logic [30:0] jump(input logic [30:0] power, input logic [60:0] window);
    logic [30:0] state;
    for (int i = 0; i < 31; i++) begin
      state[i] = ^(power & window[i +: 31]);
    end
    return state;
  endfunction

  function automatic logic [3:0] entry_index(input logic [47:0] entries, input logic [3:0] symbol);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < SYMBOLS_MAX; k++) begin
      if (symbol == 4'(k)) begin
        index = entries[4*k +: 4];
      end
    end
    return index;
  endfunction

  // JUMP POWERS OF THE RUN
  // Recomputed after every configuration beat from the run's sequence offset, two exponent
  // bits a step, most significant first.
  localparam int POWER_SHARE = 6;           // power bits per copy of a step control
  localparam int POWER_COPIES = (31 + POWER_SHARE - 1) / POWER_SHARE;

  logic [30:0] x1_power;
  logic [30:0] x2_power;
  logic [11:0] exponent;                    // digits after the current one
  logic [2:0]  steps;
  logic        powers_valid;
  (* keep *) logic [2:0]                 loading;     // digits, exponent and control
  (* keep *) logic [2*POWER_COPIES-1:0]  stepping;    // x1 then x2
  (* keep *) logic [2*POWER_COPIES-1:0][1:0] digit;   // current digit, x1 then x2

  wire [13:0] exponent_start = 14'(SKIPPED) + {1'b0, run_context.seq_offset, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= '0;
      steps <= '0;
      stepping <= '0;
      powers_valid <= 1'b0;
    end else if (restart) begin
      loading <= '1;
      steps <= '0;
      stepping <= '0;
      powers_valid <= 1'b0;
    end else if (loading[2]) begin
      loading <= '0;
      steps <= 3'(POWER_STEPS);
      stepping <= '1;
    end else if (steps != 3'd0) begin
      steps <= steps - 3'd1;
      stepping <= {(2*POWER_COPIES){steps != 3'd1}};
      powers_valid <= steps == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    digit <= {(2*POWER_COPIES){loading[0] ? exponent_start[13:12] : exponent[11:10]}};
    exponent <= loading[1] ? exponent_start[11:0] : exponent << 2;
  end

  wire [3:0][30:0] x1_candidates = power_candidates(x1_power, X1_TAPS);
  wire [3:0][30:0] x2_candidates = power_candidates(x2_power, X2_TAPS);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 31; i++) begin
      if (restart) begin
        x1_power[i] <= i == 0;
        x2_power[i] <= i == 0;
      end else begin
        if (stepping[i / POWER_SHARE]) begin
          x1_power[i] <= x1_candidates[digit[i / POWER_SHARE]][i];
        end
        if (stepping[POWER_COPIES + i / POWER_SHARE]) begin
          x2_power[i] <= x2_candidates[digit[POWER_COPIES + i / POWER_SHARE]][i];
        end
      end
    end
  end

  // x1 starts from a single one, so its jumped state is a permutation of x1_power.
  wire [30:0] x1_live;

  assign x1_live[0] = x1_power[0];
  for (genvar i = 1; i < 29; i++) begin : g_x1_live
    assign x1_live[i] = x1_power[31-i];
  end
  assign x1_live[29] = x1_power[2] ^ x1_power[30];
  assign x1_live[30] = x1_power[1] ^ x1_power[29];

  // SLOT COPIES
  logic [30:0] x1_slot;
  logic [30:0] x2_power_slot;

  always_ff @(posedge clk) begin
    if (slot_start) begin
      x1_slot <= x1_live;
      x2_power_slot <= x2_power;
    end
  end

  // NEXT SYMBOL PARAMETERS
  logic [7:0]  look_slot;
  logic [3:0]  look_index;
  logic [11:0] look_n_id;
  (* keep *) logic [1:0] look_nr;           // copies for the factor and for the multiplier

  always_ff @(posedge clk) begin
    look_slot <= target_slot;
    look_index <= target_in_slot ? entry_index(slot_symbol_index, target_symbol)
                                 : run_context.symbol_index[3:0];
    look_n_id <= target_in_slot ? slot_n_id : run_context.n_id;
    look_nr <= {2{target_in_slot ? slot_nr : run_context.nr}};
  end

  // C_INIT FACTORS
  // NR: (14 s + l + 1)(2 (n mod 1024) + 1), LTE: (14 s + l + 8)(2 (n mod 512) + 1).
  logic [11:0] factor;
  logic [11:0] multiplier;
  logic [20:0] init_high;                 // c_init bits 30:10 that do not come from the product
  logic [9:0]  init_low;

  always_ff @(posedge clk) begin
    factor <= {look_slot, 4'd0} - {3'd0, look_slot, 1'd0} + {8'd0, look_index}
              + (look_nr[0] ? 12'd1 : 12'd8);
    multiplier <= look_nr[0] ? {1'b0, look_n_id[9:0], 1'b1} : {2'b00, look_n_id[8:0], 1'b1};
    init_high <= look_nr[1] ? {7'd0, look_n_id[11:10], 12'd0} : {look_n_id[11:9], 18'd0};
    init_low <= look_nr[1] ? look_n_id[9:0] : {look_n_id[8:0], 1'b1};
  end

  // PARTIAL PRODUCTS
  // Three multiplier bits a product, so each product is three rows.
  logic [3:0][14:0] product;
  logic [20:0]      product_init_high;
  logic [9:0]       product_init_low;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product[part] <= factor * multiplier[3*part +: 3];
    end
    product_init_high <= init_high;
    product_init_low <= init_low;
  end

  // PAIR SUMS
  logic [1:0][17:0] pair;
  logic [20:0]      pair_init_high;
  logic [9:0]       pair_init_low;

  always_ff @(posedge clk) begin
    pair[0] <= 18'(product[0]) + {product[1], 3'd0};
    pair[1] <= 18'(product[2]) + {product[3], 3'd0};
    pair_init_high <= product_init_high;
    pair_init_low <= product_init_low;
  end

  // C_INIT
  logic [30:0] c_init;

  always_ff @(posedge clk) begin
    c_init[30:10] <= 21'(pair[0]) + {pair[1][14:0], 6'd0} + pair_init_high;
    c_init[9:0] <= pair_init_low;
  end

  // JUMPED STATE OF THE NEXT SYMBOL
  // The power of x2 is selected a cycle ahead of the jump. The selection comes late from the
  // sequencer, and c_init settles only four cycles after an event, so the jump never sees a
  // stale power.
  logic [30:0] x2_selected;
  logic [30:0] x1_next;
  logic [30:0] x2_next;

  always_ff @(posedge clk) begin
    x2_selected <= target_in_slot ? x2_power_slot : x2_power;
    x2_next <= jump(x2_selected, extend(c_init));
    x1_next <= target_in_slot ? x1_slot : x1_live;
  end

  // READINESS
  // Parameters change only at events, so each stage is valid once its inputs have been
  // stable since the event. Ready means that c_init is valid, so the jumped state is
  // loaded at the edge that takes the symbol's first beat and used one cycle later.
  wire event_taken = restart | symbol_start;
  logic valid_parameters;
  logic valid_factors;
  logic valid_products;
  logic valid_pairs;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_parameters <= 1'b0;
      valid_factors <= 1'b0;
      valid_products <= 1'b0;
      valid_pairs <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid_parameters <= !event_taken;
      valid_factors <= valid_parameters && !event_taken;
      valid_products <= valid_factors && !event_taken;
      valid_pairs <= valid_products && !event_taken;
      ready <= valid_pairs && powers_valid && !event_taken;
    end
  end

  // RUNNING STATE
  // Runs one cycle behind the beat, beside the descrambler's second stage.
  localparam int ADVANCE_SHARE = 8;         // state bits per copy of the advance enable
  localparam int ADVANCE_COPIES = (62 + ADVANCE_SHARE - 1) / ADVANCE_SHARE;
  localparam int START_SHARE = 12;          // state bits per copy of the load select
  localparam int START_COPIES = (62 + START_SHARE - 1) / START_SHARE;

  (* keep *) logic [ADVANCE_COPIES-1:0] running_advance;
  (* keep *) logic [START_COPIES-1:0]   running_start;
  logic [61:0] running;                     // {x2, x1}

  always_ff @(posedge clk) begin
    if (rst) begin
      running_advance <= '0;
      running_start <= '0;
    end else begin
      running_advance <= {ADVANCE_COPIES{advance}};
      running_start <= {START_COPIES{symbol_start}};
    end
  end

  logic [61:0] source;
  logic [61:0] stepped;

  always_comb begin
    for (int i = 0; i < 62; i++) begin
      source[i] = running[i];
      if (running_start[i / START_SHARE]) begin
        source[i] = (i < 31) ? x1_next[i % 31] : x2_next[i % 31];
      end
    end
    stepped[26:0] = source[30:4];
    stepped[57:31] = source[61:35];
    for (int j = 0; j < 4; j++) begin
      stepped[27+j] = source[j] ^ source[j+3];
      stepped[58+j] = source[31+j] ^ source[32+j] ^ source[33+j] ^ source[34+j];
    end
  end

  always_ff @(posedge clk) begin
    sequence_bits <= source[3:0] ^ source[34:31];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 62; i++) begin
      if (running_advance[i / ADVANCE_SHARE]) begin
        running[i] <= stepped[i];
      end
    end
  end

endmodule
