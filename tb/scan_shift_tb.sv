module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF_PERIOD = 5.0;         // shift at 100 MHz
  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam int RANDOM_EXTRA = 256;
  localparam int REPORT_LIMIT = 10;

  // DESIGN PORTS
  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              re_tready;
  logic [63:0]       res_tdata;
  logic              res_tlast;
  logic              res_tvalid;

  centaury_prs dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .re_tdata   (64'd0),
    .re_tuser   (2'd0),
    .re_tlast   (1'b0),
    .re_tvalid  (1'b0),
    .re_tready  (re_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // CHAINS FROM THE NETLIST
  int lengths [CHAINS];
  bit parities [CHAINS];
  int longest = 0;
  int failures = 0;

  task automatic fail(input string message);
    if (failures < REPORT_LIMIT)
      $display("%s", message);
    failures++;
  endtask

  // SCAN ENABLE TIMING
  // The flow's constraints time paths from scan_en over two functional periods, so every
  // change must come at least that long before the next rising edge. +scan_en_lead=NS moves
  // the bench's changes to NS before the edge, for a bad input.
  localparam realtime SCAN_EN_SETUP = 2 * 0.625;
  realtime scan_en_lead = HALF_PERIOD;
  realtime scan_en_changed;
  bit scan_en_waiting = 1'b0;
  int scan_en_changes = 0;

  always @(scan_en) begin
    scan_en_changed = $realtime;
    scan_en_waiting = 1'b1;
    scan_en_changes++;
  end

  always @(posedge clk) begin
    if (scan_en_waiting && $realtime - scan_en_changed < SCAN_EN_SETUP)
      fail($sformatf("scan_en changed %0.3f ns before the rising edge at %0.3f ns, at least %0.3f ns needed",
                     $realtime - scan_en_changed, $realtime, SCAN_EN_SETUP));
    scan_en_waiting = 1'b0;
  end

  task automatic set_scan_en(input logic value);
    @(negedge clk);
    #(HALF_PERIOD - scan_en_lead);
    scan_en = value;
  endtask

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", chain, length, parity) != 3 || chain != line || length < 1)
        $fatal(1, "%s: line %0d is not 'chain length parity'", path, line + 1);
      lengths[chain] = length;
      parities[chain] = parity[0];
      if (length > longest)
        longest = length;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Bit t of a chain's stream is driven before rising edge t, so the output sampled at the
  // falling edge before edge t holds bit t - length, inverted when the chain's parity is 1.
  logic [CHAINS-1:0] stream [$];
  logic [CHAINS-1:0] sampled [$];

  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    sampled.push_back(scan_out);
    scan_in = bits;
    stream.push_back(bits);
  endtask

  function automatic logic expected(int chain, int cycle);
    return stream[cycle - lengths[chain]][chain] ^ parities[chain];
  endfunction

  initial begin
    int flush_end;
    int marker;
    int measured [CHAINS];
    int pulses [CHAINS];
    int total;

    read_chains();
    $display("longest chain %0d flops", longest);
    void'($value$plusargs("scan_en_lead=%f", scan_en_lead));

    // ENTER SHIFT
    repeat (2)
      @(posedge clk);
    set_scan_en(1'b1);

    // FLUSH WITH ZEROS
    repeat (longest + MARGIN + 1)
      shift('0);
    flush_end = sampled.size() - 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(sampled[flush_end][chain]))
        fail($sformatf("chain %0d: scan_out unknown after %0d zeros", chain, longest + MARGIN + 1));
      else if (sampled[flush_end][chain] !== parities[chain])
        fail($sformatf("chain %0d: shows %b after the flush with zeros, the netlist gives parity %0d",
                       chain, sampled[flush_end][chain], parities[chain]));
    end

    // WALKING ONE
    marker = stream.size();
    shift('1);
    repeat (longest + MARGIN)
      shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      pulses[chain] = 0;
      for (int cycle = marker + 1; cycle < sampled.size(); cycle++) begin
        if (sampled[cycle][chain] !== parities[chain]) begin
          pulses[chain]++;
          if (measured[chain] < 0)
            measured[chain] = cycle - marker;
        end
      end
      if (measured[chain] != lengths[chain] || pulses[chain] != 1)
        fail($sformatf("chain %0d: the one first showed after %0d edges and in %0d cycles, the netlist has %0d flops",
                       chain, measured[chain], pulses[chain], lengths[chain]));
    end

    // RANDOM PATTERN
    repeat (longest + RANDOM_EXTRA)
      shift(CHAINS'($urandom()));
    repeat (longest + 1)
      shift('0);

    // EVERY CYCLE AGAINST THE STREAM
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = lengths[chain]; cycle < sampled.size(); cycle++) begin
        if (sampled[cycle][chain] !== expected(chain, cycle))
          fail($sformatf("chain %0d: cycle %0d shows %b, bit %0d was %b", chain, cycle,
                         sampled[cycle][chain], cycle - lengths[chain],
                         stream[cycle - lengths[chain]][chain]));
        total++;
      end
    end

    // ONE CAPTURE EDGE
    set_scan_en(1'b0);
    @(posedge clk);
    set_scan_en(1'b1);
    repeat (2)
      @(posedge clk);
    if (scan_en_changes != 3)
      fail($sformatf("scan_en changed %0d times, the bench drives 3 changes", scan_en_changes));

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %0d flops, parity %0d, measured %0d", chain, lengths[chain],
               parities[chain], measured[chain]);
    if (failures > REPORT_LIMIT)
      $display("%0d more failures not shown", failures - REPORT_LIMIT);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS: %0d chains, %0d shift cycles, %0d output bits checked, %0d scan_en changes",
               CHAINS, stream.size(), total, scan_en_changes);
    end else begin
      $error("SCAN_SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
