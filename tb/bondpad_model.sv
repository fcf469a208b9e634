// The bond pad is metal only, so the netlist's instances need an empty shell.
module bondpad_70x70 (input wire pad);
endmodule
