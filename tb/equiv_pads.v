// Pad cells as plain logic for the equivalence check; a three-state output reads zero while disabled.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
  assign pad = c2p_en & c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
