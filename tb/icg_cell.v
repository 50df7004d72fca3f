// behavioural model of the kit's clock-gate cell, for builds outside the sign-off command, which models kit cells itself
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  logic open_q;

  // an always_latch keeps the gated clock in the same evaluation as clk; an event list delays it past the flip-flops on clk
  always_latch if (!CLK) open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
