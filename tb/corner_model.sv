// The ring's corner cell has supply rails only, so its model is an empty shell.
module sg13g2_Corner ();
endmodule
