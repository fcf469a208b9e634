# CLOCK TREE
# Liberty's fanout limit of 8 binds the clock tree too, leaves included.
set ::cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::cts_root_buffer sg13g2_buf_16
set ::cts_cluster_size 8
set ::cts_max_skew 0.15

# The SRAM clock pins hang on the register tree of clk, not on a tree of their own.
set ::cts_sram_clock_pins {A_CLK A_BIST_CLK}

# REPAIR AFTER THE TREE
# SRAM data and mask inputs need up to 1.05 ns of hold at the slow corner.
set ::hold_margin 0.1
set ::setup_margin 0.0
