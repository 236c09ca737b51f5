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

endmodule
