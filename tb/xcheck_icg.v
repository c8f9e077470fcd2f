// Latch-based clock gate with the ports of the kit's ICG cell, for four-state RTL runs.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Transparent while CLK is low, as the cell's latch
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
