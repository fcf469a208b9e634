# The chip's floorplan with the north edge in its release 1.x order, where dac_q[0] takes
# the middle slot. The floorplan check must reject it.
source flow/xpdr/floorplan.tcl
dict set ::pad_edges north {
  VDD VSS dac_q[6] dac_q[5] dac_q[4] dac_q[3] dac_q[2] dac_q[1] dac_q[0]
  VDD spi_sck spi_cs_n VSS spi_mosi spi_miso IOVSS irq
}
