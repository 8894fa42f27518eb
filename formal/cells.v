// behavioural models of the kit cells that the RTL instantiates, for the proofs only

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latched;

  // transparent while CLK is low, as the kit's latch
  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);
  assign X = S ? A1 : A0;
endmodule
