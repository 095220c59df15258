// Clock gate cell models

// Model these by hand, because read_liberty leaves out cells whose Liberty
// gives the latch as a state table.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
