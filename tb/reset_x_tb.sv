module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 0.3125;
  localparam int RESET_EDGES_MIN = 6;
  localparam int READY_RISE = 131;               // edges after the first edge that samples rst_n high
  localparam int READY_RISE_MAX = 140;
  localparam int CHECK_CYCLES = 4000;
  localparam int READY_LOW_EDGE = 4;             // edges that sample rst_n low, counted from 1
  localparam int AFTER_CYCLES = 1000;
  localparam int REPORT_LIMIT = 10;
  localparam int REPORT_WORDS = 4;

  // TRAFFIC SETTINGS
  localparam logic [2:0]  TRP = 3'd5;
  localparam logic [3:0]  COMB = 4'd2;
  localparam logic [3:0]  SYMBOLS = 4'd2;
  localparam logic [9:0]  SUBCARRIERS = 10'd512;
  localparam int          SYMBOL_BEATS = SUBCARRIERS / COMB / 2;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] re_tdata = '0;
  logic [1:0]  re_tuser = '0;
  logic        re_tlast = 1'b0;
  logic        re_tvalid = 1'b0;
  logic        re_tready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic        scan_en = 1'b0;
  logic [15:0] scan_out;

  centaury_prs dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_tdata   (re_tdata),
    .re_tuser   (re_tuser),
    .re_tlast   (re_tlast),
    .re_tvalid  (re_tvalid),
    .re_tready  (re_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (1'b1),
    .scan_en    (scan_en),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  int reset_edges = RESET_EDGES_MIN;
  int failures = 0;
  int ready_rise = -1;
  int beats_sent = 0;
  int beats_total = 0;
  bit readout_taken = 1'b0;
  int words = 0;
  int report_edge = -1;
  int gates_failed;
  int reset_beats = 0;
  int reset_beat_edge = 0;
  int after_words;
  logic [63:0] empty_report [REPORT_WORDS] = '{64'h15, 64'h0, 64'h0, 64'h0};   // TRP 5, empty
  event ready_seen;

  task automatic fail(input string message);
    if (failures < REPORT_LIMIT)
      $display("%s", message);
    failures++;
  endtask

  // CLOCK GATES
  // Every instance of the gate wrapper gets a checker, wherever it stands in the design.
  bind prs_clock_gate clock_gate_check u_check (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk),
    .scan_en   (reset_x_tb.scan_en)
  );

  always @(posedge clk)
    clock_gate_results::clock_edges++;

  function automatic bit gate_fails(input clock_gate_results::gate_t gate);
    return gate.closed == 0 || gate.bad_edges > 0;
  endfunction

  function automatic string gate_line(input string name, input clock_gate_results::gate_t gate);
    if (gate.closed == 0)
      return $sformatf("clock gate %s: closed in 0 cycles, never seen closed", name);
    if (gate.bad_edges > 0)
      return $sformatf("clock gate %s: closed in %0d cycles, gated clock rose in %0d of them, first at edge %0d",
                       name, gate.closed, gate.bad_edges, gate.first_bad_edge - reset_edges - 1);
    return $sformatf("clock gate %s: closed in %0d cycles, no edge while closed", name, gate.closed);
  endfunction

  // TRAFFIC
  // One NR slot of two 256-RE symbols on TRP 5, which runs the transform, the accumulator
  // and the detector once. The RE values are random but known, and only the knownness of
  // the report is checked.
  task automatic send(input logic [63:0] data, input logic [1:0] kind, input logic last);
    re_tdata = data;
    re_tuser = kind;
    re_tlast = last;
    re_tvalid = 1'b1;
    while (re_tready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    re_tvalid = 1'b0;
    beats_sent++;
  endtask

  initial begin
    logic [63:0] context_beat [3];
    logic [7:0]  entry [SYMBOLS];

    entry[0] = {4'd0, 4'd4};                     // offset 0, l = 4
    entry[1] = {4'd1, 4'd5};
    context_beat[0] = '0;
    context_beat[0][2:0] = TRP;
    context_beat[0][3] = 1'b1;                   // NR
    context_beat[0][15:4] = 12'd1000;            // n_id
    context_beat[0][19:16] = COMB;
    context_beat[0][23:20] = SYMBOLS;
    context_beat[0][33:24] = SUBCARRIERS;
    context_beat[0][45:34] = 12'd72;             // seq_offset
    context_beat[0][55:46] = 10'd1000;           // window_start, wraps past bin 1023
    context_beat[0][59:56] = 4'd2;               // shift
    context_beat[1] = '0;
    context_beat[1][7:0] = 8'd20;                // frame_slots
    context_beat[1][14:8] = 7'd80;               // noise_word
    context_beat[1][23:16] = 8'h18;              // factor 1.5
    context_beat[1][31:24] = entry[0];
    context_beat[1][39:32] = entry[1];
    context_beat[2] = '0;
    beats_total = 3 + 1 + SYMBOLS * SYMBOL_BEATS + 1;

    @ready_seen;
    @(negedge clk);

    for (int beat = 0; beat < 3; beat++)
      send(context_beat[beat], 2'd1, beat == 2);
    send({48'd0, 8'd3, 4'd0, 1'b1, TRP}, 2'd2, 1'b1);               // start, slot 3, clear

    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      for (int beat = 0; beat < SYMBOL_BEATS; beat++)
        send({$urandom, $urandom}, 2'd0, beat == SYMBOL_BEATS - 1);
    end

    send({61'd0, TRP}, 2'd3, 1'b1);
    readout_taken = 1'b1;
  end

  // RESET AND CHECKS
  // The inputs are known from time 0, so only the design's own registers and memories start
  // unknown. Outputs are sampled on the falling edge, half a cycle after the rising edge that
  // set them, and a word shown there leaves at the next rising edge.
  // The design's own assertions are off until rst_n rises. From a random start they can fire at
  // the first edges, before the reset has reached the units.
  initial begin
    $assertoff(0, dut);
    void'($value$plusargs("reset_edges=%d", reset_edges));
    if (reset_edges != RESET_EDGES_MIN)
      $display("NOTE: reset held for %0d edges, the minimum is %0d", reset_edges, RESET_EDGES_MIN);

    repeat (reset_edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $asserton(0, dut);

    // Edge 0 is the first edge that samples rst_n high, so the last reset edge is -1.
    for (int edge_index = -1; edge_index < CHECK_CYCLES; edge_index++) begin
      if ($isunknown({re_tready, res_tvalid, res_tlast}))
        fail($sformatf("edge %0d: re_tready=%b res_tvalid=%b res_tlast=%b", edge_index,
                       re_tready, res_tvalid, res_tlast));
      if ($isunknown(scan_out))
        fail($sformatf("edge %0d: scan_out=%b", edge_index, scan_out));
      if (edge_index < 0 && re_tready !== 1'b0)
        fail($sformatf("edge %0d: re_tready=%b in reset", edge_index, re_tready));
      if (ready_rise < 0 && re_tready === 1'b1) begin
        ready_rise = edge_index;
        -> ready_seen;
      end

      // REPORT WORDS
      if (res_tvalid === 1'b1) begin
        if (!readout_taken)
          fail($sformatf("edge %0d: res_tvalid high before the readout", edge_index));
        if ($isunknown(res_tdata))
          fail($sformatf("edge %0d: word %0d res_tdata=%h", edge_index, words, res_tdata));
        else if (words < REPORT_LIMIT)
          $display("edge %0d: word %0d %h", edge_index, words, res_tdata);
        if (res_tlast !== (words % REPORT_WORDS == REPORT_WORDS - 1))
          fail($sformatf("edge %0d: word %0d res_tlast=%b", edge_index, words, res_tlast));
        if (res_tlast === 1'b1 && report_edge < 0)
          report_edge = edge_index;
        words++;
      end
      @(negedge clk);
    end

    // RESET WITH BEATS OFFERED
    // A second reset cuts a symbol of TRP 5 whose beats are offered at every edge, as by a source
    // that is not reset with the design. Beats taken at the first edges must be discarded, so a
    // readout after the reset reports an empty window of TRP 5 with every other field zero.
    re_tuser = 2'd0;
    re_tlast = 1'b0;
    re_tdata = {$urandom, $urandom};
    re_tvalid = 1'b1;
    rst_n = 1'b0;
    for (int reset_edge = 1; reset_edge <= reset_edges; reset_edge++) begin
      if (reset_edge >= READY_LOW_EDGE && re_tready !== 1'b0)
        fail($sformatf("edge %0d of the second reset: re_tready=%b", reset_edge, re_tready));
      if (re_tready === 1'b1) begin
        reset_beats++;
        reset_beat_edge = reset_edge;
        @(negedge clk);
        re_tdata = {$urandom, $urandom};
      end else begin
        @(negedge clk);
      end
    end
    rst_n = 1'b1;
    re_tvalid = 1'b0;
    if (reset_beats == 0)
      fail("no beat taken at the first edges of the second reset");

    fork
      send({61'd0, TRP}, 2'd3, 1'b1);
    join_none
    after_words = 0;
    for (int edge_index = 0; edge_index < AFTER_CYCLES; edge_index++) begin
      if (res_tvalid === 1'b1) begin
        if (after_words < REPORT_WORDS && res_tdata !== empty_report[after_words])
          fail($sformatf("word %0d after the second reset: %h, expected %h", after_words, res_tdata,
                         empty_report[after_words]));
        after_words++;
      end
      @(negedge clk);
    end
    if (after_words != REPORT_WORDS)
      fail($sformatf("%0d report words after the second reset, %0d expected", after_words, REPORT_WORDS));
    else
      $display("%0d beats taken in the second reset, the latest at edge %0d, then %0d report words",
               reset_beats, reset_beat_edge, after_words);

    // READY RISE
    if (ready_rise < 0)
      fail($sformatf("re_tready never rose in %0d edges", CHECK_CYCLES));
    else if (ready_rise > READY_RISE_MAX)
      fail($sformatf("re_tready rose at edge %0d, limit %0d", ready_rise, READY_RISE_MAX));
    else
      $display("re_tready rose at edge %0d after reset (%0d expected, %0d at most)", ready_rise,
               READY_RISE, READY_RISE_MAX);

    // TRAFFIC AND REPORT
    if (beats_sent < beats_total)
      fail($sformatf("%0d of %0d beats taken", beats_sent, beats_total));
    if (words != REPORT_WORDS)
      fail($sformatf("%0d report words received, %0d expected", words, REPORT_WORDS));
    else
      $display("%0d beats taken, report received at edge %0d", beats_sent, report_edge);

    if (failures > REPORT_LIMIT)
      $display("%0d more failures not shown", failures - REPORT_LIMIT);

    // CLOCK GATES
    // These lines are printed whatever the failure count, so that every gate shows. Failing gates
    // come last, so that they stay in the tail of the log.
    gates_failed = 0;
    foreach (clock_gate_results::gates[name]) begin
      if (gate_fails(clock_gate_results::gates[name]))
        gates_failed++;
      else
        $display("%s", gate_line(name, clock_gate_results::gates[name]));
    end
    foreach (clock_gate_results::gates[name]) begin
      if (gate_fails(clock_gate_results::gates[name]))
        $display("%s", gate_line(name, clock_gate_results::gates[name]));
    end

    if (clock_gate_results::gates.num() == 0) begin
      $display("no clock gate found");
      failures++;
    end else begin
      $display("%0d clock gates checked, %0d failed", clock_gate_results::gates.num(), gates_failed);
      failures += gates_failed;
    end

    if (failures == 0) begin
      $display("RESET_X PASS: %0d edges of reset, %0d edges checked", reset_edges, CHECK_CYCLES + 1);
    end else begin
      $error("RESET_X FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
