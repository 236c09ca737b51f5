package clock_gate_results;

  typedef struct {
    int closed;                  // functional cycles with the latched enable at 0
    int bad_edges;               // gated clock edges in those cycles
    int first_bad_edge;          // clock_edges at the first of them
  } gate_t;

  gate_t gates [string];         // by instance path below the design's top
  int clock_edges = 0;           // rising edges of the bench clock

endpackage

module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk,
  input logic scan_en
);

  string name;
  logic  latched;
  logic  judged;
  bit    rose = 1'b0;

  // REGISTER THE GATE
  // The name drops the bench and design instances in front and this checker's own behind.
  initial begin
    string path;
    int dots [$];

    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".")
        dots.push_back(i);
    end
    name = path.substr(dots[1] + 1, dots[dots.size() - 1] - 1);
    clock_gate_results::gates[name] = '{closed: 0, bad_edges: 0, first_bad_edge: -1};
  end

  // ENABLE LATCH
  // The functional enable alone is latched while the gate's own clock is low, as in the cell.
  // The test enable is left out, because a gate that it holds open in a functional cycle must fail.
  always @(clk or enable) begin
    if (clk === 1'b0)
      latched = enable;
  end

  always @(posedge clk)
    judged = scan_en === 1'b0 ? latched : 1'bx;

  always @(posedge gated_clk)
    rose = 1'b1;

  // CYCLE VERDICT
  // An unknown enable is not judged.
  always @(negedge clk) begin
    if (judged === 1'b0) begin
      clock_gate_results::gates[name].closed++;
      if (rose) begin
        if (clock_gate_results::gates[name].bad_edges == 0)
          clock_gate_results::gates[name].first_bad_edge = clock_gate_results::clock_edges;
        clock_gate_results::gates[name].bad_edges++;
      end
    end
    rose = 1'b0;
  end

endmodule
