// Simulation stand-ins for the kit pad cells, with the pin directions of their Liberty views.
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut16mA (output wire pad, input wire c2p, input wire c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
