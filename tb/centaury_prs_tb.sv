module centaury_prs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int STREAM_LINES = 1 << 19;
  localparam int REPORT_LINES = 1 << 16;
  localparam int START_RESET_EDGES = 8;
  localparam int RESET_EDGES_MIN = 6;
  localparam int READY_RISE_MAX = 140;           // edges after the first edge that samples rst_n high
  localparam int REPORT_WORDS = 4;
  localparam int WATCHDOG_CYCLES = 10000;
  localparam int DRAIN_CYCLES = 2048;
  localparam int PROFILE_CYCLES_MAX = 512;
  localparam int RE_STALL_CYCLES_MAX = 0;

  // BEAT KINDS
  localparam logic [1:0] KIND_RE = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;

  // STREAM ITEM FIELDS
  localparam int ITEM_END = 71;
  localparam int ITEM_RESET = 70;
  localparam int ITEM_SETTLE = 69;
  localparam int ITEM_TLAST = 66;
  localparam logic [79:0] END_ITEM = 80'h1 << ITEM_END;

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
  logic        res_tready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .res_tready (res_tready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // STREAM RULES
  int result_violations;
  int re_violations;

  axis_checker #(
    .WIDTH        (64),
    .PACKET_WORDS (REPORT_WORDS)
  ) result_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdata      (res_tdata),
    .tlast      (res_tlast),
    .tvalid     (res_tvalid),
    .tready     (res_tready),
    .violations (result_violations)
  );

  axis_checker #(
    .WIDTH        (66),
    .PACKET_WORDS (0)
  ) re_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .tdata      ({re_tuser, re_tdata}),
    .tlast      (re_tlast),
    .tvalid     (re_tvalid),
    .tready     (re_tready),
    .violations (re_violations)
  );

  // CASE
  logic [79:0] stream [STREAM_LINES];
  logic [67:0] reports [REPORT_LINES + 1];
  string       case_name = "";
  int          report_words = 0;

  // SHARED STATE
  longint cycle = 0;                             // rising edges so far
  int     errors = 0;
  int     segment = 0;                           // reset items applied
  int     releases = 0;
  int     ended_segment = 0;                     // segment ended by the latest reset
  bit     finished = 1'b0;
  bit     out_of_reset = 1'b0;                   // the start reset has ended
  int     received = 0;                          // next expected report word
  int     dropped = 0;
  int     extra_words = 0;
  int     low_edges = 0;                         // consecutive edges that sampled rst_n low
  bit     awaiting_ready = 1'b0;
  int     since_release = 0;
  int     ready_rise_max = 0;
  int     first_cycle_beats = 0;
  int     idle = 0;

  // CLOCK
  initial begin : clock
    real period_ns;
    int  period_ps;
    int  high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;

    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // RUN END
  // The caller waits here, because $finish takes effect only at the end of the time step.
  task automatic verdict(input bit pass);
    if (!finished) begin
      finished = 1'b1;
      if (pass) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
    forever @(posedge clk);
  endtask

  task automatic abandon(input string reason);
    $display("error: %s", reason);
    verdict(1'b0);
  endtask

  // RESULT WORDS
  function automatic bit segment_received();
    return received >= report_words || reports[1 + received][67:64] != 4'(segment);
  endfunction

  task automatic take_word(input logic [63:0] data, input logic last);
    logic [67:0] line;
    logic        last_expected;

    if (received >= report_words) begin
      errors++;
      extra_words++;
      $error("result word %0d: none expected, got %016h res_tlast %b", received + extra_words - 1, data, last);
      return;
    end

    line = reports[1 + received];
    last_expected = (received % REPORT_WORDS) == REPORT_WORDS - 1;
    if (data !== line[63:0] || last !== last_expected) begin
      errors++;
      $error("result word %0d: expected %016h res_tlast %b, got %016h res_tlast %b",
             received, line[63:0], last_expected, data, last);
    end
    received++;
  endtask

  // Words of the segment that a reset ended are lost if they had not left. The design
  // may still send some of them in the first edges of the reset, so they are dropped
  // only once the reset is over.
  task automatic drop_lost_words();
    while (received < report_words && reports[1 + received][67:64] == 4'(ended_segment)) begin
      received++;
      dropped++;
    end
  endtask

  // RESULT SINK
  initial begin : sink
    string       mode;
    int          seed;
    logic [31:0] state;
    int          hold;
    int          releases_seen;
    logic        ready;
    bit          asleep;                         // reset along with the design
    int          wake;

    if (!$value$plusargs("ready=%s", mode)) begin
      mode = "high";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (mode != "high" && mode != "toggle" && mode != "random") begin
      abandon({"unknown +ready=", mode});
    end
    state = 32'(seed) * 32'h9e3779b9 ^ 32'h2545f491;
    if (state == 0) begin
      state = 1;
    end
    hold = 0;
    releases_seen = 0;
    ready = 1'b0;
    asleep = 1'b0;
    wake = 0;

    forever begin
      @(negedge clk);

      // xorshift32, with an occasional stall of up to 127 cycles
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      case (mode)
        "high": ready = 1'b1;
        "toggle": ready = !ready;
        default: begin
          if (hold > 0) begin
            hold--;
            ready = 1'b0;
          end else if (state[7:3] == 0) begin
            hold = int'(state[15:9]);
            ready = 1'b0;
          end else begin
            ready = state[31];
          end
        end
      endcase

      // With +ready=high the sink is reset along with the design. It takes nothing from the
      // first edge that samples rst_n low until the first word after the reset has waited
      // two cycles, because a ready sink reloads the result register while it is idle and
      // would hide any bit of a cut-off report that the register still holds.
      if (mode == "high") begin
        if (low_edges > 0) begin
          asleep = 1'b1;
          wake = 2;
        end else if (asleep && res_tvalid === 1'b1) begin
          wake--;
          asleep = wake > 0;
        end
        if (asleep) begin
          ready = 1'b0;
        end
      end

      if (releases != releases_seen) begin
        releases_seen = releases;
        drop_lost_words();
      end

      // res_tvalid only changes on a rising edge, so a transfer is known here. Words
      // before the end of the start reset come from an unknown state and are ignored.
      res_tready = ready;
      if (out_of_reset && res_tvalid === 1'b1 && ready) begin
        take_word(res_tdata, res_tlast);
      end
    end
  end

  // SLOT TRACKING
  // Slots sent back to back with no packet between them form a run, and each slot
  // gives one profile. The first slot of a run follows a packet, after which re_tready
  // may be low for up to 16 cycles, so a run is measured from its second slot on: the
  // cycles from the acceptance of that slot's first RE beat to that of the last slot,
  // divided by the slots less two. Stalls count on every beat from the second slot's
  // first to the last slot's last. Runs are added up.
  logic [3:0] symbols_of [8];
  logic [2:0] trp = '0;
  bit         started = 1'b0;
  bit         slot_open = 1'b0;
  int         slot_symbols = 0;
  int         slot_length = 0;
  int         beat_in_packet = 0;
  logic [1:0] last_kind = KIND_RE;
  int         run_slots = 0;
  longint     run_first_edge = 0;
  longint     run_last_edge = 0;
  int         run_stalls = 0;
  longint     profile_span = 0;
  longint     profile_intervals = 0;
  int         stall_total = 0;

  initial begin
    foreach (symbols_of[i]) begin
      symbols_of[i] = '0;
    end
  end

  task automatic close_run();
    if (run_slots > 1) begin
      profile_span += run_last_edge - run_first_edge;
      profile_intervals += longint'(run_slots) - 2;
      stall_total += run_stalls;
    end
    run_slots = 0;
    run_stalls = 0;
  endtask

  task automatic forget_contexts();
    close_run();
    foreach (symbols_of[i]) begin
      symbols_of[i] = '0;
    end
    trp = '0;
    started = 1'b0;
    slot_open = 1'b0;
    beat_in_packet = 0;
    last_kind = KIND_RE;
  endtask

  task automatic note_beat(input logic [79:0] item, input longint edge_number);
    logic [1:0]  kind;
    logic [63:0] data;
    bit          last;
    bit          first;

    kind = item[65:64];
    data = item[63:0];
    last = item[ITEM_TLAST];
    first = beat_in_packet == 0 || kind != last_kind;

    if (kind == KIND_RE) begin
      if (started && !slot_open) begin
        slot_open = 1'b1;
        slot_symbols = 0;
        slot_length = int'(symbols_of[trp]);
        run_slots++;
        if (run_slots == 2) begin
          run_first_edge = edge_number;
        end
        run_last_edge = edge_number;
      end
      if (started && last) begin
        slot_symbols++;
        if (slot_symbols == slot_length) begin
          slot_open = 1'b0;
        end
      end
    end else begin
      close_run();
      slot_open = 1'b0;
      if (first && kind == KIND_CONTEXT) begin
        symbols_of[data[2:0]] = data[23:20];
      end
      if (first && kind == KIND_START) begin
        trp = data[2:0];
        started = 1'b1;
      end
    end

    beat_in_packet = last ? 0 : beat_in_packet + 1;
    last_kind = kind;
  endtask

  // RE STREAM DRIVER
  task automatic offer_beat(input logic [79:0] item);
    int gap;
    bit measured;

    gap = int'(item[79:72]);
    if (gap > 0) begin
      re_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
    end

    re_tdata = item[63:0];
    re_tuser = item[65:64];
    re_tlast = item[ITEM_TLAST];
    re_tvalid = 1'b1;

    // re_tready only changes on a rising edge, so the beat is taken at the next one
    measured = item[65:64] == KIND_RE && started && (run_slots > 1 || (run_slots == 1 && !slot_open));
    while (re_tready !== 1'b1) begin
      if (measured) begin
        run_stalls++;
      end
      @(negedge clk);
    end
    note_beat(item, cycle + 1);
    @(negedge clk);
  endtask

  task automatic apply_reset(input int line, input logic [79:0] item);
    int edges;

    re_tvalid = 1'b0;
    edges = int'(item[79:72]);
    if (edges < RESET_EDGES_MIN) begin
      errors++;
      $error("stream line %0d: reset of %0d edges, below the minimum of %0d", line, edges, RESET_EDGES_MIN);
      edges = RESET_EDGES_MIN;
    end

    if (item[ITEM_SETTLE]) begin
      while (!segment_received()) begin
        @(negedge clk);
      end
    end

    forget_contexts();
    segment++;
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    ended_segment = segment - 1;
    releases++;

    // TVALID may rise only after the edge that sees the reset end
    @(negedge clk);
  endtask

  // MAIN SEQUENCE
  initial begin : driver
    string case_dir;
    string path;
    int    file;
    int    line;
    bit    pass;
    int    profile_cycles;

    if (!$value$plusargs("case=%s", case_name)) begin
      abandon("no +case=NAME given");
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end

    foreach (stream[i]) begin
      stream[i] = END_ITEM;
    end
    path = {case_dir, "/", case_name, "/stream.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      abandon({"cannot read ", path});
    end
    $fclose(file);
    $readmemh(path, stream);

    path = {case_dir, "/", case_name, "/reports.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      abandon({"cannot read ", path});
    end
    $fclose(file);
    reports[0] = '0;
    $readmemh(path, reports);
    report_words = int'(reports[0]);
    if (reports[0] > 68'(REPORT_LINES) || report_words % REPORT_WORDS != 0) begin
      abandon($sformatf("%s holds %0d report words", path, reports[0]));
    end

    // START RESET
    repeat (START_RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    out_of_reset = 1'b1;
    @(negedge clk);

    // ITEMS
    for (line = 0; line < STREAM_LINES && stream[line][ITEM_END] !== 1'b1; line++) begin
      if (stream[line][ITEM_RESET]) begin
        apply_reset(line, stream[line]);
      end else begin
        offer_beat(stream[line]);
      end
    end
    re_tvalid = 1'b0;
    close_run();

    // DRAIN
    while (received < report_words) begin
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES) @(negedge clk);

    $display("case %s: %0d items, %0d resets, %0d report words (%0d lost to resets), %0d cycles",
             case_name, line, segment, report_words, dropped, cycle);
    $display("re_tready rose at most %0d edges after a reset, with a beat waiting after %0d of %0d resets",
             ready_rise_max, first_cycle_beats, releases + 1);

    pass = errors == 0 && result_violations == 0 && re_violations == 0;

    if (case_name == "workload") begin
      if (profile_intervals == 0) begin
        $display("error: no three slots back to back to measure");
        pass = 1'b0;
      end else begin
        // rounded up, so that a mean just over the target still fails
        profile_cycles = int'((profile_span + profile_intervals - 1) / profile_intervals);
        $display("FIGURE profile_cycles %0d", profile_cycles);
        $display("FIGURE re_stall_cycles %0d", stall_total);
        if (profile_cycles > PROFILE_CYCLES_MAX) begin
          $display("error: %0d cycles between profiles, above %0d", profile_cycles, PROFILE_CYCLES_MAX);
          pass = 1'b0;
        end
        if (stall_total > RE_STALL_CYCLES_MAX) begin
          $display("error: re_tready stalled %0d cycles inside back-to-back slots", stall_total);
          pass = 1'b0;
        end
      end
    end

    verdict(pass);
  end

  // RESET AND PROGRESS MONITOR
  always @(posedge clk) begin : monitor
    cycle++;

    if (low_edges >= RESET_EDGES_MIN && re_tready !== 1'b0) begin
      errors++;
      $error("re_tready is %b after %0d edges of reset", re_tready, low_edges);
    end
    if (low_edges >= RESET_EDGES_MIN && res_tvalid !== 1'b0) begin
      errors++;
      $error("res_tvalid is %b after %0d edges of reset", res_tvalid, low_edges);
    end
    if (!rst_n && re_tvalid && re_tready === 1'b1) begin
      errors++;
      $error("RE beat taken while rst_n is low");
    end

    if (!rst_n) begin
      low_edges++;
      awaiting_ready = 1'b0;
    end else if (low_edges > 0) begin
      low_edges = 0;
      awaiting_ready = 1'b1;
      since_release = 0;
    end else if (awaiting_ready) begin
      since_release++;
      if (re_tready === 1'b1) begin
        awaiting_ready = 1'b0;
        if (since_release - 1 > ready_rise_max) begin
          ready_rise_max = since_release - 1;
        end
        if (re_tvalid) begin
          first_cycle_beats++;
        end
      end else if (since_release > READY_RISE_MAX) begin
        awaiting_ready = 1'b0;
        errors++;
        $error("re_tready still low %0d edges after the reset ended", since_release);
      end
    end

    if (!rst_n || (re_tvalid && re_tready === 1'b1) || (res_tvalid === 1'b1 && res_tready)) begin
      idle = 0;
    end else begin
      idle++;
    end
    if (idle >= WATCHDOG_CYCLES) begin
      abandon($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d report words received",
                        idle, received, report_words));
    end
  end

endmodule
