// PRS RSTD measurement engine, top level.
module centaury_prs
  import prs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RE AND CONFIGURATION STREAM
  input  logic [63:0] re_tdata,
  input  logic [1:0]  re_tuser,
  input  logic        re_tlast,
  input  logic        re_tvalid,
  output logic        re_tready,

  // RESULT STREAM
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  // SCAN
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET TREE
  logic reset_pin_n;
  logic reset_mid;
  (* keep *) logic reset_front;
  (* keep *) logic reset_fft;
  (* keep *) logic reset_back;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_mid <= !reset_pin_n;
    reset_front <= reset_mid;
    reset_fft <= reset_mid;
    reset_back <= reset_mid;
  end

  // FRONT END
  logic        xf_valid;
  logic        xf_first;
  logic [31:0] xf_data;
  logic [13:0] xf_tag;
  logic        ro_start;
  logic [2:0]  ro_trp;
  logic [6:0]  ro_noise_word;
  logic [7:0]  ro_factor;
  logic        ro_empty;
  logic [15:0] ro_profiles;
  logic        ro_reconfigured;
  logic        ro_ready;
  logic        ro_done;

  prs_front u_front (
    .clk(clk),
    .rst(reset_front),
    .rst_ahead(reset_mid),
    .scan_en(scan_en),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tlast(re_tlast),
    .re_tvalid(re_tvalid),
    .re_tready(re_tready),
    .xf_valid(xf_valid),
    .xf_first(xf_first),
    .xf_data(xf_data),
    .xf_tag(xf_tag),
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

  // TRANSFORM
  logic        xb_valid;
  logic        xb_first;
  logic [31:0] xb_data0;
  logic [31:0] xb_data1;
  logic [13:0] xb_tag;

  prs_fft u_fft (
    .clk(clk),
    .rst(reset_fft),
    .scan_en(scan_en),
    .xf_valid(xf_valid),
    .xf_first(xf_first),
    .xf_data(xf_data),
    .xf_tag(xf_tag),
    .xb_valid(xb_valid),
    .xb_first(xb_first),
    .xb_data0(xb_data0),
    .xb_data1(xb_data1),
    .xb_tag(xb_tag)
  );

  // POWER, ACCUMULATOR, DETECTOR, EGRESS
  prs_back u_back (
    .clk(clk),
    .rst(reset_back),
    .scan_en(scan_en),
    .xb_valid(xb_valid),
    .xb_first(xb_first),
    .xb_data0(xb_data0),
    .xb_data1(xb_data1),
    .xb_tag(xb_tag),
    .ro_start(ro_start),
    .ro_trp(ro_trp),
    .ro_noise_word(ro_noise_word),
    .ro_factor(ro_factor),
    .ro_empty(ro_empty),
    .ro_profiles(ro_profiles),
    .ro_reconfigured(ro_reconfigured),
    .ro_ready(ro_ready),
    .ro_done(ro_done),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready)
  );

  // SCAN
  // Chains are stitched at layout, so the outputs stay low until then.
  assign scan_out = '0;

endmodule
