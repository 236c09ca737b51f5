// Pin registers and skid buffer of the RE and configuration stream.
module prs_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_ahead,          // rst one edge early
  input  logic        scan_en,

  // STREAM PINS
  input  logic [63:0] re_tdata,
  input  logic [1:0]  re_tuser,
  input  logic        re_tlast,
  input  logic        re_tvalid,
  output logic        re_tready,

  // HEAD OF THE BUFFER
  input  logic        enable,             // combine buffer initialized
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [1:0]  head_kind,
  output logic        head_last,
  input  logic        head_take
);

  localparam int BEAT_BITS = 67;
  localparam int SELECT_SHARE = 12;        // head bits per select copy, about 24 gate loads
  localparam int SELECT_COPIES = (BEAT_BITS + SELECT_SHARE - 1) / SELECT_SHARE;

  // PIN REGISTERS
  logic [BEAT_BITS-1:0] pin_beat;
  logic                 pin_valid;
  logic                 ready;
  logic                 ready_sampled;    // re_tready at the edge that loaded pin_beat

  always_ff @(posedge clk) begin
    pin_beat <= {re_tlast, re_tuser, re_tdata};
    pin_valid <= re_tvalid;
  end

  assign re_tready = ready;

  wire arrived = pin_valid & ready_sampled;

  // SKID BUFFER
  logic [1:0]                 count;
  logic [1:0][BEAT_BITS-1:0]  entry;
  (* keep *) logic [SELECT_COPIES-1:0] buffered;   // the head is entry 0, not the pins
  (* keep *) logic [SELECT_COPIES-1:0] full;       // entry 1 moves to entry 0

  wire pop = head_take & buffered[SELECT_COPIES-1];
  wire push = arrived & ~(head_take & ~buffered[SELECT_COPIES-1]);
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  wire load_first = (count == 2'd0 && push) || (pop && (count == 2'd2 || push));
  wire load_second = push && ((count == 2'd1 && !pop) || (count == 2'd2 && pop));

  // Each entry loads behind a clock gate of its own. With the sink ready, the beats pass the
  // pin registers and the entries hold.
  logic [1:0] entry_clk;

  prs_clock_gate u_first_clock_gate (
    .clk(clk),
    .enable(load_first),
    .test_enable(scan_en),
    .gated_clk(entry_clk[0])
  );

  prs_clock_gate u_second_clock_gate (
    .clk(clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    for (int i = 0; i < BEAT_BITS; i++) begin
      entry[0][i] <= full[i / SELECT_SHARE] ? entry[1][i] : pin_beat[i];
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    entry[1] <= pin_beat;
  end

  // Ready leaves room for the beat already in the pin registers and one more, because
  // re_tready is seen by the source one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      buffered <= '0;
      full <= '0;
      ready_sampled <= 1'b0;
    end else begin
      count <= count_next;
      buffered <= {SELECT_COPIES{count_next != 2'd0}};
      full <= {SELECT_COPIES{count_next == 2'd2}};
      ready_sampled <= ready;
    end
  end

  // Ready falls one edge ahead of the reset, so that no beat is taken at an edge that
  // resets the logic behind the pins.
  always_ff @(posedge clk) begin
    if (rst || rst_ahead) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && ({1'b0, count_next} + {2'b00, ready} <= 3'd1);
    end
  end

  // HEAD
  logic [BEAT_BITS-1:0] head_beat;

  always_comb begin
    for (int i = 0; i < BEAT_BITS; i++) begin
      head_beat[i] = buffered[i / SELECT_SHARE] ? entry[0][i] : pin_beat[i];
    end
  end

  assign head_valid = buffered[SELECT_COPIES-1] | arrived;
  assign head_data = head_beat[63:0];
  assign head_kind = head_beat[65:64];
  assign head_last = head_beat[66];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(count == 2'd2 && push && !pop));
    end
  end

  // The first edge is left out, because the reset tree starts from its power-up values.
  assert property (@(posedge clk) 1'b1 |=> !(rst === 1'b1 && ready !== 1'b0))
    else $error("re_tready is high at an edge that resets the input");

endmodule
