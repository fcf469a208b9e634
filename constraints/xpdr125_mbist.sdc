# MBIST runs on the functional clocks and pins at 125 MHz in the 125 MHz grade, so its
# constraints are the functional ones
source constraints/xpdr125_func.sdc
