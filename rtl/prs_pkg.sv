// Shared sizes, field layouts and fixed latencies of the PRS engine.
package prs_pkg;

  // SIZING
  parameter int LANES = 2;                  // lanes through descrambler, transform, power and detector
  parameter int TRPS = 8;
  parameter int TRP_BITS = 3;

  // STREAM KINDS ON re_tuser
  parameter logic [1:0] KIND_RE = 2'd0;
  parameter logic [1:0] KIND_CONTEXT = 2'd1;
  parameter logic [1:0] KIND_START = 2'd2;
  parameter logic [1:0] KIND_READOUT = 2'd3;

  // WIDTHS
  parameter int RE_BITS = 16;               // demodulator I or Q
  parameter int DESCRAMBLED_BITS = 17;
  parameter int COMBINED_BITS = 24;
  parameter int SAMPLE_BITS = 16;           // transform sample I or Q
  parameter int TWIDDLE_BITS = 16;
  parameter int POWER_BITS = 24;
  parameter int BIN_BITS = 32;
  parameter int SUBCARRIERS = 512;
  parameter int POINTS = 1024;
  parameter int WINDOW_BINS = 256;
  parameter int NOISE_BINS = 64;
  parameter int SYMBOLS_MAX = 12;

  // CONTEXT FIELDS
  typedef struct packed {
    logic        nr;                        // 1: TS 38.211 c_init, 0: TS 36.211
    logic [11:0] n_id;
    logic [3:0]  comb;                      // 2, 4, 6 or 12
    logic [3:0]  symbols;                   // 1 to 12
    logic [9:0]  subcarriers;               // 24 to 512, a multiple of 2*comb
    logic [11:0] seq_offset;                // QPSK symbols skipped at the start of each symbol
    logic [9:0]  window_start;
    logic [3:0]  shift;                     // input shift of the transform, 0 to 15
    logic [7:0]  frame_slots;               // slot count wraps here
    logic [6:0]  noise_word;                // first of the 32 words holding the noise bins
    logic [7:0]  factor;                    // unsigned 4.4 threshold factor
    logic [SYMBOLS_MAX*4-1:0] symbol_index; // l of each symbol, 0 to 13
    logic [SYMBOLS_MAX*4-1:0] symbol_comb;  // RE offset of each symbol, below comb
  } context_t;

  parameter int CONTEXT_BITS = 176;         // width of context_t

  // FIXED-LATENCY PATH, in cycles
  parameter int DELAY_LINE_CYCLES = 511;    // sum of the commutator buffers
  parameter int FIXED_LATENCY = 32;         // planned stages beyond the delay lines
  parameter int FIXED_LATENCY_MAX = 36;     // the limit the readout wait is built on

endpackage
