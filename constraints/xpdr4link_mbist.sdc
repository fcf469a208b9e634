# MBIST runs on the functional clocks and pins at 115 MHz, so its constraints are the
# functional ones
source constraints/xpdr4link_func.sdc
