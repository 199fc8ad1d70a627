// behavioural stand-ins for the two kit cells that the RTL instantiates, for simulators
// that can't read the kit's primitive tables

module sg13g2_mux2_2 (
  output X,
  input A0,
  input A1,
  input S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input GATE,
  input CLK,
  input SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
