// Front end of the PRS engine, from the RE stream to the transform input.
module prs_front
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,          // rst one edge early
  input  logic        scan_en,

  // RE AND CONFIGURATION STREAM
  input  logic [63:0] re_tdata,
  input  logic [1:0]  re_tuser,
  input  logic        re_tlast,
  input  logic        re_tvalid,
  output logic        re_tready,

  // TRANSFORM INPUT
  output logic        xf_valid,
  output logic        xf_first,
  output logic [31:0] xf_data,
  output logic [13:0] xf_tag,

  // READOUT
  output logic        ro_start,
  output logic [2:0]  ro_trp,
  output logic [6:0]  ro_noise_word,
  output logic [7:0]  ro_factor,
  output logic        ro_empty,
  output logic [15:0] ro_profiles,
  output logic        ro_reconfigured,
  input  logic        ro_ready,
  input  logic        ro_done
);

  // INGRESS
  logic        initialized;
  logic        head_valid;
  logic [63:0] head_data;
  logic [1:0]  head_kind;
  logic        head_last;
  logic        head_take;

  prs_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .rst_ahead(rst_ahead),
    .scan_en(scan_en),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .enable(initialized),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_kind(head_kind),
    .head_last(head_last),
    .head_take(head_take)
  );

  // CONFIGURATION
  logic       head_re;
  logic       head_context;
  logic       head_configure;
  logic [2:0] context_trp;
  logic       head_start;
  logic       head_readout;
  logic [2:0] request_trp;
  logic       request_clear;
  logic [7:0] request_slot;
  logic [6:0] request_noise_word;
  logic [7:0] request_factor;
  context_t   run_context;

  prs_config u_config (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_kind(head_kind),
    .head_last(head_last),
    .head_take(head_take),
    .head_re(head_re),
    .head_context(head_context),
    .head_start(head_start),
    .head_readout(head_readout),
    .request_trp(request_trp),
    .request_clear(request_clear),
    .request_slot(request_slot),
    .run_context(run_context),
    .request_noise_word(request_noise_word),
    .request_factor(request_factor),
    .head_configure(head_configure),
    .context_trp(context_trp)
  );

  // SEQUENCER
  logic [3:0]  slot_comb;
  logic        slot_nr;
  logic [11:0] slot_n_id;
  logic [47:0] slot_symbol_index;
  logic [47:0] slot_symbol_comb;
  logic        gold_restart;
  logic        slot_start;
  logic        symbol_start;
  logic        gold_advance;
  logic        target_in_slot;
  logic [3:0]  target_symbol;
  logic [7:0]  target_slot;
  logic        gold_ready;
  logic        beat_valid;
  logic        beat_first;
  logic [3:0]  beat_symbol;
  logic        beat_half;
  logic        drain_active;
  logic [8:0]  drain_position;
  logic        drain_reading;
  logic        drain_start;
  logic        drain_half;
  logic [9:0]  drain_subcarriers;
  logic [3:0]  drain_shift;
  logic [13:0] drain_tag;

  prs_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_last(head_last),
    .head_re(head_re),
    .head_context(head_context),
    .head_configure(head_configure),
    .context_trp(context_trp),
    .head_start(head_start),
    .head_readout(head_readout),
    .request_trp(request_trp),
    .request_clear(request_clear),
    .request_slot(request_slot),
    .request_noise_word(request_noise_word),
    .request_factor(request_factor),
    .head_take(head_take),
    .run_context(run_context),
    .slot_comb(slot_comb),
    .slot_nr(slot_nr),
    .slot_n_id(slot_n_id),
    .slot_symbol_index(slot_symbol_index),
    .slot_symbol_comb(slot_symbol_comb),
    .gold_restart(gold_restart),
    .slot_start(slot_start),
    .symbol_start(symbol_start),
    .gold_advance(gold_advance),
    .target_in_slot(target_in_slot),
    .target_symbol(target_symbol),
    .target_slot(target_slot),
    .gold_ready(gold_ready),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_symbol(beat_symbol),
    .beat_half(beat_half),
    .drain_active(drain_active),
    .drain_position(drain_position),
    .drain_reading(drain_reading),
    .drain_start(drain_start),
    .drain_half(drain_half),
    .drain_subcarriers(drain_subcarriers),
    .drain_shift(drain_shift),
    .drain_tag(drain_tag),
    .ro_start(ro_start),
    .ro_trp(ro_trp),
    .ro_noise_word(ro_noise_word),
    .ro_factor(ro_factor),
    .ro_empty(ro_empty),
    .ro_profiles(ro_profiles),
    .ro_reconfigured(ro_reconfigured),
    .ro_ready(ro_ready),
    .ro_done(ro_done)
  );

  // GOLD GENERATOR
  logic [2*LANES-1:0] sequence_bits;

  prs_gold u_gold (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .restart(gold_restart),
    .slot_start(slot_start),
    .symbol_start(symbol_start),
    .advance(gold_advance),
    .target_in_slot(target_in_slot),
    .target_symbol(target_symbol),
    .target_slot(target_slot),
    .run_context(run_context),
    .slot_nr(slot_nr),
    .slot_n_id(slot_n_id),
    .slot_symbol_index(slot_symbol_index),
    .ready(gold_ready),
    .sequence_bits(sequence_bits)
  );

  // DESCRAMBLER
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_i;
  logic [LANES-1:0][DESCRAMBLED_BITS-1:0] descrambled_q;

  prs_descramble u_descramble (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .re_data(head_data),
    .sequence_bits(sequence_bits),
    .descrambled_i(descrambled_i),
    .descrambled_q(descrambled_q)
  );

  // COMBINER
  logic [LANES-1:0]                        read_valid;
  logic                                    read_half;
  logic [LANES-1:0][1:0]                   read_bank;
  logic [LANES-1:0][6:0]                   read_word;
  logic [1:0][3:0][2*COMBINED_BITS-1:0]    bank_data;
  logic [LANES-1:0]                        write_valid;
  logic                                    write_half;
  logic [LANES-1:0][1:0]                   write_bank;
  logic [LANES-1:0][6:0]                   write_word;
  logic [LANES-1:0][2*COMBINED_BITS-1:0]   write_sum;

  prs_combiner u_combiner (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_symbol(beat_symbol),
    .beat_half(beat_half),
    .slot_comb(slot_comb),
    .slot_symbol_comb(slot_symbol_comb),
    .descrambled_i(descrambled_i),
    .descrambled_q(descrambled_q),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_bank(read_bank),
    .read_word(read_word),
    .bank_data(bank_data),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_sum(write_sum)
  );

  // COMBINE BUFFER AND DRAIN
  prs_combine_buffer u_combine_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_bank(read_bank),
    .read_word(read_word),
    .bank_data(bank_data),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_sum(write_sum),
    .drain_start(drain_start),
    .drain_half(drain_half),
    .drain_subcarriers(drain_subcarriers),
    .drain_shift(drain_shift),
    .drain_tag(drain_tag),
    .drain_active(drain_active),
    .drain_position(drain_position),
    .drain_reading(drain_reading),
    .initialized(initialized),
    .xf_valid(xf_valid),
    .xf_first(xf_first),
    .xf_data(xf_data),
    .xf_tag(xf_tag)
  );

endmodule
