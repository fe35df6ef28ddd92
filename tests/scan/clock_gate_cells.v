// Clock gate cell for netlist simulation

// Model the cell here, because the kit's model works only through specify blocks that Verilator ignores.
// Liberty gives the cell no function either, so it is missing from the generated models.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
