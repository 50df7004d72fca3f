// behavioural model of the kit's clock-gate cell, for builds outside the sign-off command, which models kit cells itself
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg open_q;

  always @(CLK or ENA or SE) if (!CLK) open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
