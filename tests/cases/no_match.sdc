source constraints/xpdr_func.sdc

# The chip has no port adc_x, so the flow must report a constraint that matches nothing.
set_input_delay 1.0 -clock adc_clk [get_ports adc_x]
