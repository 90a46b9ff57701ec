module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  // the enable is latched while the clock is low
  always_latch begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
