VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
- clkbuf_1 sg13g2_buf_8 + PLACED ( 10000 10000 ) N ;
- reg_1 sg13g2_dfrbpq_1 + PLACED ( 50000 50000 ) N ;
- logic_1 sg13g2_nand2_1 + PLACED ( 80000 80000 ) N ;
END COMPONENTS
NETS 2 ;
- clk_leaf ( clkbuf_1 X ) ( reg_1 CLK ) + USE CLOCK ;
- data ( logic_1 Y ) ( reg_1 D ) ;
END NETS
END DESIGN
