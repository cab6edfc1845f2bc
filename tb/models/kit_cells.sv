// Zero-delay models of the kit cells that the RTL instantiates (pads, the
// clock multiplexers and the clock buffer), for local Verilator runs only.
// The sign-off bench builds its own cell models from the kit's Liberty, so
// these files are not listed in design.json.
// Pin directions are those of the kit's Liberty.
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadInOut16mA (inout wire pad, input wire c2p, input wire c2p_en, output wire p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_buf_4 (input wire A, output wire X);
  assign X = A;
endmodule

module sg13g2_mux2_1 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule
