// Simulation models of the kit cells in the RTL
// The kit's Verilog uses UDPs and specify blocks that Verilator does not take, so these follow
// the Liberty functions instead.
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
