// Functional model of the kit's integrated clock gate, for bench builds outside sign-off.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire CLK,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
