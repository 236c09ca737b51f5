module axis_checker #(
  parameter int WIDTH = 64,
  parameter int PACKET_WORDS = 0                // 0 leaves tlast unchecked
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  input  logic             tvalid,
  input  logic             tready,
  output int               violations
);

  timeunit 1ns;
  timeprecision 1ps;

  int position = 0;

  initial violations = 0;

  // HANDSHAKE
  valid_held: assert property (@(posedge clk) disable iff (!rst_n)
    tvalid && !tready |=> tvalid)
  else begin
    violations++;
    $error("%m: tvalid fell before the word was taken");
  end

  word_held: assert property (@(posedge clk) disable iff (!rst_n)
    tvalid && !tready |=> $stable(tdata) && $stable(tlast))
  else begin
    violations++;
    $error("%m: tdata or tlast changed while the word waited");
  end

  // KNOWN VALUES OUT OF RESET
  handshake_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown(tvalid) && !$isunknown(tready))
  else begin
    violations++;
    $error("%m: tvalid or tready unknown");
  end

  word_known: assert property (@(posedge clk) disable iff (!rst_n)
    tvalid |-> !$isunknown(tdata) && !$isunknown(tlast))
  else begin
    violations++;
    $error("%m: unknown bits in a valid word");
  end

  // PACKET LENGTH
  // A reset cuts a packet short, so the count restarts with the next word.
  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 0;
    end else if (PACKET_WORDS > 0 && tvalid === 1'b1 && tready === 1'b1) begin
      if (tlast !== (position == PACKET_WORDS - 1)) begin
        violations++;
        $error("%m: tlast is %b on word %0d of a %0d-word packet", tlast, position, PACKET_WORDS);
      end
      position <= (position == PACKET_WORDS - 1) ? 0 : position + 1;
    end
  end

endmodule
