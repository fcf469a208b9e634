# CLOCK TREE
# clk climbs from its south pad to the core's centre on a trunk of the strongest
# buffer, one every 350 um at most, and branches from there.
set ::clock_trunk {clk sg13g2_buf_16 350.0}

# The tree builder names its buffers so.
set ::clock_cell_regexp {^clkbuf_}

# Liberty's fanout limit of 8 binds the clock tree too, leaves included.
set ::cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::cts_root_buffer sg13g2_buf_16
set ::cts_cluster_size 8
set ::cts_max_skew 0.15

# The SRAM clock pins hang on the register tree of clk, not on a tree of their own.
set ::cts_sram_clock_pins {A_CLK A_BIST_CLK}

# dac_clk is adc_clk through this cell, which drives the pad alone.
set ::dac_clock_cell {u_core.u_dac_out.u_dac_clk_cell}

# Registers on port paths must lie this close to their mean arrival.
set ::port_register_window 0.3
set ::port_registers {
  adc_clk {{adc_i[*] adc_q[*]} {dac_i[*] dac_q[*]}}
  spi_sck {{spi_mosi spi_cs_n} {spi_miso}}
}

# The upper levels of the scan enable tree span the die, so their buffers are the
# strongest; with the placement's drive 4 the slew at level 2 reached 3.3 ns.
set ::scan_enable_trunk_level 2
set ::scan_enable_trunk_buffer sg13g2_buf_16

# Hold is repaired in these modes as well. In shift the scan inputs arrive with no
# delay against a tree of about 2.7 ns.
set ::hold_modes {shift constraints/xpdr_shift.sdc}

# REPAIR AFTER THE TREE
# SRAM data and mask inputs need up to 1.05 ns of hold at the slow corner.
set ::hold_margin 0.1
# The flow's corner extraction read 20 to 48 ps on either side of the sign-off's on the
# 125 MHz grade, so setup is repaired to 0.1 ns here, at global route and after detailed
# routing, as in the grade.
set ::setup_margin 0.1
