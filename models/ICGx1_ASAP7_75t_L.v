// Behavioural model of the kit's integrated clock gate, for simulation of the RTL.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
