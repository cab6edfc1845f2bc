// Kit cells that yosys does not model from the Liberty, or models in a way
// that races in Verilator

// Integrated clock gate with test enable: the enable is latched while CLK is low
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;

  reg enable;

  always @*
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

// Latch, open while GATE_N is low. The non-blocking update keeps the old value
// for a flip-flop that samples on the edge that opens the latch, as in silicon.
module sg13g2_dllrq_1 (D, GATE_N, RESET_B, Q);
  input D;
  input GATE_N;
  input RESET_B;
  output Q;

  reg Q;

  always @*
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;
endmodule
