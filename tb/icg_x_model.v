module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // LATCH, OPEN WHILE CLK IS LOW
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  // An unknown latched enable holds the gated clock low. The kit's model gives X there,
  // which the simulator counts as a rising edge, so a gate whose enable is unknown through
  // reset would still clock its registers into their reset values.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
