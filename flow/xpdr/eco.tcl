# SPARE CELLS
# Placed after the tree and before routing, so they are routed and compared with the
# rest, with inputs tied low and dont_touch set. Sets stand on a grid over the core,
# with more in each link band and around the loop unit and the phase measurement.
set ::spare_sets_before_route 1
set ::spare_sets 40
set ::spare_grid {4 4}                ;# columns and rows over the core
set ::spare_link_grid {4 1}           ;# along each link band
set ::spare_unit_grid {3 2}           ;# loop unit, phase measurement

# The flop is the reset flop that synthesis maps to. Clock, data and reset are tied
# low, so it stays cleared with no clock. It is added after the chains are stitched
# and is not a scan flop, so it stays out of scan until a change wires it in.
set ::spare_masters {
  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2
  sg13g2_dfrbpq_1
}

# ANTENNAS
# The SRAM abstracts carry no antenna values, so a diode goes beside each SRAM input
# and beside each gate that an SRAM output drives before global routing.
set ::antenna_cell sg13g2_antennanp
