# SPARE CELLS
# Spread after global placement for metal-only fixes, with inputs tied and dont_touch set.
set ::spare_masters {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_2 sg13g2_a21oi_2}
set ::spare_sets 40

# ANTENNAS
# The SRAM abstracts carry no antenna values, so a diode goes beside each SRAM input
# and beside each gate that an SRAM output drives before global routing.
set ::antenna_cell sg13g2_antennanp
