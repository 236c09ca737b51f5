module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.3545;
  localparam int RESET_EDGES_MIN = 6;
  localparam int READY_RISE = 131;               // edges after the first edge that samples rst_n high
  localparam int READY_RISE_MAX = 140;
  localparam int CHECK_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        re_tready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic [15:0] scan_out;

  centaury_prs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_tdata   (64'd0),
    .re_tuser   (2'd0),
    .re_tlast   (1'b0),
    .re_tvalid  (1'b0),
    .re_tready  (re_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // RESET AND CHECKS
  // The inputs other than rst_n are constants from time 0, so only the design's own registers
  // and memories start unknown. Outputs are sampled on the falling edge, half a cycle after
  // the rising edge that set them.
  int reset_edges = RESET_EDGES_MIN;
  int failures = 0;
  int ready_rise = -1;

  task automatic fail(input string message);
    if (failures < REPORT_LIMIT)
      $display("%s", message);
    failures++;
  endtask

  initial begin
    void'($value$plusargs("reset_edges=%d", reset_edges));
    if (reset_edges != RESET_EDGES_MIN)
      $display("NOTE: reset held for %0d edges, the minimum is %0d", reset_edges, RESET_EDGES_MIN);

    repeat (reset_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Edge 0 is the first edge that samples rst_n high, so the last reset edge is -1.
    for (int edge_index = -1; edge_index < CHECK_CYCLES; edge_index++) begin
      if ($isunknown({re_tready, res_tvalid, res_tlast}))
        fail($sformatf("edge %0d: re_tready=%b res_tvalid=%b res_tlast=%b", edge_index,
                       re_tready, res_tvalid, res_tlast));
      if ($isunknown(scan_out))
        fail($sformatf("edge %0d: scan_out=%b", edge_index, scan_out));
      if (res_tvalid === 1'b1)
        fail($sformatf("edge %0d: res_tvalid high with no readout", edge_index));
      if (edge_index < 0 && re_tready !== 1'b0)
        fail($sformatf("edge %0d: re_tready=%b in reset", edge_index, re_tready));
      if (ready_rise < 0 && re_tready === 1'b1)
        ready_rise = edge_index;
      else if (ready_rise >= 0 && re_tready !== 1'b1)
        fail($sformatf("edge %0d: re_tready fell with no traffic", edge_index));
      @(negedge clk);
    end

    // READY RISE
    if (ready_rise < 0)
      fail($sformatf("re_tready never rose in %0d edges", CHECK_CYCLES));
    else if (ready_rise > READY_RISE_MAX)
      fail($sformatf("re_tready rose at edge %0d, limit %0d", ready_rise, READY_RISE_MAX));
    else
      $display("re_tready rose at edge %0d after reset (%0d expected, %0d at most)", ready_rise,
               READY_RISE, READY_RISE_MAX);

    if (failures > REPORT_LIMIT)
      $display("%0d more failures not shown", failures - REPORT_LIMIT);
    if (failures == 0) begin
      $display("RESET_X PASS: %0d edges of reset, %0d edges checked", reset_edges, CHECK_CYCLES + 1);
    end else begin
      $error("RESET_X FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
