# PAD RING
# Each edge is listed in the order of placement, counterclockwise round the die: west
# from top to bottom, south from west to east, east from bottom to top, north from
# east to west. Supply pads are named by kind and taken from the netlist's pads of
# that kind on the same edge.
set ::pad_edges {
  west {
    adc_i[9] adc_i[8] VDD adc_i[7] adc_i[6] adc_i[5] VSS adc_i[4] adc_clk
    adc_i[3] adc_i[2] IOVDD adc_i[1] adc_i[0] adc_q[9] IOVSS adc_q[8] adc_q[7]
  }
  south {
    adc_q[6] adc_q[5] adc_q[4] VDD adc_q[3] adc_q[2] adc_q[1] adc_q[0] VSS
    clk rst_n VDD pps test_mode VSS scan_en IOVDD
  }
  east {
    dac_i[9] dac_i[8] IOVDD dac_i[7] dac_i[6] dac_i[5] dac_i[4] dac_i[3] dac_clk
    dac_i[2] dac_i[1] IOVSS dac_i[0] dac_q[9] dac_q[8] dac_q[7] VDD VSS
  }
  north {
    VDD dac_q[6] dac_q[5] dac_q[4] dac_q[3] dac_q[2] dac_q[1] dac_q[0] VSS
    spi_sck spi_cs_n VDD spi_mosi VSS spi_miso IOVSS irq
  }
}
set ::supply_pad_masters {
  VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss
}
set ::io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# MACROS
# Link k's dump SRAM and the two candidate SRAMs are found by name, the rest by master.
set ::link_sram_regexp {g_link\\?\[(\d+)\\?\]\.u_link\..*u_macro$}
set ::candidate_a_regexp {u_phase_meas\.u_candidates_a\..*u_macro$}
set ::candidate_b_regexp {u_phase_meas\.u_candidates_b\..*u_macro$}
set ::results_regexp {u_phase_meas\.u_results\..*u_macro$}
